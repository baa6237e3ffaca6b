# Shell placement from the lock, run by nextpnr-ecp5 as --pre-place and --pre-route
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lock_files import (FABRIC, GROUND_BLOCK, GROUND_DRIVERS, GROUND_RECTANGLES, LOCK_FOLDER, VARIANT,  # noqa: E402
                        cell_keys, floorplan_regions, read_assignment, read_lock, region_of, released_regions,
                        released_units, unit_of)

folder = os.environ.get("ULC_LOCK", LOCK_FOLDER)
released = released_units()
strays_free = os.environ.get("ULC_LOCK_STRAYS", "fail") == "free"
bind_shell = os.environ.get("ULC_LOCK_BIND", "shell") == "shell"
regions = floorplan_regions(os.environ.get("ULC_FLOORPLAN", "syn/floorplan.py"))
locked, _, problems = read_lock(folder)
errors = [f"lock file: {problem}" for problem in problems]


def attribute(cell, name):
    if name not in cell.attrs:
        return None
    value = cell.attrs[name]
    return value.as_string() if hasattr(value, "as_string") else str(value)


def net_of(cell, port):
    if port not in cell.ports:
        return None
    net = cell.ports[port].net
    return net.name if net is not None else None


BLOCKS = {"DP16KD", "MULT18X18D", "ALU54B"}


def clustered(cell):
    if cell.type == "TRELLIS_RAMW":
        return True
    if cell.type == "TRELLIS_COMB":
        return "MODE" in cell.params and str(cell.params["MODE"]) in ("CCU2", "DPRAM", "RAMW")
    return False


def inside_box(box, loc):
    x0, y0, x1, y1 = box
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


# A released cell is judged by the rectangle that the floorplan gave it
open_regions = released_regions(released, regions) if released else []
assignment = {}
if released:
    assignment_path = os.environ.get("ULC_ASSIGNMENT")
    if not assignment_path:
        raise RuntimeError("lock: units are released but ULC_ASSIGNMENT names no floorplan assignment")
    assignment = read_assignment(assignment_path)

# Name every cell as the lock does
names, carry_in, carry_out, types = [], {}, {}, {}
for name, cell in ctx.cells:
    names.append(name)
    types[name] = cell.type
    if cell.type == "TRELLIS_COMB":
        carry_in[name] = net_of(cell, "FCI")
        carry_out[name] = net_of(cell, "FCO")
keys = cell_keys(names, carry_in, carry_out)
site_types = {}
for bel in ctx.getBels():
    site_types[str(bel)] = ctx.getBelType(bel)

# The script runs before placement, when no fabric cell has a site, and
# again before routing, when every cell has one
fabric = [name for name in names if types[name] in FABRIC]
placed = sum(1 for name in fabric if ctx.cells[name].bel is not None)
stage = "pre-route" if placed == len(fabric) else "pre-place"
if 0 < placed < len(fabric):
    raise RuntimeError(f"lock: {placed} of {len(fabric)} fabric cells have sites, "
                       f"neither before placement nor before routing")

# Match every shell cell with its entry
shell, placed_again, strays, seen = {}, {}, [], set()
for name in names:
    key = keys[name]
    unit = unit_of(key, types[name])
    if unit is None:
        strays.append(name)
        continue
    if unit == VARIANT:
        continue
    if unit in released:
        placed_again.setdefault(unit, []).append((name, key))
        continue
    entry = locked.get(key)
    if entry is None:
        errors.append(f"shell cell {key} ({types[name]}, unit {unit}) has no lock entry")
        continue
    seen.add(key)
    lock_unit, site = entry
    if lock_unit != unit:
        errors.append(f"{key} is locked in {lock_unit}.sites but belongs to {unit}")
    elif site not in site_types:
        errors.append(f"{key} is locked to {site}, which is no site of the device")
    elif site_types[site] != types[name]:
        errors.append(f"{key} ({types[name]}) is locked to {site}, a {site_types[site]} site")
    else:
        shell[name] = site
for key, (unit, site) in locked.items():
    if key not in seen and unit not in released:
        errors.append(f"lock entry {key} ({unit}) names no cell of this image")
taken = {}
for name, site in shell.items():
    if site in taken:
        errors.append(f"{keys[name]} and {keys[taken[site]]} are locked to one site {site}")
    taken[site] = name
