#!/usr/bin/env python3
# Shell lock check
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lock_files import (FABRIC, GROUND_BLOCK, GROUND_DRIVERS, GROUND_RECTANGLES, KINDS, LOCK_FOLDER,  # noqa: E402
                        VARIANT, device_sites, dsp_block, floorplan_regions, inside, io_settings, json_keys,
                        json_top, lock_exists, read_assignment, read_lock, region_of, released_units,
                        routed_dsp_port, run_released, site_location, unit_of)

SHOWN = 5
RAM_PART = re.compile(r"^(.*)\$(DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)$")
RAM_LAYOUT = {"DPRAM_COMB0": "SLICEA.K0", "DPRAM_COMB1": "SLICEA.K1", "DPRAM_COMB2": "SLICEB.K0",
              "DPRAM_COMB3": "SLICEB.K1", "RAMW_BLOCK0": "SLICEC.K0", "RAMW_BLOCK1": "SLICEC.K1",
              "RAMW_SLICE": "SLICEC.RAMW"}
SLICE_CONTROLS = ("CLK", "LSR", "CE")
SLICE_MODES = ("CLKMUX", "LSRMUX", "CEMUX", "GSR", "SRMODE")


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, what, items=None):
        if items is None:
            self.failures.append(what)
            print(f"check_lock: FAIL {what}", flush=True)
        elif items:
            items = sorted(items)
            shown = ", ".join(items[:SHOWN]) + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")
            self.failures.append(f"{len(items)} {what}")
            print(f"check_lock: FAIL {len(items)} {what}: {shown}", flush=True)


class Image:
    def __init__(self, label, path, routed):
        print(f"check_lock: reading {label} from {path}", flush=True)
        if not os.path.exists(path):
            raise SystemExit(f"check_lock: FAIL no netlist {path}")
        with open(path) as handle:
            self.cells = json_top(json.load(handle))["cells"]
        self.label = label
        self.keys = json_keys(self.cells)
        self.by_key = {self.keys[name]: name for name in self.cells}
        self.units = {key: unit_of(key, self.cells[name]["type"]) for key, name in self.by_key.items()}
        self.settings = io_settings(self.cells)
        self.sites = {}
        for key, name in self.by_key.items():
            attributes = self.cells[name].get("attributes", {})
            site = attributes.get("NEXTPNR_BEL") or (None if routed else attributes.get("BEL"))
            if site:
                self.sites[key] = site
        if routed:
            unplaced = [key for key in self.by_key if key not in self.sites]
            if unplaced:
                raise SystemExit(f"check_lock: FAIL {len(unplaced)} cells of {label} have no site, "
                                 f"first {sorted(unplaced)[:3]}")

    def type_of(self, key):
        return self.cells[self.by_key[key]]["type"]

    def shell(self):
        return [key for key, unit in self.units.items() if unit not in (None, VARIANT)]


# Name an image by its variant and run folder, as in a/seed1
def short_label(folder):
    parts = os.path.abspath(folder).split(os.sep)
    return "/".join(parts[-2:])


def compare_settings(report, first, first_label, second, second_label):
    changed = []
    for port in sorted(set(first) | set(second)):
        if port not in first or port not in second:
            changed.append(f"{port} only in {first_label if port in first else second_label}")
            continue
        for key in sorted(set(first[port]) | set(second[port])):
            one, other = first[port].get(key), second[port].get(key)
            if one != other:
                changed.append(f"{port} {key} {one!r} in {first_label}, {other!r} in {second_label}")
    report.fail(f"I/O settings differ between {first_label} and {second_label}", changed)


# Every shell cell has its entry, every entry names a cell, nothing is stray
def compare_entries(report, image, locked, released):
    strays = [key for key, unit in image.units.items() if unit is None]
    if strays and os.environ.get("ULC_LOCK_STRAYS") == "free":
        print(f"check_lock: WARNING {len(strays)} cells of {image.label} are in no shell unit and not in "
              f"the variant, not judged because ULC_LOCK_STRAYS=free")
    else:
        report.fail(f"cells of {image.label} are in no shell unit and not in the variant", strays)
    shell = [key for key in image.shell() if image.units[key] not in released]
    report.fail(f"shell cells of {image.label} have no lock entry", [key for key in shell if key not in locked])
    missing = [key for key, (unit, _) in locked.items() if unit not in released and key not in image.units]
    report.fail(f"lock entries name no cell of {image.label}", missing)
    wrong_unit = [f"{key} ({locked[key][0]}.sites, unit {image.units[key]})" for key in shell
                  if key in locked and locked[key][0] != image.units[key]]
    report.fail(f"lock entries of {image.label} sit in another unit's file", wrong_unit)
    return shell


