# Placement against the bound shell

Releases 1.0 and 1.1 bound only the shell's block RAMs and multipliers
before placement and moved every other shell cell onto its locked site
before routing. `runs/seed3_routing.md` showed that the move makes router1
rip up nextpnr's ground net to the front ends' and FFTs' multipliers, which
leaves a long tail (variant A seed 4 spent 7,082 s in router1 in the release
1.1 re-placement). Binding the whole shell before placement removes the
move, but it stopped variant B seed 1 in placement on the release 1.0
netlists. This record traces that stall and a tail that the bound shell
still showed, gives the fix of each, and shows the flow that release 1.2
uses.

Every run here used nextpnr 0.11.1 with the static placer. The release 1.1
netlists are those of commit 292b71d. The release 1.0 netlists were
synthesized at commit 14b97f0, whose RTL and lock are those of release 1.0,
with that commit's scripts. Runs shared the 15-core machine with simulation
work, so their seconds compare only roughly.

## Cause of the placement stall

The static placer spreads each group of cells (COMB, FF, RAM for the block
RAMs, MUL) with an electrostatic density model. Its overlap figure is the
share of a group's area that sits on tiles holding more than one cell's
worth. Variant B seed 1 on the release 1.0 netlists was run again with
`--static-dump-density`, which writes the placer's per-tile density of
every group at every iteration. The block RAM group holds only the variant's
24 free block RAMs (48 units of area, two tiles each), since the shell's are
bound.

| Iteration | Tiles over 1.0 | Highest density |
|---|---|---|
| 0 | 3 | 22.0, all 24 cells on three tiles at the die's centre |
| 150 | 8 | 5.0 |
| 350 | 16 | 2.0 |
| 1,085 | 16 | 2.0, the same eight pairs, moved along the variant rectangle's edges |

From iteration 350 on, the 24 block RAMs sat as eight pairs, each pair
stacked exactly on one two-tile footprint, and the pairs drifted together
towards the edges of the variant rectangle without parting. The log shows
the same figure, 16 of 48 units:

```
Info: overlap: COMB=0.6%, FF=0.6%, RAM=33.3%, MUL=0.0%
Info: iter=2908 steplen=2.011870 a=1456.831177 penalty=[2545.80, 2545.80, 2545.80, 2545.80]
```

Two cells on the same point of one density bin exert no force on each
other, and when their nets are alike the wirelength force moves both the
same way, so nothing in the model parts them. The placer legalises block
RAMs only once their overlap falls, so it never ends. Every variant block
RAM starts within a tile of the die's centre, so whether pairs lock
together depends on the seed and on every other force in the run. With the
shell free inside its rectangles, its cells still move and the forces on a
pair differ; with the shell bound, many of the variant's nets end on fixed
sites and the forces are alike.

The stall is not particular to the release 1.0 netlists. On the release
1.1 netlists, variant B seed 4 with the whole shell bound stalled the same
way with two pairs:

```
Info: overlap: COMB=0.6%, FF=0.7%, RAM=16.7%, MUL=0.0%
Info: iter=3761 steplen=1.904563 a=1883.404297 penalty=[3399.16, 3399.16, 3399.16, 3399.16]
```

It was stopped after 3,761 iterations (13 minutes). Variant B seed 1 on the
same netlists placed and routed.

## Fix of the stall

`syn/image.py` now places each seed twice. The first placement is the
release 1.1 flow, with only the shell's blocks bound and the rest of the
shell free in its rectangles, stopped before routing. The sites it gives the
variant's block RAMs and multipliers are written to `variant_blocks.txt` in
the run folder. The second placement binds the whole shell and those
variant blocks before placement, so no block is left to the density model,
and routes. Cells of a packer cluster that holds a free cell (a released
cell or a constant driver) are still left to the placer and moved before
routing, as `runs/seed3_routing.md` describes. `ULC_LOCK_BIND=blocks`
keeps the release 1.1 flow.

```
image: first placement in 346 s gave the sites of 32 variant block RAMs and multipliers
lock: 50709 shell cells matched with /work/main/syn/lock, 180 block RAMs and multipliers and 50434 other cells bound, 2 cells that share a cluster with a free cell moved before routing
```

## Results on the release 1.1 netlists

| Run | Flow | nextpnr (s) | Router1 (s) | Last 1 % of arcs | Datapath (MHz) | Hold | Crossing and lock checks |
|---|---|---|---|---|---|---|---|
| A seed 4, release 1.1 re-placement | shell moved | 9,897 | 7,082 | about 62 % | 155.86 | 0 | passed |
| A seed 1 | shell bound, one placement | 482 | 297.91 | 5.1 % | 151.79 | 0 | passed |
| A seed 4 | shell bound, one placement | 650 | 445.78 | 4.3 % | 145.50 | 0 | passed |
| B seed 1 | shell bound, one placement | 339 | 223.57 | 12.3 % | 150.65 | 0 | passed |
| B seed 4 | shell bound, one placement | stopped in placement | | | | | |
| B seed 4 | shell bound, variant blocks from a first placement | 346 + 310 | 186.86 | 4.4 % | 157.65 | 0 | passed |

