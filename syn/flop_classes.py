#!/usr/bin/env python3
# Flip-flop classes of clock and set/reset per floorplan rectangle
import argparse
import collections
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="packed or placed netlist written by nextpnr")
    parser.add_argument("regions", help="regions.txt of a run folder, a cell and its rectangle per line")
    parser.add_argument("--rectangles", help="rectangles to list, comma separated, default all")
    parser.add_argument("--show", type=int, default=12, help="classes listed per rectangle")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    top = next(module for module in netlist["modules"].values() if module["attributes"].get("top"))
    with open(args.regions) as handle:
        regions = dict(line.split() for line in handle if line.strip())
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, str):
                names.setdefault(bit, name)

    # Group the flip-flops of each rectangle by clock, set/reset and its mode
    classes = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF" or name not in regions:
            continue
        connections = cell["connections"]
        clock = (connections.get("CLK") or [None])[0]
        reset = (connections.get("LSR") or [None])[0]
        mode = cell["parameters"].get("SRMODE", "-") if reset is not None else "-"
        classes[regions[name]][(names.get(clock, str(clock)), names.get(reset, "none"), mode)] += 1

    chosen = args.rectangles.split(",") if args.rectangles else sorted(classes)
    for rectangle in chosen:
        counts = classes.get(rectangle)
        if not counts:
            raise SystemExit(f"flop_classes: no flip-flop in rectangle {rectangle}")
        print(f"flop_classes: {rectangle}: {sum(counts.values())} flip-flops in {len(counts)} classes")
        for (clock, reset, mode), count in counts.most_common(args.show):
            print(f"  {count:6d}  {clock[:40]:40s}  {reset[:48]:48s}  {mode}")


if __name__ == "__main__":
    main()