# The locked sites exist, suit their cells and form legal slices
def check_sites(report, image, locked, device):
    taken = collections.defaultdict(list)
    for key, (_, site) in locked.items():
        taken[site].append(key)
    report.fail("sites locked twice", [f"{site} ({', '.join(keys)})" for site, keys in taken.items() if len(keys) > 1])
    report.fail("lock entries name no site of the device", [f"{key} {site}" for key, (_, site) in locked.items()
                                                            if site not in device])
    report.fail(f"lock entries name a site that does not suit the cell in {image.label}",
                [f"{key} ({image.type_of(key)}) on {site} ({device[site]})" for key, (_, site) in locked.items()
                 if key in image.by_key and site in device and device[site] != image.type_of(key)])

    # flip-flops of one slice share clock, set/reset, enable and modes
    slices = collections.defaultdict(dict)
    for key, (_, site) in locked.items():
        if key in image.by_key and image.type_of(key) == "TRELLIS_FF":
            cell = image.cells[image.by_key[key]]
            control = tuple(tuple(cell["connections"].get(port) or []) for port in SLICE_CONTROLS)
            modes = tuple(cell["parameters"].get(mode) for mode in SLICE_MODES)
            slices[site.rsplit(".", 1)[0]][key] = (control, modes)
    report.fail(f"slices of {image.label} would hold flip-flops with different clock, set/reset or enable",
                [f"{slice_name} ({', '.join(sorted(members))})" for slice_name, members in slices.items()
                 if len(set(members.values())) > 1])

    # a carry runs from K0 to K1 and on to the next slice or the next tile's slice A
    chains = []
    carry_sinks = {}
    for key, name in image.by_key.items():
        cell = image.cells[name]
        if cell["type"] == "TRELLIS_COMB" and cell["connections"].get("FCI"):
            carry_sinks[cell["connections"]["FCI"][0]] = key
    for key, name in image.by_key.items():
        cell = image.cells[name]
        if cell["type"] != "TRELLIS_COMB" or not cell["connections"].get("FCO"):
            continue
        sink = carry_sinks.get(cell["connections"]["FCO"][0])
        if sink is None or key not in locked or sink not in locked:
            continue
        source_site, sink_site = site_location(locked[key][1]), site_location(locked[sink][1])
        if source_site is None or sink_site is None or not next_carry(source_site, sink_site):
            chains.append(f"{key} on {locked[key][1]} to {sink} on {locked[sink][1]}")
    report.fail(f"carry links of {image.label} do not run to the next carry site", chains)

    # a distributed RAM fills slices A to C of one tile
    groups = collections.defaultdict(dict)
    for key, (_, site) in locked.items():
        found = RAM_PART.match(key)
        if found and key in image.by_key:
            groups[found.group(1)][found.group(2)] = site_location(site)
    torn = []
    for base, parts in groups.items():
        tiles = {(place[0], place[1]) for place in parts.values() if place}
        if len(tiles) != 1 or any(place is None or place[2] != RAM_LAYOUT[part] for part, place in parts.items()):
            torn.append(base)
    report.fail(f"distributed RAMs of {image.label} are not locked to one tile in their fixed layout", torn)


def next_carry(source, sink):
    x, y, bel = source
    order = [f"SLICE{letter}.K{half}" for letter in "ABCD" for half in "01"]
    if bel not in order or sink[2] not in order:
        return False
    index = order.index(bel)
    if index + 1 < len(order):
        return (sink[0], sink[1], sink[2]) == (x, y, order[index + 1])
    return (sink[0], sink[1], sink[2]) == (x + 1, y, order[0])


# Sites of a placed image against the lock or against the other image
def compare_sites(report, image, expected, expected_label, keys):
    moved = [f"{key} on {image.sites[key]}, {expected[key]} in {expected_label}" for key in keys
             if key in expected and image.sites.get(key) != expected[key]]
    report.fail(f"shell cells of {image.label} moved from {expected_label}", moved)


def check_rectangles(report, image, regions):
    if "variant" not in regions:
        report.fail("the floorplan has no variant rectangle")
        return
    box = regions["variant"][1]
    shell_inside, variant_outside = [], []
    for key, site in image.sites.items():
        if image.type_of(key) not in FABRIC:
            continue
        x, y, _ = site_location(site)
        unit = image.units[key]
        free = key.startswith("$PACKER_") or key.startswith(GROUND_DRIVERS)
        if unit == VARIANT and not free and not inside(box, x, y):
            variant_outside.append(f"{key} on {site}")
        elif unit not in (None, VARIANT) and not free and inside(box, x, y):
            shell_inside.append(f"{key} ({unit}) on {site}")
    report.fail(f"shell fabric cells of {image.label} lie inside the variant rectangle", shell_inside)
    report.fail(f"variant cells of {image.label} lie outside the variant rectangle", variant_outside)