Every run that routed met every clock (control 103.61 to 106.71 MHz, tx
135.43 to 141.74 MHz, solver of variant A 132.61 and 143.35 MHz, link L and
R, rx0 and rx1 all above their targets). The release 1.1 row comes from
`runs/release_1.1.md`, on a machine at a load average of 20 to 38. The last
1 % of arcs is timed as the release summary does it, from the last router1
progress line above 1 % of the arcs queued.

## Cause of the tail on the bound shell

The release 1.2 re-placement (`runs/release_1.2.md`) placed every seed with
the shell bound and the variant's blocks from a first placement, with the
timer, both link receivers, control and the clock and reset unit released.
Variant A routed with at most 22.7 % of router1 on its last 1 % of arcs, but
variant B seeds 2, 3 and 4 spent 27.9 %, 61.8 % and 85.3 % there (seed 4:
1,618 s of router1, about 1,380 s of it on its last 34 arcs).

In all four variant B seeds, nextpnr's ground driver sat at X115/Y84 to
Y88 and its supply driver beside it, at the left edge of the link R
rectangle in the die's top right corner. In variant A they sat inside the
variant rectangle. The packer pairs each constant driver with a flip-flop
whose data input is that constant, and the floorplan holds the flip-flop in
its unit's rectangle. In variant B the pairs are two flip-flops of a link R
handshake synchronizer (seed 4 shown, variant A for comparison):

```
b u_link.side[1].spi.done_crossing.crossing.dst_hold_TRELLIS_FF_Q DI GND X115/Y86/SLICEA.FF0
b u_link.side[1].spi.done_crossing.crossing.src_alive_TRELLIS_FF_Q DI VCC X115/Y87/SLICEA.FF0
a u_variant.solver_unit.core.gain_reciprocal.gain_bytes_TRELLIS_FF_Q_12 DI GND X42/Y68/SLICEA.FF0
```

Variant B seed 4 was placed and routed again with the same inputs and
`--debug-router`, and its progress lines matched the first run's. Of the
arcs that router1 routed after its progress line at iteration 186,000 (257
arcs left), 1,084 were on the ground net, all from X115/Y86, and no other
net had more than 23. Their sinks are the reset and clock enable inputs of
the left front end's multipliers (X4 to X9, Y34), of the left FFT's (X13 to
X26, Y58) and of those at X4 and X5, Y10. This is the tail of
`runs/seed3_routing.md` again, with the driver at the far side of the die
instead of the shell moved under it.

## Fix of the tail

Before routing, `syn/lock_place.py` now moves each constant driver that lies
outside the variant rectangle to the free LUT site of that rectangle nearest
the median of its sinks. The flip-flop it was paired with then takes the
constant through routing, as the script already arranges for any flip-flop
whose driving LUT left its slice. Nothing else of the placement changes, so
the runs below compare routing alone.

```
lock: constant driver moved from $PACKER_GND X115/Y86/SLICEA.K0 to X78/Y33/SLICEA.K1
lock: constant driver moved from $PACKER_VCC X115/Y87/SLICEA.K0 to X78/Y57/SLICEA.K0
```

| Release 1.2 re-placement | Router1 before (s) | Last 1 % before | Router1 after (s) | Last 1 % after | Datapath (MHz) | Hold |
|---|---|---|---|---|---|---|
| B seed 3 | 588.09 | 61.8 % | 213.43 | 1.4 % | 137.29 | 0 |
| B seed 4 | 1,618.36 | 85.3 % | 189.13 | 1.3 % | 149.66 | 0 |

Seed 4 after the fix passed the routed crossing check and the lock check.

The release 1.0 run of variant B seed 4 on the bound shell in
`runs/seed3_routing.md` (459 s of 962 s of router1 on its last 251 arcs)
was not repeated. Its link R synchronizer is the same, so the same pairing
is the likely cause, but its driver's site was not read.

## Choice for release 1.2

Release 1.2 places every seed with the shell bound, the variant's blocks
from a first placement and the constant drivers moved into the variant
rectangle before routing. The bound shell removes the move that caused the
ground net's tail in releases 1.0 and 1.1, the first placement removes the
block RAM stall at a cost of eight to twelve minutes per seed, and the
constant drivers no longer route the ground net from a corner. The release
run gives its figures on all eight seeds (`runs/release_1.2.md`). In it,
variant A seed 3 still spent 75.3 % of router1 on its last 1 % of arcs, with
its ground driver inside the variant rectangle. A run with
`--debug-router` found that tail on ground arcs to the left multipliers as
well, so a single central driver does not remove it on every seed
(`runs/release_1.2.md`).

## Not run or not checked

