#!/usr/bin/env python3
# Ground drivers per DSP block
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lock_files import (GROUND_BLOCK, GROUND_DRIVERS, GROUND_RECTANGLES, LOCK_FOLDER,  # noqa: E402
                        dsp_block, floorplan_regions, json_top, lock_exists, read_lock, region_of,
                        released_units, routed_dsp_port, unit_of)

DSP_TYPES = ("MULT18X18D", "ALU54B")
LEVELS = {"0": ("$ULC_GND$", "0" * 16), "1": ("$ULC_VCC$", "1" * 16)}


# A multiplier whose site is known before placement belongs to the group of
# its DSP block, and any other to the group of its unit instance
def group_of(name, site):
    if site is None:
        return name.split(".")[0], None
    block = dsp_block(site)
    if block is None:
        sys.exit(f"ground: {name} is given {site}, which is no multiplier site")
    return f"X{block[0]}_Y{block[1]}", block


def known_sites(lock_folder, released, placed):
    sites = {}
    if lock_folder and lock_exists(lock_folder):
        for name, (unit, site) in read_lock(lock_folder)[0].items():
            if unit not in released:
                sites[name] = site
    if placed:
        with open(placed) as handle:
            for line in handle:
                name, site = line.split()
                sites[name] = site
    return sites


def split(source, output, lock_folder, released, floorplan="syn/floorplan.py", placed=None):
    print(f"ground: reading {source}", flush=True)
    with open(source) as handle:
        netlist = json.load(handle)
    top = json_top(netlist)
    cells = top["cells"]
    regions = floorplan_regions(floorplan)
    sites = known_sites(lock_folder, released, placed)
    taken = [name for name in cells if name.startswith(GROUND_DRIVERS)]
    if taken:
        sys.exit(f"ground: {source} already holds ground drivers, first {sorted(taken)[:3]}")

    # group the multipliers
    groups = {}
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] not in DSP_TYPES:
            continue
        if unit_of(name, cell["type"]) is None:
            sys.exit(f"ground: {name} belongs to no unit")
        group, block = group_of(name, sites.get(name))
        region = region_of(name, regions)
        if region is None:
            sys.exit(f"ground: {name} lies in no rectangle of {floorplan}")
        entry = groups.setdefault(group, {"block": block, "members": [], "regions": set(), "pins": {}})
        entry["members"].append(name)
        entry["regions"].add(region)

    # move every routed constant input to its group's driver
    next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for group, entry in sorted(groups.items()):
        nets = {}
        for name in entry["members"]:
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input" or not routed_dsp_port(port):
                    continue
                for index, bit in enumerate(bits):
                    if bit not in LEVELS:
                        continue
                    if bit not in nets:
                        nets[bit] = next_bit
                        next_bit += 1
                    bits[index] = nets[bit]
                    entry["pins"][bit] = entry["pins"].get(bit, 0) + 1

        # add one LUT per level, named like nextpnr's own constant drivers
        for level, bit in sorted(nets.items()):
            prefix, init = LEVELS[level]
            name = f"{prefix}{group}"
            attributes = {GROUND_RECTANGLES: ",".join(sorted(entry["regions"]))}
            if entry["block"] is not None:
                attributes[GROUND_BLOCK] = f"X{entry['block'][0]}/Y{entry['block'][1]}"
            cells[name] = {"hide_name": 0, "type": "LUT4", "parameters": {"INIT": init},
                           "attributes": attributes,
                           "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]},
                           "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                               "Z": "output"}}
            top["netnames"][f"{name}_NET"] = {"hide_name": 0, "bits": [bit], "attributes": {}}

    # no routed input of a multiplier keeps a constant
    left = [f"{name}.{port}" for entry in groups.values() for name in entry["members"]
            for port, bits in cells[name]["connections"].items()
            if cells[name]["port_directions"].get(port) == "input" and routed_dsp_port(port)
            and any(bit in LEVELS for bit in bits)]
    if left:
        sys.exit(f"ground: {len(left)} multiplier inputs still constant, first {left[:3]}")

    with open(output, "w") as handle:
        json.dump(netlist, handle)
    drivers = sum(len(entry["pins"]) for entry in groups.values())
    pins = sum(sum(entry["pins"].values()) for entry in groups.values())
    members = sum(len(entry["members"]) for entry in groups.values())
    print(f"ground: {drivers} drivers in {len(groups)} groups take {pins} inputs of {members} multipliers "
          f"off nextpnr's constant nets", flush=True)
    for group, entry in sorted(groups.items()):
        where = "DSP block" if entry["block"] is not None else "instance"
        print(f"ground:   {where} {group:14s} {len(entry['members'])} multipliers in "
              f"{', '.join(sorted(entry['regions']))}, {entry['pins'].get('0', 0)} inputs to ground and "
              f"{entry['pins'].get('1', 0)} to supply")
    return output


def main():
    parser = argparse.ArgumentParser(description="give each group of multipliers its own constant drivers")
    parser.add_argument("netlist", help="joined image netlist")
    parser.add_argument("output")
    parser.add_argument("--lock", default=os.environ.get("ULC_LOCK", LOCK_FOLDER))
    parser.add_argument("--floorplan", default="syn/floorplan.py")
    parser.add_argument("--placed", help="file of multiplier names and sites placed before this run")
    args = parser.parse_args()
    split(args.netlist, args.output, args.lock, released_units(), args.floorplan, args.placed)


if __name__ == "__main__":
    main()