if strays:
    message = f"{len(strays)} cells are in no shell unit and not in the variant, first {sorted(strays)[:3]}"
    if strays_free:
        print(f"lock: WARNING {message}, placed freely because ULC_LOCK_STRAYS=free")
    else:
        errors.append(message)


def stop():
    for error in errors[:25]:
        print(f"lock: ERROR {error}")
    raise RuntimeError(f"lock: {len(errors)} errors at {stage} placing the shell from {folder}")


# Before placement, check the lock and keep released units in their rectangles
if stage == "pre-place":
    for name, site in shell.items():
        cell = ctx.cells[name]
        current = str(cell.bel) if cell.bel is not None else attribute(cell, "BEL")
        if current is not None and current != site:
            errors.append(f"{keys[name]} is on {current} before placement, the lock has {site}")

    # Released units keep the rectangles that the floorplan gave their cells
    for unit, members in placed_again.items():
        loose = [key for name, key in members if types[name] in FABRIC and name not in assignment]
        if loose:
            errors.append(f"released unit {unit} has {len(loose)} fabric cells that the floorplan gave "
                          f"no rectangle, first {sorted(loose)[:3]}")
        else:
            print(f"lock: unit {unit} released, {len(members)} cells placed again in their rectangles")

    # Bind now every locked cell that lies inside a released rectangle, so
    # that the placer fills the rest of the tile around it
    early = 0
    for name, site in shell.items():
        loc = ctx.getBelLocation(site)
        if types[name] not in FABRIC or not any(inside_box(regions[region][1], loc) for region in open_regions):
            continue
        data_driver = None
        if types[name] == "TRELLIS_FF":
            data = net_of(ctx.cells[name], "DI")
            data_driver = ctx.nets[data].driver.cell if data is not None else None
        if clustered(ctx.cells[name]):
            errors.append(f"{keys[name]} is locked inside released rectangle on {site} and belongs to a "
                          f"carry chain or RAM, which the placer does not keep")
        elif data_driver is not None and str(data_driver.name) not in shell:
            # Keep a released LUT packed with the locked flip-flop it drives on
            # the LUT site of the same slice half, since the placer cannot move
            # one without the other. The site must hold no other locked cell.
            driver = str(data_driver.name)
            driver_unit = unit_of(keys[driver], types[driver]) if driver in keys else None
            pair_site = site.replace(".FF", ".K")
            if driver_unit in released and pair_site not in taken \
                    and ctx.checkBelAvail(pair_site) and ctx.checkBelAvail(site):
                ctx.bindBel(pair_site, ctx.cells[driver], STRENGTH_LOCKED)
                ctx.bindBel(site, ctx.cells[name], STRENGTH_LOCKED)
                print(f"lock: {keys[driver]} of released unit {driver_unit} bound on {pair_site} with the locked "
                      f"{keys[name]} that it drives")
                early += 2
            else:
                errors.append(f"{keys[name]} is locked inside released rectangle on {site} and is packed with "
                              f"{driver}, which the placer moves; release the unit of {keys[name]} too")
        elif not ctx.checkBelAvail(site):
            errors.append(f"{keys[name]} is locked to {site}, already taken")
        else:
            ctx.bindBel(site, ctx.cells[name], STRENGTH_LOCKED)
            early += 1
    if released:
        print(f"lock: {early} locked cells inside the released rectangles {', '.join(open_regions)} "
              f"bound before placement")
    if errors:
        stop()

    # Bind the shell's block RAMs and multipliers now. nextpnr shares each DSP
    # block's clock, enable and reset lines out among its multipliers once
    # placement ends, so a multiplier moved after placement breaks its block.
    blocks = 0
    for name, site in shell.items():
        cell = ctx.cells[name]
        if types[name] in BLOCKS and cell.bel is None:
            if not ctx.checkBelAvail(site):
                errors.append(f"{keys[name]} is locked to {site}, already taken")
                continue
            ctx.bindBel(site, cell, STRENGTH_LOCKED)
            blocks += 1

    if errors:
        stop()

    # Bind the variant's blocks where a placement with the shell free put
    # them, before the ground drivers that serve them
    if bind_shell:
        variant_sites = os.environ.get("ULC_VARIANT_BLOCKS")
        if not variant_sites:
            errors.append("ULC_LOCK_BIND=shell needs the variant's block sites in ULC_VARIANT_BLOCKS")
            stop()
        with open(variant_sites) as handle:
            for line in handle:
                name, site = line.split()
                if name not in ctx.cells or ctx.cells[name].type not in BLOCKS:
                    errors.append(f"variant block {name} of {variant_sites} is no block of this netlist")
                elif not ctx.checkBelAvail(site):
                    errors.append(f"variant block {name} is given {site}, already taken")
                else:
                    ctx.bindBel(site, ctx.cells[name], STRENGTH_LOCKED)
                    blocks += 1
        if errors:
            stop()

    # Bind the released units' logic where the first placement put it, before
    # the ground drivers, since a cluster left with one free cell crashes
    # the placer's refinement
    released_sites = os.environ.get("ULC_RELEASED_SITES")
    if bind_shell and released_sites:
        with open(released_sites) as handle:
            given = dict(line.split() for line in handle if line.strip())
        kept, moved = 0, []
        for unit, members in placed_again.items():
            for name, key in members:
                site = given.get(key)
                if site is None or types[name] not in FABRIC or types[name] in BLOCKS \
                        or ctx.cells[name].bel is not None:
                    continue
                if ctx.checkBelAvail(site):
                    ctx.bindBel(site, ctx.cells[name], STRENGTH_LOCKED)
                    kept += 1
                else:
                    moved.append(key)
        print(f"lock: {kept} cells of the released units bound on their sites of the first placement, "
              f"{len(moved)} left to the placer{', first ' + ', '.join(sorted(moved)[:3]) if moved else ''}")

    # Bind the ground and supply drivers of each placed DSP block on one
    # slice beside the block. The slice must hold no lock site, so that no
    # locked cell ever shares it and the move before routing never evicts them.
    drivers = {}
    for name in names:
        if name.startswith(GROUND_DRIVERS):
            drivers.setdefault(name[len(GROUND_DRIVERS[0]):], []).append(name)
    locked_sites = {site for _, site in locked.values()}
    slices = {}
    for site, site_type in site_types.items():
        if site_type in FABRIC and "/SLICE" in site:
            slices.setdefault(site.rsplit(".", 1)[0], []).append(site)
    free_slices = [(ctx.getBelLocation(slice_name + ".K0"), slice_name) for slice_name, sites in slices.items()
                   if not any(site in locked_sites for site in sites)]
    bound_drivers = []
    for group, members in sorted(drivers.items()):
        first = ctx.cells[members[0]]
        if attribute(first, GROUND_BLOCK) is None:
            continue
        sinks = []
        for member in members:
            for port_name, port in ctx.cells[member].ports:
                net = port.net
                if net is None or net.driver.cell is None or str(net.driver.cell.name) != member:
                    continue
                for user in net.users:
                    sinks.append(user.cell)
        unplaced = [str(sink.name) for sink in sinks if sink.bel is None]
        if unplaced or not sinks:
            errors.append(f"ground drivers of block {group} serve multipliers without a site before "
                          f"placement, first {sorted(unplaced)[:3]}")
            continue
        locations = [ctx.getBelLocation(sink.bel) for sink in sinks]
        x_centre = sum(loc.x for loc in locations) / len(locations)
        y_centre = sum(loc.y for loc in locations) / len(locations)
        boxes = [regions[region][1] for region in (attribute(first, GROUND_RECTANGLES) or "").split(",")
                 if region in regions]
        choices = sorted((abs(loc.x - x_centre) + abs(loc.y - y_centre), slice_name)
                         for loc, slice_name in free_slices if any(inside_box(box, loc) for box in boxes))
        for distance, slice_name in choices:
            sites = [f"{slice_name}.K{index}" for index in range(len(members))]
            if not all(ctx.checkBelAvail(site) for site in sites):
                continue
            for site, member in zip(sites, sorted(members)):
                ctx.bindBel(site, ctx.cells[member], STRENGTH_LOCKED)
            if all(ctx.isBelLocationValid(site, False) for site in sites):
                bound_drivers.append(f"{group} on {slice_name} ({distance:.1f} tiles)")
                break
            for site in sites:
                ctx.unbindBel(site)
        else:
            errors.append(f"ground drivers of block {group} find no free slice in "
                          f"{attribute(first, GROUND_RECTANGLES)}")
    if errors:
        stop()
    if bound_drivers:
        print(f"lock: ground drivers bound beside their DSP blocks: {', '.join(bound_drivers)}")

    # Bind every other locked cell as well, so that the variant is placed
    # against the shell it is routed with (ULC_LOCK_BIND=blocks leaves them
    # to the move before routing, the flow of releases 1.0 and 1.1). The static
    # placer keeps a bound cluster fixed only when all of its cells are bound,
    # so a cluster that holds a free cell (a released cell or a constant
    # driver) is left to the placer and moved before routing.
    bound, left = 0, 0
    if bind_shell:
        group = {name: name for name in names}

        def root(name):
            while group[name] != name:
                group[name] = group[group[name]]
                name = group[name]
            return name

        # group carry chains, distributed RAMs and a LUT with the flip-flop on its direct input
        for name in names:
            for port_name, port in ctx.cells[name].ports:
                net = port.net
                driver = net.driver.cell if net is not None else None
                if driver is None or driver.type not in FABRIC:
                    continue
                if port_name in ("FCI", "DI") or driver.type == "TRELLIS_RAMW":
                    group[root(name)] = root(driver.name)
        locked_members = {}
        for name in names:
            locked_members.setdefault(root(name), []).append(name in shell and types[name] in FABRIC)

        for name, site in shell.items():
            cell = ctx.cells[name]
            if types[name] not in FABRIC or cell.bel is not None:
                continue
            if not all(locked_members[root(name)]):
                left += 1
                continue
            if not ctx.checkBelAvail(site):
                errors.append(f"{keys[name]} is locked to {site}, already taken")
                continue
            ctx.bindBel(site, cell, STRENGTH_LOCKED)
            bound += 1
        if errors:
            stop()
        print(f"lock: {len(shell)} shell cells matched with {folder}, {blocks} block RAMs and multipliers and "
              f"{bound} other cells bound, {left} cells that share a cluster with a free cell moved before routing")
    else:
        print(f"lock: {len(shell)} shell cells matched with {folder}, {blocks} block RAMs and multipliers "
              f"bound, the rest moved to their sites before routing")

