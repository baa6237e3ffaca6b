# Floorplan regions, run by nextpnr-ecp5 --pre-place
import os
from collections import Counter

# One rectangle per region, as (x0, y0, x1, y1) in device tiles, each with
# the instance prefixes of the units it holds. The device has DSP rows at y
# 10, 34 and 58 and EBR rows at y 22, 46, 70 and 82. The variant spans DSP
# rows 34 and 58 and EBR rows 46 and 70 across the middle. Each FFT takes a
# full-height column beside it with all four EBR rows, and each front end
# the outer strip of its side down to the DSP rows it needs. The link
# receivers take the rest of the outer strips, next to their pins. The top
# band holds the combiners and the fronthaul by the RGMII pins, and the
# bottom band control and the timer.
REGIONS = {
    "variant":    (("u_variant.",), (30, 25, 96, 70)),
    "frontend_l": (("u_frontend_l.",), (2, 2, 10, 50)),
    "link_l":     (("u_link.side[0].",), (2, 51, 10, 94)),
    "fft_l":      (("u_fft_l.",), (11, 2, 29, 94)),
    "frontend_r": (("u_frontend_r.",), (115, 2, 124, 58)),
    "link_r":     (("u_link.side[1].",), (115, 59, 124, 94)),
    "fft_r":      (("u_fft_r.",), (97, 2, 114, 94)),
    "combiner":   (("u_combiner.",), (30, 2, 55, 24)),
    "fronthaul":  (("u_fronthaul_0.", "u_fronthaul_1.", "u_port_select."), (56, 2, 96, 24)),
    "timer":      (("u_timer.",), (30, 71, 44, 94)),
    "control":    (("u_control.", "u_clock_reset."), (45, 71, 96, 94)),
}

KINDS = {"TRELLIS_COMB": "luts", "TRELLIS_FF": "flops", "TRELLIS_RAMW": "ram", "DP16KD": "ebr",
         "MULT18X18D": "multipliers"}

# Regions that keep free sites of every kind for the extended cyclic prefix
SPARE = {"frontend_l": 0.15, "frontend_r": 0.15, "control": 0.15}


def inside(box, loc):
    x0, y0, x1, y1 = box
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


capacity = {name: Counter() for name in REGIONS}
for bel in ctx.getBels():
    kind = KINDS.get(ctx.getBelType(bel))
    if kind is None:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (_, box) in REGIONS.items():
        if inside(box, loc):
            capacity[name][kind] += 1

for name, (_, box) in REGIONS.items():
    ctx.createRectangularRegion(name, *box)

# Constrain fabric cells only, since I/O logic and clock cells have fixed sites
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

def region_of(name):
    return next((region for region, (prefixes, _) in REGIONS.items() if name.startswith(prefixes)), None)


# Ports that carry clocks, clock enables and resets, whose nets reach every region
CONTROL_PORTS = {"CLK", "LSR", "CE", "WCK", "WRE"}


def neighbour_region(cell, allowed=None):
    # Give a cell that the packer made (a carry chain's feed-in or feed-out)
    # the region of the nearest named cell on its data nets, so that a cell
    # never lands in another region than the slice partner it is packed with
    seen, frontier = {cell.name}, [cell]
    for _ in range(4):
        following = []
        for current in frontier:
            for port_name, port in current.ports:
                net = port.net
                if net is None or port_name in CONTROL_PORTS:
                    continue
                ends = [net.driver.cell] if net.driver.cell is not None else []
                for user in net.users:
                    ends.append(user.cell)
                if len(ends) > 16:
                    continue
                for other in ends:
                    if other.name in seen:
                        continue
                    seen.add(other.name)
                    region = region_of(other.name)
                    if region and (allowed is None or region in allowed):
                        return region
                    following.append(other)
        frontier = following
    return None


# Ground drivers of the shell's multipliers, from syn/ground.py
GROUND_DRIVERS = ("$ULC_GND$", "$ULC_VCC$")

