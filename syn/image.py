#!/usr/bin/env python3
# Image synthesis and place and route
import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "syn"))
from units import COMMON, SHELL_INSTANCES, UNITS, IMAGES, synth_command  # noqa: E402
from check_identity import (BUILD_ADDRESS, GOLDEN, UNCOMMITTED, build_word, checkout_commit,  # noqa: E402
                            judge, read_fill, read_image)
from ground import split as split_ground  # noqa: E402
from lock_files import FABRIC, json_keys, json_top, released_units, unit_of  # noqa: E402


def run(command, log, limit=None):
    print(f"image: {' '.join(command)[:160]}", flush=True)
    full_log = log
    if command[0] == "yosys":
        command = [command[0], "-l", log] + command[1:]
        log = log + ".console"
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, "TMPDIR": "/tmp"}, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    if result.returncode != 0:
        with open(full_log) as handle:
            lines = handle.readlines()
        errors = [line for line in lines if "error" in line.lower()]
        sys.stdout.write("".join(errors[:10] + lines[-10:]))
        sys.exit(f"image: failed after {time.time() - started:.0f} s, see {full_log}")
    return time.time() - started


def content_hash(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read())
    return digest.hexdigest()


def tool_versions():
    versions = []
    for tool in (["yosys", "-V"], ["nextpnr-ecp5", "--version"]):
        result = subprocess.run(tool, capture_output=True, text=True)
        versions.append((result.stdout + result.stderr).strip())
    return "\n".join(versions)


def cell_library():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    return os.path.join(result.stdout.strip(), "ecp5", "cells_bb.v")


