# Block sites for a unit timed alone, run by nextpnr-ecp5 --pre-place
FEWEST_FREE = 7
KINDS = ("DP16KD", "MULT18X18D")

# Collect the sites of each kind by row
rows = {kind: {} for kind in KINDS}
width = height = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    width, height = max(width, loc.x + 1), max(height, loc.y + 1)
    kind = ctx.getBelType(bel)
    if kind in rows:
        rows[kind].setdefault(loc.y, []).append((loc.x, loc.z, str(bel)))

# Fix the blocks of a kind that has fewer than seven in the unit. The static
# placer starts every cell at the die centre and legalises EBR and multipliers
# only once less than 15 % of their area overlaps. Blocks with nearly the same
# nets, such as the slices of one memory, never part once they start on one
# spot, so with fewer than seven blocks a single such pair stops the placer.
for kind in KINDS:
    cells = []
    for name, cell in ctx.cells:
        if cell.type == kind:
            cells.append(name)
    cells.sort()
    if not 2 <= len(cells) < FEWEST_FREE:
        continue

    # Take the sites nearest the centre on the row nearest the centre
    row = min(rows[kind], key=lambda y: abs(y - height // 2))
    sites = sorted(rows[kind][row], key=lambda site: (abs(site[0] - width // 2), site[0], site[1]))
    chosen = sorted(sites[:len(cells)])
    for name, site in zip(cells, chosen):
        ctx.cells[name].setAttr("BEL", site[2])
    print(f"ooc: {len(cells)} {kind} fixed on row {row} at x {chosen[0][0]} to {chosen[-1][0]}")
