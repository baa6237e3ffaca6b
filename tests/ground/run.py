#!/usr/bin/env python3
# Ground driver checks with planted faults
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "syn"))
from ground import split  # noqa: E402
from lock_files import LOCK_FOLDER, json_top, read_lock  # noqa: E402

BUILD = Path(os.environ.get("GROUND_BUILD", ROOT / "build" / "ground"))
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--lpf", "constraints/ulc.lpf"]

# Pack a netlist and run the floorplan and lock placement on it, as the
# pre-place hooks of a run do, without placing
PRE_PLACE = """import os
ctx.pack()
for script in ("syn/floorplan.py", "syn/lock_place.py"):
    scope = dict(globals())
    scope["__file__"] = os.path.abspath(script)
    exec(compile(open(script).read(), script, "exec"), scope)
"""


def log(message):
    print(f"ground: {message}", flush=True)


def step(command, name, environment=None):
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp", **(environment or {})))
    output = result.stdout + result.stderr
    (BUILD / f"{name}.log").write_text(output)
    return result.returncode, output, time.time() - started


def load(path):
    with open(path) as handle:
        netlist = json.load(handle)
    return netlist, json_top(netlist)["cells"]


def save(netlist, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    return path


def lock_check(mode, path, ground, name):
    command = [sys.executable, "syn/check_lock.py", mode, str(path), "--ground", ground]
    code, output, _ = step(command, f"check_{name}")
    found = [line.split("FAIL ", 1)[1] for line in output.splitlines() if line.startswith("check_lock: FAIL ")]
    if code != 0 and not found:
        found = [f"exit status {code} with no FAIL line: {output.strip()[-200:]}"]
    return code, found


# Plant one fault in a copy of a packed or routed netlist
def driver_bit(cells, name):
    return cells[name]["connections"]["F"][0]


def first_multiplier(cells, driver):
    bit = driver_bit(cells, driver)
    for name, cell in sorted(cells.items()):
        for port, bits in sorted(cell["connections"].items()):
            if cell["type"] == "MULT18X18D" and bits == [bit]:
                return name, port
    raise RuntimeError(f"{driver} drives no multiplier")


def pin_on_packer(cells):
    name, port = first_multiplier(cells, "$ULC_GND$X13_Y58")
    cells[name]["connections"][port] = [driver_bit(cells, "$PACKER_GND")]
    return f"{name}.{port} back on $PACKER_GND"


def other_group(cells):
    name, port = first_multiplier(cells, "$ULC_GND$X13_Y58")
    cells[name]["connections"][port] = [driver_bit(cells, "$ULC_GND$X22_Y58")]
    return f"{name}.{port} on the ground of block X22/Y58"


def supply_as_ground(cells):
    cells["$ULC_GND$X4_Y34"]["parameters"]["INITVAL"] = "1" * 16
    return "$ULC_GND$X4_Y34 with INITVAL 0xFFFF"


def stray_sink(cells):
    name = next(name for name, cell in sorted(cells.items())
                if cell["type"] == "TRELLIS_COMB" and name.startswith("u_fft_l.") and cell["connections"].get("A"))
    cells[name]["connections"]["A"] = [driver_bit(cells, "$ULC_GND$X13_Y58")]
    return f"{name}.A on $ULC_GND$X13_Y58"


def wrong_rectangle(cells):
    cells["$ULC_VCC$X4_Y34"]["attributes"]["ulc_ground_rectangles"] = "fft_l"
    return "$ULC_VCC$X4_Y34 naming fft_l"


PACKED_FAULTS = [
    ("pin_on_packer", pin_on_packer, "stay on nextpnr's constant nets"),
    ("other_group", other_group, "take the ground of another group"),
    ("supply_as_ground", supply_as_ground, "are not constant drivers of a group"),
    ("stray_sink", stray_sink, "reach other cells than multiplier inputs"),
    ("wrong_rectangle", wrong_rectangle, "are not constant drivers of a group"),
]


def routed_faults(run, failures):
    # Move a driver out of its rectangle and onto a lock site in copies of a routed run
    log(f"routed lock check on {run}")
    locked = read_lock(LOCK_FOLDER)[0]
    netlist, cells = load(Path(run) / "routed.json")
    drivers = sorted(name for name in cells if name.startswith("$ULC_GND$"))
    if not drivers:
        failures.append(f"{run} holds no ground driver")
        return
    code, found = lock_check("routed", run, "groups", "routed")
    log(f"{run}: {'PASS' if code == 0 else 'FAIL ' + '; '.join(found)}")
    if code != 0:
        failures.append(f"routed lock check of {run} failed before any fault: {found[:1]}")
    lock_site = next(site for _, site in sorted(locked.values()) if site.endswith(".K0") and "/Y80/" in site)
    for label, site, expected in (("routed_outside", "X60/Y40/SLICEA.K0", "lie off their rectangles"),
                                  ("routed_on_lock", lock_site, "lie off their rectangles")):
        copy = BUILD / "a" / label
        copy.mkdir(parents=True, exist_ok=True)
        for name in ("released.txt", "regions.txt"):
            if (Path(run) / name).exists():
                shutil.copyfile(Path(run) / name, copy / name)
        original = cells[drivers[0]]["attributes"]["NEXTPNR_BEL"]
        cells[drivers[0]]["attributes"]["NEXTPNR_BEL"] = site
        save(netlist, copy / "routed.json")
        cells[drivers[0]]["attributes"]["NEXTPNR_BEL"] = original
        code, found = lock_check("routed", copy, "groups", label)
        caught = code != 0 and any(expected in line for line in found)
        log(f"planted {label} ({drivers[0]} on {site}): {'caught, ' + found[0] if caught else 'MISSED'}")
        if not caught:
            failures.append(f"planted fault {label} was not caught: {found or 'the check passed'}")


def main():
    parser = argparse.ArgumentParser(description="check the ground drivers and plant faults that the checks "
                                                 "must catch")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "syn" / "a" / "image.json"))
    parser.add_argument("--routed", help="routed run folder of ULC_GROUND=groups to plant routed faults in too")
    args = parser.parse_args()
    if BUILD.exists():
        shutil.rmtree(BUILD)
    (BUILD / "a").mkdir(parents=True)
    failures = []
    if not Path(args.netlist).exists():
        sys.exit(f"ground: FAIL, no {args.netlist}, run make synth-a first")

    # Split the ground of variant A and pack it
    grouped = split(args.netlist, str(BUILD / "image_groups.json"), LOCK_FOLDER, set(),
                    str(ROOT / "syn" / "floorplan.py"))
    clean = BUILD / "a" / "pack"
    clean.mkdir(parents=True)
    log("packing the netlist with ground drivers")
    code, output, seconds = step(NEXTPNR + ["--json", grouped, "--pack-only", "--write", str(clean / "packed.json"),
                                            "--log", str(BUILD / "pack_nextpnr.log")], "pack")
    if code != 0:
        sys.exit(f"ground: FAIL, nextpnr could not pack {grouped}: {output.strip()[-300:]}")
    log(f"packed in {seconds:.0f} s")

    # The clean netlist passes, and fails when the build claims the other mode
    code, found = lock_check("packed", clean / "packed.json", "groups", "packed")
    log(f"packed lock check: {'PASS' if code == 0 else 'FAIL ' + '; '.join(found)}")
    if code != 0:
        failures.append(f"the packed lock check failed before any fault: {found[:1]}")
    code, found = lock_check("packed", clean / "packed.json", "off", "mode_off")
    caught = code != 0 and any("holds ground drivers" in line for line in found)
    log(f"planted mode_off: {'caught, ' + found[0] if caught else 'MISSED'}")
    if not caught:
        failures.append(f"planted fault mode_off was not caught: {found or 'the check passed'}")

    # Each fault in its own copy of the packed netlist
    for label, plant, expected in PACKED_FAULTS:
        netlist, cells = load(clean / "packed.json")
        what = plant(cells)
        path = save(netlist, BUILD / "a" / label / "packed.json")
        code, found = lock_check("packed", path, "groups", label)
        caught = code != 0 and any(expected in line for line in found)
        log(f"planted {label} ({what}): {'caught, ' + found[0] if caught else 'MISSED'}")
        if not caught:
            failures.append(f"planted fault {label} was not caught: {found or 'the check passed'}")

    # A driver that names no rectangle stops the floorplan before placement
    netlist, cells = load(grouped)
    del cells["$ULC_GND$X4_Y34"]["attributes"]["ulc_ground_rectangles"]
    unnamed = save(netlist, BUILD / "unnamed.json")
    (BUILD / "pre_place.py").write_text(PRE_PLACE)
    for label, path, expected in (("pre_place", Path(grouped), None),
                                  ("unnamed_driver", unnamed, "names no rectangle of this floorplan")):
        code, output, seconds = step(NEXTPNR + ["--json", str(path), "--run", str(BUILD / "pre_place.py")], label,
                                     {"ULC_FLOORPLAN": "syn/floorplan.py", "ULC_LOCK_BIND": "blocks",
                                      "ULC_RELEASE": "", "ULC_ASSIGNMENT": str(BUILD / f"{label}_regions.txt")})
        bound = [line for line in output.splitlines() if line.startswith("lock: ground drivers bound")]
        if expected is None:
            log(f"floorplan and lock placement before placement: {'PASS' if code == 0 and bound else 'FAIL'}, "
                f"{len(bound[0].split(' on ')) - 1 if bound else 0} blocks bound in {seconds:.0f} s")
            if code != 0 or not bound:
                failures.append(f"the floorplan or lock placement failed on the clean netlist, see {label}.log")
        else:
            caught = code != 0 and expected in output
            log(f"planted {label}: {'caught' if caught else 'MISSED'}")
            if not caught:
                failures.append(f"planted fault {label} was not caught, see {label}.log")

    if args.routed:
        routed_faults(args.routed, failures)

    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        sys.exit(f"ground: FAIL, {len(failures)} failures")
    log("PASS, the ground drivers pass the checks and every planted fault was caught")


if __name__ == "__main__":
    main()