def synth_unit(name, outdir, versions):
    unit = UNITS[name]
    files = COMMON + unit["files"]
    roms = unit.get("roms", [])
    json_path = os.path.join(outdir, f"{name}.json")
    key_path = json_path + ".key"
    script = (f"read_slang -D SYNTHESIS {cell_library()} {' '.join(files)} --top {unit['top']}; "
              f"hierarchy -top {unit['top']}; "
              f"{synth_command(name, unit['top'])}; "
              f"tee -o {outdir}/{name}.stat stat; "
              f"write_json {json_path}")
    key = content_hash(files + roms, versions + script)

    # images built side by side share a unit netlist, so one of them makes it
    with open(json_path + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return synth_unit_locked(name, outdir, unit, script, key, json_path, key_path)


def synth_unit_locked(name, outdir, unit, script, key, json_path, key_path):
    # reuse a unit netlist whose inputs have not changed
    if os.path.exists(json_path) and os.path.exists(key_path) and open(key_path).read() == key:
        print(f"image: unit {name} unchanged")
        return json_path

    seconds = run(["yosys", "-q", "-p", script], os.path.join(outdir, f"{name}.log"))
    print(f"image: unit {name} synthesized in {seconds:.0f} s")

    # keep only the unit's own module, since device cells need no definition
    with open(json_path) as handle:
        netlist = json.load(handle)
    netlist["modules"] = {unit["top"]: netlist["modules"][unit["top"]]}
    with open(json_path, "w") as handle:
        json.dump(netlist, handle)
    with open(key_path, "w") as handle:
        handle.write(key)
    return json_path


def synth_image(variant, outdir):
    image = IMAGES[variant]
    # name the shared unit folder the same way from every image, because the
    # unit key holds the path and both images must find the same netlists
    units_dir = os.path.normpath(os.path.join(outdir, "..", "units"))
    os.makedirs(units_dir, exist_ok=True)
    os.makedirs(outdir, exist_ok=True)
    versions = tool_versions()

    # synthesize every unit on its own, several at once
    jobs = int(os.environ.get("IMAGE_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        unit_json = list(pool.map(lambda name: synth_unit(name, units_dir, versions), image["units"]))

    # record which unit netlists went into this image, for the shell comparison
    with open(os.path.join(outdir, "units.txt"), "w") as handle:
        for name, path in zip(image["units"], unit_json):
            with open(path, "rb") as netlist:
                handle.write(f"{name} {hashlib.sha256(netlist.read()).hexdigest()}\n")

    # synthesize the glue against black boxes that carry the units' ports
    tops = " ".join(UNITS[name]["top"] for name in image["units"])
    reads = "; ".join(f"read_json {path}" for path in unit_json)
    glue_files = COMMON + image["glue"]
    glue_json = os.path.join(outdir, "glue.json")
    parameters = " ".join(f"-G {name}={value}" for name, value in image.get("parameters", {}).items())
    script = (f"{reads}; blackbox {tops}; "
              f"read_slang -D SYNTHESIS {cell_library()} {' '.join(glue_files)} --top {image['top']} {parameters}; "
              f"hierarchy -top {image['top']}; "
              f"cd {image['top']}; rename variant.u_variant u_variant; cd; "
              f"synth_ecp5 -nowidelut -noflatten -top {image['top']}; "
              f"write_json {glue_json}")
    run(["yosys", "-q", "-p", script], os.path.join(outdir, "glue.log"))

    # drop the black-box definitions so the unit netlists take their place
    with open(glue_json) as handle:
        glue = json.load(handle)
    for name in list(glue["modules"]):
        if glue["modules"][name].get("attributes", {}).get("blackbox"):
            del glue["modules"][name]
    with open(glue_json, "w") as handle:
        json.dump(glue, handle)

    # join and flatten
    image_json = os.path.join(outdir, "image.json")
    reads = "; ".join(f"read_json {path}" for path in unit_json)
    script = (f"{reads}; read_json {glue_json}; hierarchy -top {image['top']}; "
              f"flatten; delete t:$scopeinfo; opt_clean; tee -o {outdir}/image.stat stat; write_json {image_json}")
    run(["yosys", "-q", "-p", script], os.path.join(outdir, "join.log"))

    # restore the port directions of device cells, which read_json does not keep
    directions = {}
    for path in unit_json + [glue_json]:
        with open(path) as handle:
            for module in json.load(handle)["modules"].values():
                for cell in module["cells"].values():
                    directions.setdefault(cell["type"], {}).update(cell.get("port_directions", {}))
    with open(image_json) as handle:
        netlist = json.load(handle)
    missing = set()
    for module in netlist["modules"].values():
        for cell in module["cells"].values():
            known = directions.get(cell["type"], {})
            for port in cell["connections"]:
                if port not in cell.setdefault("port_directions", {}):
                    if port not in known:
                        missing.add(f"{cell['type']}.{port}")
                    else:
                        cell["port_directions"][port] = known[port]
    if missing:
        sys.exit(f"image: no direction for {', '.join(sorted(missing)[:10])}")
    with open(image_json, "w") as handle:
        json.dump(netlist, handle)
    print(f"image: variant {variant} netlist in {image_json}")
    return image_json


def bind_mode():
    mode = os.environ.get("ULC_LOCK_BIND", "shell")
    if mode not in ("blocks", "shell"):
        sys.exit(f"image: ULC_LOCK_BIND is {mode}, not blocks or shell")
    return mode


def ground_mode():
    mode = os.environ.get("ULC_GROUND", "groups") or "groups"
    if mode not in ("off", "groups"):
        sys.exit(f"image: ULC_GROUND is {mode}, not off or groups")
    return mode


def variant_blocks(placed_json, output):
    with open(placed_json) as handle:
        netlist = json.load(handle)
    top = next(module for module in netlist["modules"].values() if module["attributes"].get("top"))
    prefixes = ("u_variant.",) + tuple(prefix for unit in sorted(released_units())
                                       for prefix in SHELL_INSTANCES[unit])
    sites = []
    for name, cell in top["cells"].items():
        if name.startswith(prefixes) and cell["type"] in ("DP16KD", "MULT18X18D", "ALU54B"):
            site = cell["attributes"].get("NEXTPNR_BEL")
            if not site:
                sys.exit(f"image: {name} has no site in {placed_json}")
            sites.append(f"{name} {site}\n")
    with open(output, "w") as handle:
        handle.writelines(sorted(sites))
    return len(sites)


GAVE_UP = "Unable to find legal placement"
LEGALISING = "Info: Strict legalising"


def first_placement(command, console, log, limit, stall):
    """Run a placement and stop it once its log has ended on the strict
    legaliser for stall seconds, or after limit seconds in all. Returns the
    seconds taken, or None for a placement stopped or given up there."""
    print(f"image: {' '.join(command)[:160]}", flush=True)
    started = time.time()
    with open(console, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   env={**os.environ, "TMPDIR": "/tmp"})
        last, since = None, time.time()
        while process.poll() is None:
            time.sleep(10)
            lines = open(log).read().splitlines() if os.path.exists(log) else []
            if lines and lines[-1] != last:
                last, since = lines[-1], time.time()
            stalled = last is not None and last.startswith(LEGALISING) and time.time() - since > stall
            if stalled or time.time() - started > limit:
                process.kill()
                process.wait()
                if not stalled:
                    sys.exit(f"image: first placement passed {limit:.0f} s outside the legaliser, see {log}")
                return None
    if process.returncode != 0:
        if any(GAVE_UP in line for line in open(console)):
            return None
        sys.stdout.write("".join(open(console).readlines()[-10:]))
        sys.exit(f"image: failed after {time.time() - started:.0f} s, see {console}")
    return time.time() - started


def released_sites(placed_json, output):
    with open(placed_json) as handle:
        cells = json_top(json.load(handle))["cells"]
    keys = json_keys(cells)
    released = released_units()
    lines = []
    for name, cell in cells.items():
        if cell["type"] in FABRIC and unit_of(keys[name], cell["type"]) in released:
            site = cell["attributes"].get("NEXTPNR_BEL")
            if not site:
                sys.exit(f"image: {name} has no site in {placed_json}")
            lines.append(f"{keys[name]} {site}\n")
    with open(output, "w") as handle:
        handle.writelines(sorted(lines))
    return len(lines)


def place_and_route(variant, outdir, seed, pack_only, floorplan="syn/floorplan.py", label="", router="router1"):
    image_json = os.path.join(outdir, "image.json")
    run_dir = os.path.join(outdir, f"pack{label}" if pack_only else f"seed{seed}{label}")
    os.makedirs(run_dir, exist_ok=True)
    lock_folder = os.environ.get("ULC_LOCK", os.path.join(ROOT, "syn", "lock"))

    # give each group of shell multipliers its own ground and supply drivers
    ground = ground_mode()
    if ground == "groups":
        plan = os.path.join(ROOT, floorplan or "syn/floorplan.py")
        image_json = split_ground(image_json, os.path.join(run_dir, "image_groups.json"), lock_folder,
                                  released_units(), plan)

    # fail on a constraint that names nothing, which nextpnr would only warn about
    run([sys.executable, "syn/check_constraints.py", image_json, "--lpf", "constraints/ulc.lpf"],
        os.path.join(run_dir, "constraints.log"))

    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--json", image_json, "--lpf", "constraints/ulc.lpf",
               "--seed", str(seed), "--placer", "static",
               "--report", os.path.join(run_dir, "report.json"),
               "--log", os.path.join(run_dir, "nextpnr.log")]
    if pack_only:
        command += ["--pack-only", "--write", os.path.join(run_dir, "packed.json")]
    else:
        command += ["--router", router, "--detailed-timing-report",
                    "--textcfg", os.path.join(run_dir, "image.config"),
                    "--write", os.path.join(run_dir, "routed.json")]
        if floorplan == "syn/floorplan.py":
            command += ["--pre-place", "syn/floorplan.py"]
        elif floorplan:
            command += ["--pre-place", floorplan]

    # place the shell from the lock once there is one
    locked = os.path.isdir(lock_folder) and any(name.endswith(".sites") for name in os.listdir(lock_folder))
    if locked and not pack_only:
        os.environ["ULC_FLOORPLAN"] = floorplan or "syn/floorplan.py"
        command += ["--pre-place", "syn/lock_place.py", "--pre-route", "syn/lock_place.py"]

        # record the units released from the lock and the floorplan's
        # assignment, by which the lock check judges their cells
        with open(os.path.join(run_dir, "released.txt"), "w") as handle:
            handle.write(os.environ.get("ULC_RELEASE", "").strip() + "\n")
        assignment = os.path.join(run_dir, "regions.txt")
        if os.path.exists(assignment):
            os.remove(assignment)
        os.environ["ULC_ASSIGNMENT"] = assignment
    elif not locked:
        print(f"image: no shell lock in {lock_folder}, the shell is placed freely and not checked against one")

    # Place the variant's block RAMs and multipliers, and those of released
    # units, first with the shell free in its rectangles, then bind them with
    # the whole shell. The static placer cannot part two blocks with the same
    # nets once they share a density bin, and with the shell bound it left
    # pairs of them stacked for good.
    first_seconds = 0.0
    if locked and not pack_only and bind_mode() == "shell":
        first = os.path.join(run_dir, "blocks")
        os.makedirs(first, exist_ok=True)
        first_command = [word for word in command]
        for option in ("--report", "--log", "--textcfg", "--write"):
            if option in first_command:
                where = first_command.index(option)
                del first_command[where:where + 2]
        first_command = [word for word in first_command if word not in ("--detailed-timing-report",)]
        where = first_command.index("--pre-route")
        del first_command[where:where + 2]
        first_command += ["--no-route", "--log", os.path.join(first, "nextpnr.log"),
                          "--write", os.path.join(first, "placed.json")]
        # The legaliser searches without end for a cluster that finds no tile
        # whose flip-flops share its clock and set/reset signal, or gives up
        # on single cells. This placement only gives the block sites, so one
        # that stays in the legaliser for ULC_LEGALISE_LIMIT seconds or gives
        # up there is run again with another seed.
        os.environ["ULC_LOCK_BIND"] = "blocks"
        limit = float(os.environ.get("ULC_FIRST_LIMIT", "3600"))
        stall = float(os.environ.get("ULC_LEGALISE_LIMIT", "600"))
        for first_seed in [seed + 100 * attempt for attempt in range(5)]:
            first_command[first_command.index("--seed") + 1] = str(first_seed)
            started = time.time()
            seconds = first_placement(first_command, os.path.join(first, "console.log"),
                                      os.path.join(first, "nextpnr.log"), limit, stall)
            first_seconds += time.time() - started
            if seconds is not None:
                break
            shutil.copy(os.path.join(first, "nextpnr.log"), os.path.join(first, f"nextpnr_seed{first_seed}.log"))
            print(f"image: first placement with seed {first_seed} stopped in strict legalisation after "
                  f"{time.time() - started:.0f} s")
        else:
            sys.exit("image: the first placement stopped in strict legalisation with five seeds")
        os.environ["ULC_LOCK_BIND"] = "shell"
        blocks = variant_blocks(os.path.join(first, "placed.json"), os.path.join(run_dir, "variant_blocks.txt"))
        os.environ["ULC_VARIANT_BLOCKS"] = os.path.join(run_dir, "variant_blocks.txt")

        # Keep the released units' logic where the first placement legalised it.
        # Legalised again against the bound shell, a LUT and flip-flop pair of
        # a rare clock and set/reset class stalled four of eight seeds.
        if released_units():
            count = released_sites(os.path.join(first, "placed.json"), os.path.join(run_dir, "released_sites.txt"))
            os.environ["ULC_RELEASED_SITES"] = os.path.join(run_dir, "released_sites.txt")
            print(f"image: first placement gave the sites of {count} cells of the released units")
        print(f"image: first placement with seed {first_seed} in {first_seconds:.0f} s gave the sites of "
              f"{blocks} block RAMs and multipliers of the variant and the released units")

        # group the variant's multipliers by the DSP blocks that they are bound to
        if ground == "groups":
            placed = split_ground(os.path.join(outdir, "image.json"), os.path.join(run_dir, "image_placed.json"),
                                  lock_folder, released_units(), plan, os.path.join(run_dir, "variant_blocks.txt"))
            command[command.index(image_json)] = placed
            image_json = placed

    # Report both placements together as nextpnr's time
    seconds = run(command, os.path.join(run_dir, "console.log")) + first_seconds
    print(f"image: nextpnr finished in {seconds:.0f} s")

    # every shell cell of the packed netlist has its lock entry
    if locked and pack_only:
        lock_log = os.path.join(run_dir, "lock.log")
        run([sys.executable, "syn/check_lock.py", "packed", os.path.join(run_dir, "packed.json"),
             "--lock", lock_folder, "--ground", ground], lock_log)
        with open(lock_log) as handle:
            print(f"image: {handle.read().splitlines()[-1]}")
    if not pack_only:
        patch_images(run_dir, checkout_commit(ROOT))

        # check every clock crossing against its bound on the routed delays
        crossings_log = os.path.join(run_dir, "crossings.log")
        run([sys.executable, "syn/check_crossings.py", os.path.join(run_dir, "report.json"), image_json,
             "--lpf", "constraints/ulc.lpf", "--table", os.path.join(run_dir, "crossings.md")], crossings_log)
        with open(crossings_log) as handle:
            print(f"image: {handle.read().splitlines()[-1]}")

        # compare the routed shell with the lock
        if locked:
            lock_log = os.path.join(run_dir, "lock.log")
            run([sys.executable, "syn/check_lock.py", "routed", run_dir, "--lock", lock_folder,
                 "--floorplan", floorplan or "syn/floorplan.py", "--ground", ground], lock_log)
            with open(lock_log) as handle:
                print(f"image: {handle.read().splitlines()[-1]}")
    return run_dir


def patch_images(run_dir, commit):
    fill = read_fill()
    fault = os.environ.get("ULC_PATCH_FAULT", "")
    if fault not in ("", "skip", "golden", "bootaddr"):
        sys.exit(f"image: ULC_PATCH_FAULT is {fault}, not skip, golden or bootaddr")
    if fault:
        print(f"image: planted fault ULC_PATCH_FAULT={fault}", flush=True)
    if build_word(commit) >> 4 == UNCOMMITTED:
        print(f"image: uncommitted changes or no git checkout, commit field 0x{UNCOMMITTED:07x}")

    for name in ("image.bit", "golden.bit"):
        if os.path.exists(os.path.join(run_dir, name)):
            os.remove(os.path.join(run_dir, name))

    # ecpbram takes one 8-digit word per line and no comment
    original = os.path.join(run_dir, "build_fill.hex")
    with open(original, "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in fill)

    # Write the build word into a copy of the routed configuration, then pack it
    # with boot address 0, so that PROGRAMN always reloads the working image
    for name, golden in (("image", False), ("golden", True)):
        word = build_word(commit, golden)
        patched = list(fill)
        patched[BUILD_ADDRESS] = build_word(commit, False) if fault == "golden" else word
        words = os.path.join(run_dir, f"{name}_build.hex")
        with open(words, "w") as handle:
            handle.writelines(f"{value:08x}\n" for value in patched)
        config = os.path.join(run_dir, f"{name}_build.config")
        if fault == "skip":
            shutil.copyfile(os.path.join(run_dir, "image.config"), config)
        else:
            run(["ecpbram", "-f", original, "-t", words, "-i", os.path.join(run_dir, "image.config"), "-o", config],
                os.path.join(run_dir, f"ecpbram_{name}.log"))
        bitstream = os.path.join(run_dir, f"{name}.bit")
        boot = "0x1E0000" if fault == "bootaddr" else "0"
        run(["ecppack", "--compress", "--bootaddr", boot, "--usercode", str(word), config, bitstream],
            os.path.join(run_dir, f"ecppack_{name}.log"))

        # ecpbram leaves the content unchanged when it finds no match, so read
        # the word back from the bitstream itself
        problem = judge(read_image(bitstream, fill), word)
        if problem:
            sys.exit(f"image: FAIL, build word of {bitstream}: {problem}")
        os.remove(config)
        kind = "golden" if word & GOLDEN else "working"
        print(f"image: {kind} bitstream {bitstream}, BUILD and USERCODE 0x{word:08x} from "
              f"{commit or 'no commit'}, read back", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth", "pack", "pnr", "patch"])
    parser.add_argument("--variant", default="a", choices=sorted(IMAGES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "syn"))
    parser.add_argument("--floorplan", default="syn/floorplan.py",
                        help="pre-place script with the unit rectangles, or none")
    parser.add_argument("--label", default="", help="suffix of the run folder")
    parser.add_argument("--router", default="router1", choices=["router1", "router2"])
    parser.add_argument("--release", help="shell units placed again inside their rectangles, comma separated "
                        "(default ULC_RELEASE)")
    parser.add_argument("--run", help="routed run folder to patch, default that of the variant and seed")
    parser.add_argument("--commit", help="commit to write as the build word, default that of the checkout")
    args = parser.parse_args()

    # write the build word into both images of a routed run again
    if args.stage == "patch":
        run_dir = args.run or os.path.join(args.build, args.variant, f"seed{args.seed}{args.label}")
        if not os.path.isfile(os.path.join(run_dir, "image.config")):
            sys.exit(f"image: no image.config in {run_dir}")
        patch_images(run_dir, args.commit or checkout_commit(ROOT))
        return

    if args.release is not None:
        os.environ["ULC_RELEASE"] = args.release

    # refuse to build on rectangles that differ from the locked floorplan
    if subprocess.run([sys.executable, os.path.join(ROOT, "syn", "check_floorplan.py")]).returncode:
        sys.exit("image: the floorplan check failed")

    outdir = os.path.join(args.build, args.variant)
    if args.stage == "synth":
        synth_image(args.variant, outdir)
    elif args.stage == "pack":
        synth_image(args.variant, outdir)
        place_and_route(args.variant, outdir, args.seed, pack_only=True, label=args.label)
    else:
        floorplan = None if args.floorplan == "none" else args.floorplan
        place_and_route(args.variant, outdir, args.seed, pack_only=False,
                        floorplan=floorplan, label=args.label, router=args.router)


if __name__ == "__main__":
    main()