- The two-placement flow ran on one seed of the release 1.1 netlists before
  the release 1.2 re-placement. Variant A seeds 1 and 4 and variant B seed 1
  ran with one placement.
- The move of the constant drivers was tried on variant B seeds 3 and 4 of
  the re-placement only. The release run is the first to use it on every
  seed. For seed 3 the crossing and lock checks were not run again after the
  fix.
- Which of the variant's block RAMs formed the stacked pairs was not read
  out. The density dump names no cells.
- The median of the sinks is a simple choice of site. No other site was
  tried.

## Legaliser stall in a full rectangle

In the release 1.4 run, variant B seeds 1 and 2 stayed in strict
legalisation of their first placement for 38 minutes (`runs/release_1.4.md`).
On the release 1.4 netlists (commit 1bde060) both seeds stalled again at the
same step, and again with `ULC_GROUND=off`, so the ground drivers per DSP
block do not cause it:

```
Info: overlap: COMB=9.7%, FF=9.5%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 39731 cells...
```

Both runs were stopped after 14 minutes in that step. nextpnr's ECP5
placement check lets every flip-flop of a PLC tile share one clock and one
set/reset signal, and each slice one clock enable. The static placer's
strict legaliser places clusters, such as a LUT with the flip-flop it
feeds, largest first and rips up no cell of another cluster, and its search
for a cluster's site has no limit. A pair whose flip-flop belongs to a rare
set/reset class therefore finds no tile once every tile of its rectangle
holds a flip-flop of another class, and the search never ends. The
packed release 1.4 netlist of variant B shows such classes in the denser
rectangles:

| Rectangle | Flip-flops | Sites | Classes of clock and set/reset | Smallest classes |
|---|---|---|---|---|
| frontend_l, release 1.4 | 2,090 | 3,240 | 9 | 32, 18, 18, 7, 2, 1, 1 (synchronous resets) |
| frontend_l, synthesized without synchronous resets | 2,110 | 3,240 | 2 | 143 (`rst_datapath`) |
| link_l | 1,704 | 2,880 | 24 | eight of 1 or 2 (asynchronous clears of crossings) |
| control | 4,912 | 9,152 | 30 | fourteen of 1 to 5 |

The counts come from `syn/flop_classes.py` on the netlist that
`nextpnr-ecp5 --pack-only --write` gives and a run's `regions.txt`; the
second row uses the front end's own rows of the new netlist. No cluster of
the netlist spans two rectangles, and its longest carry
chains fit every rectangle. Which cluster the legaliser searched for was
not read out, because nextpnr is stripped and logs nothing in that loop.

Three changes followed, each tried in a re-placement with the front ends,
the link receivers, the fronthaul and the port select released:

| Run | Change | Outcome |
|---|---|---|
| u (release 1.4 netlists, B seeds 1 and 2) | shell logic kept in the union of the shell rectangles in the first placement | block RAM overlap held at 16.7 % for 9,900 iterations, the stall of releases 1.0 and 1.1; stopped and dropped |
| t2 | front end synthesized without synchronous set and reset flip-flops | A seeds 1 to 4 and B seeds 1, 3 and 4 passed the first placement in 551 to 739 s; B seed 2 stayed in strict legalisation for over 11 minutes |
| t2 | second placement | the released units' block RAMs, left to the density model, held the RAM overlap at 15.4 % on six seeds, just above the 15 % at which the placer legalises blocks; stopped |

| t3 | second placement with the released units' blocks bound from the first placement | A seeds 1 and 4 and B seed 3 routed; A seeds 2 and 3 and B seeds 1 and 4 stayed in the second placement's strict legalisation for over ten minutes, where their first placements had legalised the same rectangles; stopped |
| t3, again | the released units' logic bound on its first-placement sites as well | A seeds 2 and 3 and B seeds 1 and 4 placed again, 22,460 of 22,470 released cells bound and 10 left to the placer beside ground drivers |

In the release run of commit e9fef58, with the new lock and no unit
released, the first placement gave up in the legaliser on variant B seeds 1
and 4 after 1,412 s and stayed there on variant A seed 4 until the 1,500 s
limit:

```
Info: Strict legalising 40168 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
image: failed after 1412 s
```

That run was stopped. nextpnr's HeAP placer, which takes control sets into
account, was started on the same three first placements and found a legal
placement at each of its first iterations, but at 25 to 130 s an iteration
on the loaded machine it was stopped after about eight minutes and not
followed further.

The flow now keeps the front end's flip-flops in two classes and binds the
blocks of released units from the first placement with the variant's. A
first placement whose log has ended on the strict legaliser for
`ULC_LEGALISE_LIMIT` seconds (600 by default), or that gives up there, is
run again with the seed plus 100, up to five seeds, and one that passes
`ULC_FIRST_LIMIT` seconds (3,600) anywhere else fails. A re-placement keeps
the released units' logic on the sites of its first placement. The seed of
the second placement, which places and routes the image, never changes.
