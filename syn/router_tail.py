#!/usr/bin/env python3
# Router1 tail from a debug log
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lock_files import floorplan_regions  # noqa: E402

GROUND = "$PACKER_GND_NET"

PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|$")
HEADER = re.compile(r"^Info:\s+(\||IterCnt \|)")
QUEUED = re.compile(r"^Info: Routing (\d+) arcs\.$")
DONE = "Info: Routing complete."
ITERATION = re.compile(r"^-- (\d+) --$")
ARC = re.compile(r"^Routing (?:constant )?arc (\d+) on net (.+) \((\d+) arcs total\):$")
SOURCE = re.compile(r"^  (?:source \.\.\.|value \.\.\.) (\S+)$")
SINK = re.compile(r"^  sink \.\.\.\.\. (\S+)$")
OWN_UNBIND = re.compile(r"^  unbind (\S+)$")
VISITED = re.compile(r"^  total number of visited nodes: (\d+)$")
FINAL = re.compile(r"^  final route (?:delay|penalty|bonus):\s+-?[\d.]+$")
NODE = re.compile(r"^  node (\S+) \(\S+ \S+\)$")
BIND = re.compile(r"^    bind (?:pip|wire) \S+$")
RIPUP = re.compile(r"^    ripup (?:wire|pip) \S+$")
RIPUP_NET = re.compile(r"^      ripup net (.+)$")
NET_UNBIND = re.compile(r"^        unbind wire (\S+)$")
WIRE_UNBIND = re.compile(r"^      unbind wire (\S+)$")
NO_ROUTE = "  no route found for this arc"
TILE = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
PIN = re.compile(r"^J?([A-Z]+?)\d*[A-D]?\d*_([A-Z0-9]+)$")
EARLIER = "routed before router1"


class Arc:
    def __init__(self, iteration, net, index):
        self.iteration, self.net, self.index = iteration, net, index
        self.source = self.sink = None
        self.visited = 0
        self.rerouted = False
        self.victims = []


def fail(message):
    sys.exit(f"router_tail: FAIL, {message}")


def read_log(path, first, last):
    queued, progress, arcs, complete = None, [], [], False
    owner, pending, current, iteration = {}, None, None, 0
    victim_net = None

    def commit():
        nonlocal pending
        if pending is not None and current is not None:
            owner[pending] = (current.net, current.sink)
        pending = None

    started = False
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not started:
                match = QUEUED.match(line)
                if match:
                    queued, started = int(match.group(1)), True
                continue
            if line == DONE:
                complete = True
                break
            if number % 1000000 == 0:
                print(f"router_tail: line {number:,}, iteration {iteration:,}", file=sys.stderr, flush=True)

            match = ITERATION.match(line)
            if match:
                commit()
                iteration = int(match.group(1))
                current, victim_net = None, None
                continue
            match = ARC.match(line)
            if match:
                commit()
                current = Arc(iteration, match.group(2), int(match.group(1)))
                if first <= iteration <= last:
                    arcs.append(current)
                continue
            if current is None and not (PROGRESS.match(line) or HEADER.match(line)):
                fail(f"{path}:{number}: line outside an arc: {line[:120]!r}")
            match = NODE.match(line)
            if match:
                commit()
                pending = match.group(1)
                continue
            match = OWN_UNBIND.match(line)
            if match:
                current.rerouted = True
                if owner.get(match.group(1), (None,))[0] == current.net:
                    del owner[match.group(1)]
                continue

            # A ripped wire belongs to the net that last routed through it
            match = WIRE_UNBIND.match(line)
            if match:
                current.victims.append(owner.pop(match.group(1), (EARLIER, None)))
                continue
            match = RIPUP_NET.match(line)
            if match:
                victim_net = match.group(1)
                current.victims.append((victim_net, None))
                continue
            match = NET_UNBIND.match(line)
            if match:
                if victim_net is None:
                    fail(f"{path}:{number}: wire unbound outside a net ripup")
                owner.pop(match.group(1), None)
                continue

            match = SOURCE.match(line)
            if match:
                current.source = match.group(1)
                continue
            match = SINK.match(line)
            if match:
                current.sink = match.group(1)
                continue
            match = VISITED.match(line)
            if match:
                current.visited = int(match.group(1))
                continue
            match = PROGRESS.match(line)
            if match:
                progress.append(tuple(float(value) for value in match.groups()))
                continue
            if FINAL.match(line) or BIND.match(line) or RIPUP.match(line) or HEADER.match(line):
                continue
            if line == NO_ROUTE:
                fail(f"{path}:{number}: router1 found no route in iteration {iteration}")
            fail(f"{path}:{number}: unparsed line in the router section: {line[:120]!r}")
    commit()
    if not started:
        fail(f"{path} has no 'Routing N arcs.' line")
    if not progress:
        fail(f"{path} has no router1 progress line")
    return queued, progress, arcs, complete, iteration


