#!/usr/bin/env python3
# Block RAM collision list
import argparse
import json
import re
import sys

COUNT = re.compile(r"^DP16KD collision count: (\S+): (\d+)$")


def clock_names(module):
    # name each net bit by its shortest visible name
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if bit not in names or len(name) < len(names[bit]):
                names[bit] = name
    return names


def cell_of(scope, cells):
    # take the netlist cell whose name ends the printed scope
    matches = [name for name in cells if scope.endswith("." + name) or scope.endswith("." + name.replace(".", "_"))]
    return max(matches, key=len) if matches else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="image.json of the run")
    parser.add_argument("logs", nargs="+", help="case logs with DP16KD collision count lines")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"]["ulc_top"]
    names = clock_names(module)
    blocks = {name: cell for name, cell in module["cells"].items() if cell["type"] == "DP16KD"}

    # Collect the counts of every case
    counts = {}
    unknown = []
    for log in arguments.logs:
        seen = False
        with open(log) as handle:
            for line in handle:
                found = COUNT.match(line.strip())
                if not found:
                    continue
                seen = True
                name = cell_of(found.group(1), blocks)
                if name is None:
                    unknown.append(found.group(1))
                    continue
                counts.setdefault(name, {})[log] = int(found.group(2))
        closing = any(line.startswith("top ") and " passed, " in line for line in open(log))
        if not seen and not closing:
            sys.exit(f"collisions: {log} has neither a count nor a closing line")
    if unknown:
        sys.exit(f"collisions: no netlist cell for {', '.join(unknown)}")

    # Print one row per cell with its shape and clocks
    print("| Cell | Widths | Write mode | Port A clock | Port B clock | Clocks | "
          + " | ".join(log.split("/")[-1].removesuffix(".log") for log in arguments.logs) + " |")
    for name in sorted(counts):
        cell = blocks[name]
        parameters = cell["parameters"]
        pins = cell["connections"]
        widths = f"{int(parameters['DATA_WIDTH_A'], 2)}/{int(parameters['DATA_WIDTH_B'], 2)}"
        modes = f"{parameters.get('WRITEMODE_A', 'NORMAL')}/{parameters.get('WRITEMODE_B', 'NORMAL')}"
        clock_a, clock_b = pins["CLKA"][0], pins["CLKB"][0]
        same = "same" if clock_a == clock_b else "two"
        row = [name, widths, modes, names.get(clock_a, str(clock_a)), names.get(clock_b, str(clock_b)), same]
        row += [str(counts[name].get(log, 0)) for log in arguments.logs]
        print("| " + " | ".join(row) + " |")
    print(f"collisions: {len(counts)} cells, {sum(sum(c.values()) for c in counts.values())} collisions")


if __name__ == "__main__":
    main()