def level(value):
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text, 0)


# Every routed constant input of a multiplier comes from the ground or supply
# driver of its group, and each driver serves its group alone
def check_ground(report, image, mode, locked, regions, routed):
    drivers = sorted(key for key in image.by_key if key.startswith(GROUND_DRIVERS))
    if mode == "groups" and not drivers:
        report.fail(f"{image.label} was built with ULC_GROUND=groups and holds no ground driver")
        return
    if mode == "off" and drivers:
        report.fail(f"{image.label} was built without ULC_GROUND and holds ground drivers", drivers)
        return
    if not drivers:
        return

    def output_bit(cell):
        bits = cell["connections"].get("F") or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    packer = {output_bit(image.cells[name]) for name in ("$PACKER_GND", "$PACKER_VCC") if name in image.cells}
    packer.discard(None)
    driven, wrong = {}, []
    for key in drivers:
        cell = image.cells[image.by_key[key]]
        bit = output_bit(cell)
        wanted = 0 if key.startswith(GROUND_DRIVERS[0]) else 0xFFFF
        try:
            value = level(cell["parameters"].get("INITVAL", ""))
        except ValueError:
            value = None
        inputs = [port for port in "ABCD"
                  if any(isinstance(item, int) for item in cell["connections"].get(port, []))]
        names = cell.get("attributes", {}).get(GROUND_RECTANGLES, "").split(",")
        if cell["type"] != "TRELLIS_COMB" or bit is None:
            wrong.append(f"{key} is a {cell['type']} with no output")
        elif value != wanted:
            wrong.append(f"{key} has INITVAL {cell['parameters'].get('INITVAL')!r}, not 0x{wanted:04X}")
        elif inputs:
            wrong.append(f"{key} has inputs {', '.join(inputs)} connected")
        elif not all(name in regions for name in names):
            wrong.append(f"{key} names no rectangle of the floorplan ({','.join(names)})")
        else:
            driven[bit] = key

    # Every sink of a driver is a routed input of a multiplier of its group.
    # Once placed, nextpnr shares the constant nets of a DSP block among its
    # multipliers, so a pin may take the driver of another group in its block.
    multipliers = {key: name for key, name in image.by_key.items()
                   if image.cells[name]["type"] in ("MULT18X18D", "ALU54B") and image.units[key] is not None}
    block_of = {}
    for key in multipliers:
        site = image.sites.get(key) or (locked[key][1] if key in locked else None)
        block_of[key] = dsp_block(site) if site else None
    instances_in_block = collections.defaultdict(set)
    for key, block in block_of.items():
        instances_in_block[block].add(key.split(".")[0])
    served = collections.Counter()
    homes = collections.defaultdict(set)
    strays, outside_group, on_packer = [], [], []
    for key, name in image.by_key.items():
        cell = image.cells[name]
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            for bit in bits:
                if key in multipliers and bit in packer and routed_dsp_port(port):
                    on_packer.append(f"{key}.{port}")
                if bit not in driven:
                    continue
                driver = driven[bit]
                served[driver] += 1
                if key not in multipliers or not routed_dsp_port(port):
                    strays.append(f"{key}.{port} ({cell['type']}) on {driver}")
                    continue
                group = driver[len(GROUND_DRIVERS[0]):]
                block = image.cells[image.by_key[driver]].get("attributes", {}).get(GROUND_BLOCK)
                where = block_of[key]
                if block:
                    if where is None or f"X{where[0]}/Y{where[1]}" != block:
                        outside_group.append(f"{key}.{port} in block {where} from {driver} of block {block}")
                    else:
                        homes[driver].add(region_of(key, regions))
                elif key.split(".")[0] == group:
                    homes[driver].add(region_of(key, regions))
                elif not routed or where is None or group not in instances_in_block[where]:
                    outside_group.append(f"{key}.{port} from {driver} of {group}")
    wrong += [f"{key} drives nothing" for key in drivers if key in driven.values() and not served[key]]
    named = {key: set(image.cells[image.by_key[key]]["attributes"][GROUND_RECTANGLES].split(","))
             for key in driven.values()}
    for key in driven.values():
        if served[key] and (named[key] != homes[key] if not routed else not named[key] & homes[key]):
            wrong.append(f"{key} names {','.join(sorted(named[key]))}, its multipliers lie in "
                         f"{','.join(sorted(str(home) for home in homes[key]))}")
    report.fail(f"ground drivers of {image.label} are not constant drivers of a group", wrong)
    report.fail(f"ground driver outputs of {image.label} reach other cells than multiplier inputs", strays)
    report.fail(f"multiplier inputs of {image.label} take the ground of another group", outside_group)
    report.fail(f"multiplier inputs of {image.label} stay on nextpnr's constant nets", on_packer)

    # beside its multipliers, on no locked site
    if routed:
        taken = {site for _, site in locked.values()}
        astray = []
        for key in drivers:
            site = image.sites.get(key, "")
            names = sorted(home for home in named.get(key, set()) & homes[key] if home in regions)
            place = site_location(site)
            if site in taken:
                astray.append(f"{key} on locked site {site}")
            elif place is None or not any(inside(regions[name][1], place[0], place[1]) for name in names):
                astray.append(f"{key} on {site or 'no site'}, outside {','.join(names) or 'every rectangle'}")
        report.fail(f"ground drivers of {image.label} lie off their rectangles", astray)
    print(f"check_lock: {len(drivers)} ground drivers of {image.label} serve {sum(served.values())} multiplier "
          f"inputs", flush=True)


