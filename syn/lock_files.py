# Shell lock files and cell keys
import ast
import os
import re
import shlex
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "syn"))
from units import SHELL_INSTANCES, VARIANT_INSTANCE  # noqa: E402

LOCK_FOLDER = os.path.join(ROOT, "syn", "lock")
PINS = "pins"
VARIANT = "variant"
SETTINGS_FILE = "pins.io"

FABRIC = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "flip-flop", "TRELLIS_RAMW": "distributed RAM",
          "DP16KD": "EBR", "MULT18X18D": "multiplier"}
KINDS = ["LUT", "flip-flop", "distributed RAM", "EBR", "multiplier"]

# Attributes that describe a cell's origin or placement rather than its setting
NOT_SETTINGS = {"BEL", "NEXTPNR_BEL", "BEL_STRENGTH", "hdlname", "src", "force_downto",
                "module_not_derived", "keep"}

FEED = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB([01])$")
SITE = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
SAFE_VALUE = re.compile(r"^[\w.+\-:/\[\]]+$")

# Ground and supply drivers that syn/ground.py gives each group of shell
# multipliers, and the multiplier inputs that nextpnr ties to a constant net
# by routing rather than by a setting of the tile
GROUND_DRIVERS = ("$ULC_GND$", "$ULC_VCC$")
GROUND_RECTANGLES = "ulc_ground_rectangles"
GROUND_BLOCK = "ulc_ground_block"
DSP_ROUTED_PORTS = ("CLK", "CE", "RST", "SIGNED", "SOURCE", "SRO", "SRI", "RO", "MA", "MB", "CFB", "CIN", "OP")
DSP_SITE = re.compile(r"^X(\d+)/Y(\d+)/(MULT18|ALU54)_(\d)$")


def released_units(text=None):
    text = os.environ.get("ULC_RELEASE", "") if text is None else text
    names = [name.strip() for name in text.split(",") if name.strip()]
    unknown = [name for name in names if name not in SHELL_INSTANCES]
    if unknown:
        raise SystemExit(f"lock: ULC_RELEASE names no shell unit: {', '.join(unknown)} "
                         f"(units are {', '.join(SHELL_INSTANCES)})")
    return set(names)


# Unit of a cell key: a shell unit, pins, the variant, or None for a stray cell
def unit_of(key, cell_type):
    # nextpnr's constant drivers and the ground drivers of the multipliers
    # are placed in each image, as the variant is, so that no locked shell
    # site lies inside the variant rectangle and no lock entry names them
    if key.startswith("$PACKER_") or key.startswith(GROUND_DRIVERS):
        return VARIANT
    if "$tr_io" in key or key.startswith("$gbuf$") or cell_type == "TRELLIS_IO":
        return PINS
    if key.startswith(VARIANT_INSTANCE):
        return VARIANT
    for unit, prefixes in SHELL_INSTANCES.items():
        if key.startswith(tuple(prefixes)):
            return unit
    return None


# Carry feed cells are numbered by nextpnr across the whole image, so name
# each after the chain cell it joins. A feed-in drives the first CCU2's carry
# input and a feed-out takes the last CCU2's carry output.
def cell_keys(names, carry_in, carry_out):
    sink = {net: name for name, net in carry_in.items() if net is not None}
    driver = {net: name for name, net in carry_out.items() if net is not None}
    keys = {name: name for name in names}
    groups = {}
    for name in names:
        found = FEED.match(name)
        if found:
            groups.setdefault(name[:-len("$CCU2_COMB0")], {})[found.group(1)] = name
    for base, members in groups.items():
        target = None
        if "1" in members:
            chain = sink.get(carry_out.get(members["1"]))
            if chain and not FEED.match(chain) and chain.endswith("$CCU2_COMB0"):
                target = chain[:-len("$CCU2_COMB0")] + "$feed_in"
        if target is None and "0" in members:
            chain = driver.get(carry_in.get(members["0"]))
            if chain and not FEED.match(chain) and chain.endswith("$CCU2_COMB1"):
                target = chain[:-len("$CCU2_COMB1")] + "$feed_out"
        if target is None:
            continue
        for half, name in members.items():
            keys[name] = f"{target}$CCU2_COMB{half}"
    return keys