def region_of(wire, regions):
    match = TILE.match(wire or "")
    if not match:
        return "no tile"
    x, y = int(match.group(1)), int(match.group(2))
    for name, (_, (x0, y0, x1, y1)) in regions.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "outside the rectangles"


def pin_of(wire):
    match = TILE.match(wire or "")
    pin = PIN.match(match.group(3)) if match else None
    return f"{pin.group(2)} {pin.group(1)}" if pin else (match.group(3) if match else "no tile")


def pin_tile(wire):
    match = TILE.match(wire or "")
    return f"X{match.group(1)}/Y{match.group(2)} {pin_of(wire)}" if match else str(wire)


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "n/a"


def table(title, header, rows):
    print(f"\n{title}\n")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(str(cell) for cell in row) + " |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a run with --debug-router")
    parser.add_argument("--floorplan", default="syn/floorplan.py")
    parser.add_argument("--first", type=int, help="first iteration of the tail (default: after the last progress "
                        "line above 1 %% of the arcs queued, as the release summary times it)")
    parser.add_argument("--last", type=int, default=10 ** 9)
    parser.add_argument("--partial", action="store_true", help="accept a log of a run stopped in the tail")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    regions = floorplan_regions(args.floorplan)

    # find the tail from the progress lines alone, then read its arcs
    first = args.first
    if first is None:
        print(f"router_tail: reading the progress lines of {args.log}", file=sys.stderr, flush=True)
        queued, progress, _, _, _ = read_log(args.log, 1, 0)
        above = [row for row in progress if row[1] > queued / 100]
        first = int(above[-1][0]) + 1 if above else 1
    print(f"router_tail: reading iterations {first:,} on of {args.log}", file=sys.stderr, flush=True)
    queued, progress, arcs, complete, reached = read_log(args.log, first, args.last)
    if not complete and not args.partial:
        fail(f"{args.log} ends at iteration {reached:,} before 'Routing complete.', use --partial for a stopped run")
    if not arcs:
        fail(f"no arc routed from iteration {first:,} in {args.log}")

    # count the tail by progress batch
    last_seen = arcs[-1].iteration
    print(f"# Router1 tail of {args.log}\n")
    print(f"{queued:,} arcs queued, tail from iteration {first:,} to {last_seen:,} "
          f"({'routing complete' if complete else 'log stopped in the tail'}), {len(arcs):,} arcs routed.")
    marks = [row for row in progress if row[0] >= first]
    rows, start, before = [], first, next((row[3] for row in reversed(progress) if row[0] < first), 0.0)
    for row in marks + ([(float(last_seen), -1, 0.0, before)] if not complete else []):
        batch = [arc for arc in arcs if start <= arc.iteration <= row[0]]
        nodes = sum(arc.visited for arc in batch)
        ground = [arc for arc in batch if arc.net == GROUND]
        seconds = f"{row[3] - before:.2f}" if row[1] >= 0 else "not logged"
        rows.append((f"{start:,} to {int(row[0]):,}", len(batch), len(ground), f"{nodes:,}",
                     share(sum(arc.visited for arc in ground), nodes), int(row[1]) if row[1] >= 0 else "",
                     seconds))
        start, before = int(row[0]) + 1, row[3]
    table("By progress batch", ["Iterations", "Arcs", "Ground arcs", "Visited nodes", "Ground share of nodes",
                                "Arcs left after", "Seconds"], rows)

    # count arcs, visited nodes and ripped wires by net
    nodes_total = sum(arc.visited for arc in arcs)
    by_net = defaultdict(list)
    for arc in arcs:
        by_net[arc.net].append(arc)
    lost = Counter(victim for arc in arcs for victim, _ in arc.victims)
    ranked = sorted(by_net, key=lambda net: (-sum(arc.visited for arc in by_net[net]), net))
    rows = []
    for net in ranked[:args.top]:
        group = by_net[net]
        sources = Counter(arc.source for arc in group)
        rows.append((f"`{net}`", len(group), sum(arc.rerouted for arc in group),
                     share(sum(arc.visited for arc in group), nodes_total),
                     sum(len(arc.victims) for arc in group), lost.get(net, 0),
                     ", ".join(f"{source} ({count})" for source, count in sources.most_common(2))))
    others = ranked[args.top:]
    rows.append((f"{len(others)} other nets", sum(len(by_net[net]) for net in others),
                 sum(arc.rerouted for net in others for arc in by_net[net]),
                 share(sum(arc.visited for net in others for arc in by_net[net]), nodes_total),
                 sum(len(arc.victims) for net in others for arc in by_net[net]),
                 sum(lost.get(net, 0) for net in others), ""))
    table("By net", ["Net", "Arcs", "Rerouted", "Visited nodes", "Wires ripped up", "Wires lost",
                     "Source wire"], rows)

    # count the leading nets' sinks by region and pin
    leading = ranked[:2]
    every = Counter(region_of(arc.sink, regions) for arc in arcs)
    counts = {net: Counter(region_of(arc.sink, regions) for arc in by_net[net]) for net in leading}
    table("By sink region", ["Region", "All arcs"] + [f"`{net}`" for net in leading],
          [(region, every[region], *[counts[net][region] for net in leading])
           for region in sorted(every, key=lambda name: (-every[name], name))])
    for net in leading:
        groups = defaultdict(list)
        for arc in by_net[net]:
            groups[(region_of(arc.sink, regions), pin_of(arc.sink))].append(arc)
        order = sorted(groups, key=lambda key: (-sum(arc.visited for arc in groups[key]), key))
        rows = [(region, pin, len(groups[(region, pin)]), len({arc.sink for arc in groups[(region, pin)]}),
                 share(sum(arc.visited for arc in groups[(region, pin)]), nodes_total))
                for region, pin in order[:args.top]]
        rest = [arc for key in order[args.top:] for arc in groups[key]]
        rows.append(("other sinks", "", len(rest), len({arc.sink for arc in rest}),
                     share(sum(arc.visited for arc in rest), nodes_total)))
        table(f"Sinks of `{net}` by region and pin", ["Region", "Pin", "Arcs", "Sinks", "Visited nodes"], rows)

    # count ripped wires by the net that held them
    pairs = Counter((arc.net, victim) for arc in arcs for victim, _ in arc.victims)
    table("Wires ripped up", ["Routing net", "Net ripped up", "Wires"],
          [(f"`{net}`", f"`{victim}`", count) for (net, victim), count in pairs.most_common(args.top)])

    # pair the sinks of arcs that took each other's wires on one net
    for net in leading:
        taken = Counter((pin_tile(arc.sink), pin_tile(sink)) for arc in by_net[net]
                        for victim, sink in arc.victims if victim == net)
        if taken:
            table(f"Own wires of `{net}` ripped up, by sink", ["Sink routed", "Sink that held the wire", "Wires"],
                  [(routed, held, count) for (routed, held), count in taken.most_common(args.top)])
    print(f"\nrouter_tail: PASS, {len(arcs):,} arcs from iteration {first:,}", file=sys.stderr)


if __name__ == "__main__":
    main()
