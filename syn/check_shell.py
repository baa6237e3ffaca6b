#!/usr/bin/env python3
# Shell netlist comparison of the two images
import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "syn"))
from units import IMAGES, SHELL, UNITS  # noqa: E402

def read_manifest(path):
    if not os.path.exists(path):
        sys.exit(f"shell: missing {path}, synthesize the image first")
    entries = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"shell: unparsed line in {path}: {line!r}")
            entries[fields[0]] = fields[1]
    return entries


def unit_prefixes(path):
    # Find the instances of the shell units in the glue netlist
    if not os.path.exists(path):
        sys.exit(f"shell: missing {path}, synthesize the image first")
    with open(path) as handle:
        glue = json.load(handle)
    tops = {UNITS[name]["top"] for name in SHELL}
    prefixes = set()
    for module in glue["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] in tops:
                prefixes.add(name + ".")
    if not prefixes:
        sys.exit(f"shell: no shell unit instance in {path}")
    return prefixes


def shell_cells(path, prefixes):
    # Describe every cell of the shell units by its type, parameters and the
    # nets on its ports, named inside its own unit. A net that leaves the unit
    # or a constant on a unit port is only marked, since the glue around the
    # units differs between the images.
    if not os.path.exists(path):
        sys.exit(f"shell: missing {path}, synthesize the image first")
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"shell: {path} has {len(tops)} top modules")
    top = tops[0]

    def unit_of(name):
        return next((prefix for prefix in prefixes if name.startswith(prefix)), None)

    names = {}
    for name, net in top["netnames"].items():
        unit = unit_of(name)
        if unit is None:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                key = (unit, bit)
                if key not in names or name < names[key]:
                    names[key] = name
    cells = {}
    for name, cell in top["cells"].items():
        unit = unit_of(name)
        if unit is None:
            continue
        ports = tuple(sorted(
            (port, tuple(names.get((unit, bit), "boundary") if isinstance(bit, int) else "boundary"
                         for bit in bits))
            for port, bits in cell["connections"].items()))
        cells[name] = (cell["type"], tuple(sorted(cell.get("parameters", {}).items())), ports)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "syn"))
    parser.add_argument("images", nargs="*", default=sorted(IMAGES))
    args = parser.parse_args()
    if len(args.images) != 2:
        sys.exit("shell: give exactly two images")
    first, second = args.images
    failures = []

    # the same unit netlist for every shell unit
    manifests = {image: read_manifest(os.path.join(args.build, image, "units.txt")) for image in args.images}
    for unit in SHELL:
        digests = [manifests[image].get(unit) for image in args.images]
        if None in digests:
            failures.append(f"unit {unit} missing from an image's unit list")
        elif digests[0] != digests[1]:
            failures.append(f"unit {unit} netlist differs ({digests[0][:12]} in {first}, {digests[1][:12]} in {second})")
    print(f"shell: {len(SHELL)} shell unit netlists compared")

    # the same shell cells and shell nets after the join and flatten
    prefixes = {image: unit_prefixes(os.path.join(args.build, image, "glue.json")) for image in args.images}
    if prefixes[first] != prefixes[second]:
        failures.append(f"shell unit instances differ: {sorted(prefixes[first] ^ prefixes[second])}")
    cells = {image: shell_cells(os.path.join(args.build, image, "image.json"), prefixes[image])
             for image in args.images}
    only_first = sorted(set(cells[first]) - set(cells[second]))
    only_second = sorted(set(cells[second]) - set(cells[first]))
    changed = sorted(name for name in set(cells[first]) & set(cells[second])
                     if cells[first][name] != cells[second][name])
    for label, found in ((f"only in {first}", only_first), (f"only in {second}", only_second),
                         ("changed", changed)):
        if found:
            failures.append(f"{len(found)} shell cells {label}, first {found[0]}")
    print(f"shell: {len(cells[first])} shell cells of the joined netlists compared")

    for failure in failures:
        print(f"shell: {failure}")
    if failures:
        print(f"shell: FAIL, images {first} and {second} differ in the shell")
        sys.exit(1)
    print(f"shell: images {first} and {second} have the same shell netlist")


if __name__ == "__main__":
    main()
