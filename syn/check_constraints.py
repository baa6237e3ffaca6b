#!/usr/bin/env python3
# Constraint name check
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_pins import parse_lpf  # noqa: E402

REPO = Path(__file__).resolve().parent.parent


def bit_names(name, bits, offset=0, upto=False):
    if len(bits) == 1 and offset == 0:
        return [name]
    indices = range(offset + len(bits) - 1, offset - 1, -1) if upto else range(offset, offset + len(bits))
    return [f"{name}[{index}]" for index in indices]


def main():
    parser = argparse.ArgumentParser(description="check that every name of the constraint file "
                                                 "is in the joined netlist")
    parser.add_argument("netlist", type=Path, help="Yosys JSON netlist that nextpnr will read")
    parser.add_argument("--lpf", default=REPO / "constraints" / "ulc.lpf", type=Path)
    args = parser.parse_args()
    errors = []

    # Read the constraints
    print(f"check_constraints: reading {args.lpf}")
    sites, iobufs, frequencies = parse_lpf(args.lpf, errors)

    # Read the top level's ports and every name of its nets
    print(f"check_constraints: reading {args.netlist}", flush=True)
    netlist = json.loads(args.netlist.read_text())
    tops = [(name, module) for name, module in netlist.get("modules", {}).items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"check_constraints: ERROR {args.netlist} has {len(tops)} top modules, not 1")
        print("check_constraints: FAIL, 1 error")
        return 1
    top_name, top = tops[0]
    ports = set()
    for name, port in top.get("ports", {}).items():
        ports.update(bit_names(name, port["bits"], port.get("offset", 0), bool(port.get("upto"))))
    nets = set()
    for name, net in top.get("netnames", {}).items():
        live = [bit for bit in net["bits"] if not isinstance(bit, str)]
        if live:
            nets.update(bit_names(name, net["bits"], net.get("offset", 0), bool(net.get("upto"))))
    print(f"check_constraints: top {top_name}, {len(ports)} port bits, {len(nets)} net names")

    # Check every named port and net
    for port in sorted(sites):
        if port not in ports:
            errors.append(f"LOCATE COMP {port}: no such port in {top_name}")
    for port in sorted(iobufs):
        if port not in ports:
            errors.append(f"IOBUF PORT {port}: no such port in {top_name}")
    for kind, name, value in frequencies:
        if kind == "PORT" and name not in ports:
            errors.append(f"FREQUENCY PORT {name} {value} MHZ: no such port in {top_name}")
        if kind == "NET" and name not in nets:
            errors.append(f"FREQUENCY NET {name} {value} MHZ: no such net in the netlist")
    print(f"check_constraints: {len(sites)} LOCATE, {len(iobufs)} IOBUF, {len(frequencies)} FREQUENCY checked")

    for error in errors:
        print(f"check_constraints: ERROR {error}")
    if errors:
        print(f"check_constraints: FAIL, {len(errors)} error{'' if len(errors) == 1 else 's'}")
        return 1
    print("check_constraints: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_constraints: ERROR cannot read input: {error}")
        print("check_constraints: FAIL, 1 error")
        sys.exit(1)