def print_fill(image, regions, device):
    capacity = {name: collections.Counter() for name in regions}
    for site, site_type in device.items():
        kind = FABRIC.get(site_type)
        place = site_location(site)
        if kind is None or place is None:
            continue
        for name, (_, box) in regions.items():
            if inside(box, place[0], place[1]):
                capacity[name][kind] += 1
    used = {name: collections.Counter() for name in regions}
    for key, site in image.sites.items():
        kind = FABRIC.get(image.type_of(key))
        place = site_location(site)
        if kind is None:
            continue
        for name, (_, box) in regions.items():
            if inside(box, place[0], place[1]):
                used[name][kind] += 1
    print(f"check_lock: fill of {image.label}, used of free sites per region")
    print("check_lock:   " + f"{'region':12s}" + "".join(f"{kind:>22s}" for kind in KINDS))
    for name in regions:
        row = ""
        for kind in KINDS:
            have = capacity[name][kind]
            share = f"{100 * used[name][kind] / have:5.1f} %" if have else "    -  "
            row += f"{used[name][kind]:>7d}/{have:<6d} {share}"
        print(f"check_lock:   {name:12s}{row}")


# A released cell must lie in the rectangle that the floorplan gave it in
# this run, which for a flip-flop fed straight by another region's LUT is
# that LUT's rectangle
def released_report(report, image, locked, released, regions, assignment):
    for unit in sorted(released):
        members = [key for key, owner in image.units.items() if owner == unit]
        moved = sum(1 for key in members if key in locked and locked[key][1] != image.sites.get(key))
        print(f"check_lock: unit {unit} released, {len(members)} cells, {moved} away from their lock sites")
        outside, unassigned, elsewhere = [], [], collections.Counter()
        for key in members:
            if image.type_of(key) not in FABRIC:
                continue
            region = assignment.get(image.by_key[key])
            if region is None or region not in regions:
                unassigned.append(key)
                continue
            if region != region_of(key, regions):
                elsewhere[region] += 1
            place = site_location(image.sites[key])
            if not inside(regions[region][1], place[0], place[1]):
                outside.append(f"{key} on {image.sites[key]}, {region} rectangle")
        if elsewhere:
            print(f"check_lock: unit {unit} has cells in other units' rectangles by the pairing rule: "
                  + ", ".join(f"{count} in {region}" for region, count in sorted(elsewhere.items())))
        report.fail(f"cells of released unit {unit} have no rectangle in the floorplan assignment of "
                    f"{image.label}", unassigned)
        report.fail(f"cells of released unit {unit} lie outside their rectangle in {image.label}", outside)