# Before routing, move every shell cell that is off its locked site there.
# With the whole shell bound these are only the cells of clusters that hold a
# free cell, and with ULC_LOCK_BIND=blocks the placer has placed the rest of
# the shell inside its rectangles and this step replaces it.
else:
    if errors:
        stop()

    # take every shell cell off its placed site
    moved = 0
    for name, site in shell.items():
        cell = ctx.cells[name]
        if str(cell.bel) != site:
            ctx.unbindBel(cell.bel)
            moved += 1

    # put it on its locked site, taking off any other cell found there
    displaced = []
    for name, site in shell.items():
        cell = ctx.cells[name]
        if cell.bel is not None:
            continue
        occupant = ctx.getBoundBelCell(site)
        if occupant is not None:
            displaced.append((str(occupant.name), site))
            ctx.unbindBel(site)
        ctx.bindBel(site, cell, STRENGTH_LOCKED)

    # place each displaced cell on the nearest free valid site inside its rectangle

    sites_of_type, tile_sites = {}, {}
    for site, site_type in site_types.items():
        loc = ctx.getBelLocation(site)
        sites_of_type.setdefault(site_type, []).append((loc.x, loc.y, site))
        tile_sites.setdefault((loc.x, loc.y), []).append(site)

    def relocate(name, old_site):
        cell = ctx.cells[name]
        if clustered(cell):
            errors.append(f"{name} sits on or beside locked site {old_site} and belongs to a carry chain or RAM")
            return
        region = assignment.get(name) or region_of(keys[name], regions)
        x0, y0, x1, y1 = regions[region][1] if region else (0, 0, 10 ** 6, 10 ** 6)
        origin = ctx.getBelLocation(old_site)
        choices = sorted((abs(x - origin.x) + abs(y - origin.y), site) for x, y, site in sites_of_type[cell.type]
                         if x0 <= x <= x1 and y0 <= y <= y1 and ctx.checkBelAvail(site))
        for _, site in choices:
            ctx.bindBel(site, cell, STRENGTH_WEAK)
            if ctx.isBelLocationValid(site, False):
                return
            ctx.unbindBel(site)
        errors.append(f"{name} was moved off locked site {old_site} and finds no free valid site in its rectangle")

    for name, old_site in displaced:
        relocate(name, old_site)

    # clear other cells out of tiles that the locked shell makes invalid
    cleared = 0
    for _ in range(3):
        invalid = [site for site in sorted(set(shell.values())) if not ctx.isBelLocationValid(site, False)]
        if not invalid or errors:
            break
        tiles = {(ctx.getBelLocation(site).x, ctx.getBelLocation(site).y) for site in invalid}
        evicted = []
        for tile in sorted(tiles):
            for site in tile_sites[tile]:
                occupant = ctx.getBoundBelCell(site)
                if occupant is not None and str(occupant.name) not in shell:
                    evicted.append((str(occupant.name), site))
                    ctx.unbindBel(site)
        for name, old_site in evicted:
            relocate(name, old_site)
        cleared += len(evicted)

    # Move nextpnr's ground and supply drivers to the variant rectangle. The
    # packer pairs each with a flip-flop whose data input is constant, and when
    # that flip-flop is a shell cell its rectangle holds the driver of a net
    # that reaches every multiplier on the die (in variant B a link R
    # synchronizer at the die's right edge, where router1 spent most of its
    # time on ground arcs to the left multipliers). The flip-flop then takes
    # the constant through routing.
    constants_moved = []
    variant_box = regions[VARIANT][1]
    for driver_name in ("$PACKER_GND", "$PACKER_VCC"):
        if driver_name not in names or ctx.cells[driver_name].bel is None:
            continue
        cell = ctx.cells[driver_name]
        sinks = []
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None or str(net.driver.cell.name) != driver_name:
                continue
            users = iter(net.users)
            while True:
                try:
                    user = next(users)
                except StopIteration:
                    break
                if user.cell is not None and user.cell.bel is not None:
                    sinks.append(ctx.getBelLocation(user.cell.bel))
        if not sinks:
            continue
        x_target = sorted(loc.x for loc in sinks)[len(sinks) // 2]
        y_target = sorted(loc.y for loc in sinks)[len(sinks) // 2]
        x0, y0, x1, y1 = variant_box
        x_target, y_target = min(max(x_target, x0), x1), min(max(y_target, y0), y1)
        old_site = str(cell.bel)
        if inside_box(variant_box, ctx.getBelLocation(cell.bel)):
            continue
        choices = sorted((abs(loc.x - x_target) + abs(loc.y - y_target), site)
                         for site, loc in ((site, ctx.getBelLocation(site)) for site in site_types
                                           if site_types[site] == "TRELLIS_COMB")
                         if inside_box(variant_box, loc) and ctx.checkBelAvail(site))
        ctx.unbindBel(cell.bel)
        for _, site in choices:
            ctx.bindBel(site, cell, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(site, False):
                constants_moved.append(f"{driver_name} {old_site} to {site}")
                break
            ctx.unbindBel(site)
        else:
            errors.append(f"{driver_name} finds no free valid site in the variant rectangle")
    if errors:
        stop()
    for entry in constants_moved:
        print(f"lock: constant driver moved from {entry}")

    # The packer feeds one flip-flop of a LUT's fan-out through the slice's
    # direct input (DI, SD = 1) and the others through routing (M, SD = 0),
    # and its choice differs between the images. On its site a flip-flop
    # takes DI only where it shares a slice position with its driving LUT,
    # and M everywhere else, which also serves a variant flip-flop whose LUT
    # was moved off a locked site.
    swapped = 0
    for name in names:
        cell = ctx.cells[name]
        if types[name] != "TRELLIS_FF" or cell.bel is None:
            continue
        site = str(cell.bel)
        connected = {}
        for port_name, port in cell.ports:
            connected[port_name] = port.net
        data_port = "DI" if connected.get("DI") is not None else "M"
        net = connected.get(data_port)
        if net is None:
            continue
        driver = net.driver.cell
        paired = (driver is not None and driver.type == "TRELLIS_COMB" and driver.bel is not None
                  and str(driver.bel) == site.replace(".FF", ".K"))
        wanted = "DI" if paired else "M"
        if wanted != data_port:
            net_name = net.name
            ctx.disconnectPort(name, data_port)
            if wanted not in connected:
                cell.addInput(wanted)
            ctx.connectPort(net_name, name, wanted)
            cell.setParam("SD", "1" if paired else "0")
            swapped += 1

    # every slice that holds a shell cell must stay valid, and nextpnr explains why not
    for site in sorted(set(shell.values())):
        if not ctx.isBelLocationValid(site, False):
            ctx.isBelLocationValid(site, True)
            errors.append(f"site {site} is invalid with the shell on its locked sites")
    if errors:
        stop()
    print(f"lock: {len(shell)} shell cells on their locked sites, {moved} of them moved there, "
          f"{len(displaced)} other cells moved off locked sites and {cleared} out of shared tiles, "
          f"{swapped} flip-flops given the data input of their site")