def json_top(netlist):
    modules = netlist["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1 and len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise SystemExit(f"lock: netlist has {len(tops)} top modules")
    return tops[0]


def json_keys(cells):
    def net(cell, port):
        bits = cell["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None
    combs = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_COMB"]
    return cell_keys(list(cells), {name: net(cells[name], "FCI") for name in combs},
                     {name: net(cells[name], "FCO") for name in combs})


def site_location(site):
    found = SITE.match(site)
    if not found:
        return None
    return int(found.group(1)), int(found.group(2)), found.group(3)


def quote(value):
    value = str(value)
    if SAFE_VALUE.match(value):
        return value
    return "\"" + value.replace("\\", "\\\\").replace("\"", "\\\"") + "\""


# I/O settings of every pin, from the I/O buffer and its I/O logic cell
def io_settings(cells):
    settings = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        if not name.endswith("$tr_io"):
            raise SystemExit(f"lock: I/O buffer {name} is not named after its port")
        port = name[:-len("$tr_io")]
        values = {}
        for key, value in cell.get("attributes", {}).items():
            if key not in NOT_SETTINGS:
                values[key] = value
        for key, value in cell.get("parameters", {}).items():
            values[key] = value
        logic = cells.get(name + "$IOL")
        if logic is not None:
            values["LOGIC"] = logic["type"]
            for key, value in logic.get("parameters", {}).items():
                values[f"LOGIC.{key}"] = value
            ports = sorted(port_name for port_name, bits in logic["connections"].items() if bits)
            values["LOGIC.PORTS"] = ",".join(ports)
        settings[port] = values
    return settings


def header(unit, command, source):
    what = "I/O settings of every pin" if unit == SETTINGS_FILE else f"Shell placement lock, {unit}"
    return (f"# {what}\n"
            f"# Generated by {command}\n"
            f"# from {source}. Write it again with that command rather than editing it.\n")


def write_lock(folder, sites, settings, command, source):
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".sites") or old == SETTINGS_FILE:
            os.remove(os.path.join(folder, old))
    for unit in sorted(sites):
        with open(os.path.join(folder, f"{unit}.sites"), "w") as handle:
            handle.write(header(unit, command, source))
            for key in sorted(sites[unit]):
                handle.write(f"{key} {sites[unit][key]}\n")
    with open(os.path.join(folder, SETTINGS_FILE), "w") as handle:
        handle.write(header(SETTINGS_FILE, command, source))
        for port in sorted(settings):
            values = " ".join(f"{key}={quote(value)}" for key, value in sorted(settings[port].items()))
            handle.write(f"{port} {values}\n")


def lock_exists(folder=LOCK_FOLDER):
    return os.path.isdir(folder) and any(name.endswith(".sites") for name in os.listdir(folder))


# Read the lock as {key: (unit, site)} and {port: {setting: value}}
def read_lock(folder=LOCK_FOLDER):
    if not lock_exists(folder):
        raise SystemExit(f"lock: no lock in {folder}")
    sites, settings, problems = {}, {}, []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name.endswith(".sites"):
            unit = name[:-len(".sites")]
            if unit != PINS and unit not in SHELL_INSTANCES:
                problems.append(f"{name} names no shell unit")
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    fields = line.split()
                    if len(fields) != 2 or not site_location(fields[1]):
                        problems.append(f"{name}:{number}: unparsed line {line.strip()!r}")
                        continue
                    if fields[0] in sites:
                        problems.append(f"{name}:{number}: {fields[0]} locked twice")
                    sites[fields[0]] = (unit, fields[1])
        elif name == SETTINGS_FILE:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    try:
                        fields = shlex.split(line)
                    except ValueError as error:
                        problems.append(f"{name}:{number}: {error}")
                        continue
                    values = {}
                    for field in fields[1:]:
                        key, equals, value = field.partition("=")
                        if not equals:
                            problems.append(f"{name}:{number}: unparsed setting {field!r}")
                        values[key] = value
                    settings[fields[0]] = values
        elif not name.startswith("."):
            problems.append(f"unexpected file {name}")
    if SETTINGS_FILE not in os.listdir(folder):
        problems.append(f"no {SETTINGS_FILE}")
    return sites, settings, problems


# Rectangles from the floorplan script, read without running it
def floorplan_regions(path=os.path.join(ROOT, "syn", "floorplan.py")):
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", "") == "REGIONS" for t in node.targets):
            regions = {}
            for name, (prefix, box) in ast.literal_eval(node.value).items():
                regions[name] = ((prefix,) if isinstance(prefix, str) else tuple(prefix), box)
            return regions
    raise SystemExit(f"lock: no REGIONS in {path}")


def region_of(key, regions):
    for name, (prefixes, _) in regions.items():
        if key.startswith(prefixes):
            return name
    return None


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


# Every site of the device with its type, listed by nextpnr itself
def device_sites():
    with tempfile.TemporaryDirectory(prefix="lock-sites-") as folder:
        output = os.path.join(folder, "sites.txt")
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                                 "--run", os.path.join(ROOT, "syn", "device_sites.py")],
                                cwd=ROOT, capture_output=True, text=True,
                                env={**os.environ, "ULC_SITES": output, "TMPDIR": "/tmp"})
        if result.returncode != 0 or not os.path.exists(output):
            raise SystemExit(f"lock: nextpnr could not list the device sites:\n{result.stdout[-2000:]}"
                             f"{result.stderr[-2000:]}")
        sites = {}
        with open(output) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f"lock: unparsed site line {line!r}")
                sites[fields[0]] = fields[1]
    if len(sites) < 100000:
        raise SystemExit(f"lock: nextpnr listed only {len(sites)} sites")
    return sites