def main():
    parser = argparse.ArgumentParser(description="compare the shell of an image with the lock")
    parser.add_argument("mode", choices=["packed", "routed"])
    parser.add_argument("netlists", nargs="+",
                        help="packed.json files, or one routed run folder (with --other for the other image)")
    parser.add_argument("--other", help="routed run folder of the other image")
    parser.add_argument("--lock", default=LOCK_FOLDER)
    parser.add_argument("--floorplan", default="syn/floorplan.py")
    parser.add_argument("--ground", choices=["auto", "off", "groups"], default="auto",
                        help="ULC_GROUND of the build; auto judges the ground drivers that the netlist holds")
    args = parser.parse_args()

    report = Report()
    released = released_units()
    if released:
        print(f"check_lock: units released from the lock: {', '.join(sorted(released))}")
    if not lock_exists(args.lock):
        print(f"check_lock: FAIL no lock in {args.lock}, write one with syn/lock_write.py")
        sys.exit(1)
    locked, locked_settings, problems = read_lock(args.lock)
    report.fail("problems in the lock files", problems)
    print(f"check_lock: {len(locked)} locked cells and {len(locked_settings)} pins in {args.lock}", flush=True)
    device = device_sites()
    regions = floorplan_regions(args.floorplan)
    sites = {key: site for key, (_, site) in locked.items()}

    labels = []
    if args.mode == "packed":
        if args.other:
            sys.exit("check_lock: --other needs routed runs")
        for path in args.netlists:
            image = Image(short_label(os.path.dirname(path)), path, routed=False)
            shell = compare_entries(report, image, locked, released)

            # a released unit is placed again, so its old sites are not judged
            kept = {key: entry for key, entry in locked.items() if entry[0] not in released}
            check_sites(report, image, kept, device)

            # fixed sites given by the packer and the constraints
            fixed = [key for key in shell if key in image.sites and key in sites]
            compare_sites(report, image, sites, "the lock", fixed)
            compare_settings(report, image.settings, image.label, locked_settings, "the lock")
            check_ground(report, image, args.ground, kept, regions, routed=False)
            print(f"check_lock: {len(shell)} shell cells, {len(fixed)} of them on fixed sites, "
                  f"and {len(image.settings)} pins of {image.label} compared", flush=True)
            labels.append(image.label)
    else:
        if len(args.netlists) != 1:
            sys.exit("check_lock: give one routed run folder, and the other image's with --other")
        runs = [args.netlists[0]] + ([args.other] if args.other else [])
        images = [Image(short_label(run), os.path.join(run, "routed.json"), routed=True) for run in runs]

        # judge each run by the units released when it was placed
        run_units = [run_released(run) for run in runs]
        if any(units != run_units[0] for units in run_units):
            report.fail("the runs were placed with different units released: "
                        + "; ".join(f"{short_label(run)} {', '.join(sorted(units)) or 'none'}"
                                    for run, units in zip(runs, run_units)))
        if os.environ.get("ULC_RELEASE") is not None and released != run_units[0]:
            report.fail(f"ULC_RELEASE names {', '.join(sorted(released)) or 'no unit'}, but "
                        f"{short_label(runs[0])} was placed with {', '.join(sorted(run_units[0])) or 'none'} released")
        released = run_units[0]
        if released:
            print(f"check_lock: units released in these runs: {', '.join(sorted(released))}")
        for run, image in zip(runs, images):
            shell = compare_entries(report, image, locked, released)
            compare_sites(report, image, sites, "the lock", [key for key in shell if key in sites])
            compare_settings(report, image.settings, image.label, locked_settings, "the lock")
            if released:
                released_report(report, image, locked, released, regions,
                                read_assignment(os.path.join(run, "regions.txt")))
            check_rectangles(report, image, regions)
            check_ground(report, image, args.ground, {key: entry for key, entry in locked.items()
                                                      if entry[0] not in released}, regions, routed=True)
            print(f"check_lock: {len(shell)} shell cells and {len(image.settings)} pins of {image.label} "
                  f"compared with the lock", flush=True)
        if len(images) == 2:
            first, second = images
            # released units are placed by each image on its own
            shared = {key for key in set(first.shell()) | set(second.shell())
                      if (first.units.get(key) or second.units.get(key)) not in released}
            report.fail(f"shell cells only in {first.label}", [key for key in shared if key not in second.sites])
            report.fail(f"shell cells only in {second.label}", [key for key in shared if key not in first.sites])
            compare_sites(report, first, second.sites, second.label,
                          [key for key in shared if key in first.sites])
            compare_settings(report, first.settings, first.label, second.settings, second.label)
            print(f"check_lock: {len(shared)} shell cells of both images compared", flush=True)
        for image in images:
            print_fill(image, regions, device)
        labels = [image.label for image in images]

    judged = " and ".join(labels)
    if report.failures:
        print(f"check_lock: FAIL, {len(report.failures)} kinds of difference between {judged} and the lock")
        sys.exit(1)
    print(f"check_lock: PASS, the shell of {judged} matches the lock")


if __name__ == "__main__":
    main()
