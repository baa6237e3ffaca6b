#!/usr/bin/env python3
# Shell lock writer
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lock_files import (FABRIC, LOCK_FOLDER, PINS, ROOT, VARIANT, floorplan_regions, header,  # noqa: E402
                        inside, io_settings, json_keys, json_top, read_lock, released_units, site_location,
                        unit_of, write_lock)


def main():
    parser = argparse.ArgumentParser(description="write the shell lock from a routed run")
    parser.add_argument("run", help="run folder with routed.json")
    parser.add_argument("--lock", default=LOCK_FOLDER, help="lock folder")
    parser.add_argument("--strays", choices=["fail", "skip"], default="fail",
                        help="skip cells outside every unit, for trial locks only")
    parser.add_argument("--floorplan", default="syn/floorplan.py")
    parser.add_argument("--units", help="write only these shell units again, comma separated, and require "
                        "every other unit and the pin settings to match the lock")
    args = parser.parse_args()
    only = released_units(args.units) if args.units else None

    # read the routed netlist
    routed = os.path.join(args.run, "routed.json")
    if not os.path.exists(routed):
        sys.exit(f"lock_write: no {routed}")
    print(f"lock_write: reading {routed}", flush=True)
    with open(routed) as handle:
        cells = json_top(json.load(handle))["cells"]

    # sort every cell into its unit
    keys = json_keys(cells)
    names = {key: name for name, key in keys.items()}
    sites, strays, unplaced = {}, [], []
    for name, cell in cells.items():
        key = keys[name]
        unit = unit_of(key, cell["type"])
        if unit is None:
            strays.append(name)
            continue
        if unit == VARIANT:
            continue
        site = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not site:
            unplaced.append(name)
            continue
        if any(character.isspace() for character in key):
            sys.exit(f"lock_write: cell name with white space: {key!r}")
        sites.setdefault(unit, {})[key] = site

    # refuse a lock that leaves cells out
    failures = []
    if unplaced:
        failures.append(f"{len(unplaced)} shell cells have no site, first {unplaced[:3]}")
    if strays:
        message = f"{len(strays)} cells are in no shell unit and not in the variant, first {sorted(strays)[:3]}"
        if args.strays == "fail":
            failures.append(message)
        else:
            print(f"lock_write: WARNING {message}, left out of this trial lock")
    box = floorplan_regions(args.floorplan)[VARIANT][1]
    # nextpnr's constant drivers serve shell and variant alike, and are
    # locked where they are like the clock and I/O cells
    inside_variant = [f"{key} on {site}" for unit, entries in sites.items() for key, site in entries.items()
                      if cells[names[key]]["type"] in FABRIC and not key.startswith("$PACKER_")
                      and inside(box, *site_location(site)[:2])]
    if inside_variant:
        failures.append(f"{len(inside_variant)} shell fabric cells lie inside the variant rectangle, "
                        f"first {sorted(inside_variant)[:3]}")
    taken = {}
    for unit, entries in sites.items():
        for key, site in entries.items():
            if site in taken:
                failures.append(f"site {site} holds {taken[site]} and {key}")
            taken[site] = key
    if failures:
        for failure in failures:
            print(f"lock_write: {failure}")
        sys.exit("lock_write: FAIL, no lock written")

    # write one file per unit and the pin settings
    settings = io_settings(cells)
    run = os.path.relpath(os.path.abspath(args.run), ROOT)
    command = f"python3 syn/lock_write.py {run}"
    if only:
        write_units(args, sites, settings, only, command + f" --units {','.join(sorted(only))}", run)
        return
    if args.lock != LOCK_FOLDER:
        command += f" --lock {args.lock}"
    if args.strays != "fail":
        command += f" --strays {args.strays}"
    if args.floorplan != "syn/floorplan.py":
        command += f" --floorplan {args.floorplan}"
    write_lock(args.lock, sites, settings, command, f"the routed netlist in {run}")
    for unit in sorted(sites, key=lambda name: (name == PINS, name)):
        print(f"lock_write: {unit:12s} {len(sites[unit]):6d} cells")
    print(f"lock_write: {sum(len(entries) for entries in sites.values())} shell cells and "
          f"{len(settings)} pins written to {args.lock}")


# Write the named units again and leave every other lock file as it is,
# which the run must match exactly
def write_units(args, sites, settings, only, command, run):
    locked, locked_settings, problems = read_lock(args.lock)
    failures = list(problems)
    kept = {}
    for key, (unit, site) in locked.items():
        if unit not in only:
            kept.setdefault(unit, {})[key] = site
    for unit in sorted(set(kept) | set(sites)):
        if unit in only:
            continue
        now, before = sites.get(unit, {}), kept.get(unit, {})
        moved = [key for key in set(now) | set(before) if now.get(key) != before.get(key)]
        if moved:
            failures.append(f"unit {unit} is not released and {len(moved)} of its cells differ from the lock, "
                            f"first {sorted(moved)[:3]}")
    if settings != locked_settings:
        changed = sorted(port for port in set(settings) | set(locked_settings)
                         if settings.get(port) != locked_settings.get(port))
        failures.append(f"pin settings differ from the lock on {len(changed)} pins, first {changed[:3]}")
    for unit in sorted(only):
        if unit not in sites:
            failures.append(f"released unit {unit} has no cell in {run}")
    if failures:
        for failure in failures:
            print(f"lock_write: {failure}")
        sys.exit("lock_write: FAIL, no lock written")
    for unit in sorted(only):
        with open(os.path.join(args.lock, f"{unit}.sites"), "w") as handle:
            handle.write(header(unit, command, f"the routed netlist in {run}"))
            for key in sorted(sites[unit]):
                handle.write(f"{key} {sites[unit][key]}\n")
        print(f"lock_write: {unit:12s} {len(sites[unit]):6d} cells written again")
    print(f"lock_write: {len(only)} units written to {args.lock}, every other unit and the pin settings "
          f"unchanged")


if __name__ == "__main__":
    main()