# Region of every fabric cell as the floorplan assigned it in one run, the
# pairing rule included, written by syn/floorplan.py to ULC_ASSIGNMENT
def read_assignment(path):
    if not os.path.exists(path):
        raise SystemExit(f"lock: no floorplan assignment {path}")
    assignment = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").rsplit(" ", 1)
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise SystemExit(f"lock: {path}:{number}: unparsed line {line.strip()!r}")
            assignment[fields[0]] = fields[1]
    if not assignment:
        raise SystemExit(f"lock: floorplan assignment {path} is empty")
    return assignment


# Rectangles whose every prefix belongs to a released unit. A unit that
# shares a rectangle with a locked unit cannot be released alone, because
# the locked cells moved onto their sites after placement would evict it.
def released_regions(released, regions):
    names, shared = [], []
    for name, (prefixes, _) in regions.items():
        owners = {unit for prefix in prefixes for unit, unit_prefixes in SHELL_INSTANCES.items()
                  if prefix.startswith(tuple(unit_prefixes))}
        if owners and owners <= set(released):
            names.append(name)
        elif owners & set(released):
            shared.append(f"{name} holds {', '.join(sorted(owners - set(released)))} as well")
    if shared:
        raise SystemExit(f"lock: release every unit of a shared rectangle: {'; '.join(shared)}")
    return names


# Units released in a run, as recorded beside it by syn/image.py
def run_released(run):
    path = os.path.join(run, "released.txt")
    if not os.path.exists(path):
        raise SystemExit(f"lock: no {path}, so the units released in this run are unknown")
    with open(path) as handle:
        return released_units(handle.read().strip())


# DSP block of a multiplier site as (x, y) of its first tile. The two slices
# of a block share its four clock, enable and reset lines.
def dsp_block(site):
    found = DSP_SITE.match(site)
    if not found:
        return None
    return int(found.group(1)) - int(found.group(4)), int(found.group(2))


def routed_dsp_port(port):
    return port.startswith(DSP_ROUTED_PORTS)