assignment = {}
types = {}
outside = []
grounds = {}
for cell_name, cell in ctx.cells:
    # Leave nextpnr's constant drivers free, since the packer pairs them with
    # flip-flops of every region
    if cell.type not in FABRIC or cell_name in ("$PACKER_GND", "$PACKER_VCC"):
        continue

    # Keep a ground driver in the rectangle of its multipliers. One whose DSP
    # block spans two rectangles is bound beside the block by the lock placement.
    if cell_name.startswith(GROUND_DRIVERS):
        value = cell.attrs["ulc_ground_rectangles"] if "ulc_ground_rectangles" in cell.attrs else None
        names = (value.as_string() if hasattr(value, "as_string") else str(value or "")).split(",")
        if not all(name in REGIONS for name in names):
            raise RuntimeError(f"floorplan: ground driver {cell_name} names no rectangle of this floorplan: {value}")
        if len(names) == 1:
            grounds[cell_name] = names[0]
        continue
    region = region_of(cell_name)

    # Yosys names a register after the unit port that it drives, so a cell of
    # the link unit can lack its side's prefix. Such a cell, and every cell
    # that the packer made, goes to the region of the cells on its nets.
    if region is None and cell_name.startswith("u_link."):
        region = neighbour_region(cell, ("link_l", "link_r"))
    elif region is None and "$" in cell_name:
        region = neighbour_region(cell)
    if region is None:
        outside.append(cell_name)
    else:
        assignment[cell_name] = region
        types[cell_name] = cell.type

# Every fabric cell belongs to a shell unit or the variant
if outside:
    kinds = Counter(name.split("$")[0].split(".")[0][:24] for name in outside)
    raise RuntimeError(f"floorplan: {len(outside)} fabric cells in no region, {dict(kinds.most_common(8))}")

# The packer puts a flip-flop into the slice of the LUT that drives it, so a
# flip-flop fed straight by a LUT of another region would have no legal site
# and stall the legaliser. Such a flip-flop takes its LUT's region, which is
# allowed between shell regions only.
crossing = []
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell_name not in assignment:
        continue
    data = None
    for port_name, port in cell.ports:
        if port_name == "DI":
            data = port.net
    driver = data.driver.cell if data is not None else None
    if driver is None or driver.type != "TRELLIS_COMB" or driver.name not in assignment:
        continue
    own, other = assignment[cell_name], assignment[driver.name]
    if own != other:
        if "variant" in (own, other):
            raise RuntimeError(f"floorplan: {cell_name} in {own} is fed straight by {driver.name} in {other}")
        assignment[cell_name] = other
        crossing.append(f"{cell_name} ({own} to {other})")
for entry in crossing:
    print(f"floorplan: moved with its driving LUT: {entry}")

# Write the assignment for the lock placement and the routed lock check,
# which judge a released cell by it
assignment_path = os.environ.get("ULC_ASSIGNMENT")
if assignment_path:
    with open(assignment_path, "w") as handle:
        for cell_name in sorted(assignment):
            handle.write(f"{cell_name} {assignment[cell_name]}\n")

demand = {name: Counter() for name in REGIONS}
for cell_name, region in assignment.items():
    demand[region][KINDS[types[cell_name]]] += 1
    ctx.constrainCellToRegion(cell_name, region)
for cell_name, region in sorted(grounds.items()):
    ctx.constrainCellToRegion(cell_name, region)
if grounds:
    print(f"floorplan: {len(grounds)} ground drivers kept in the rectangles of their multipliers")

short = []
for name in REGIONS:
    have, need = capacity[name], demand[name]
    print(f"floorplan: {name:11s} " + "  ".join(f"{kind} {need[kind]:6d}/{have[kind]:6d}" for kind in KINDS.values()))
    for kind in KINDS.values():
        if need[kind] > have[kind]:
            short.append(f"{name} needs {need[kind]} {kind} and has {have[kind]}")
        elif need[kind] and need[kind] > (1 - SPARE.get(name, 0)) * have[kind]:
            short.append(f"{name} fills {need[kind]} of {have[kind]} {kind}, over {1 - SPARE[name]:.0%}")

if short:
    raise RuntimeError("floorplan: " + "; ".join(short))
