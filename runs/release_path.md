# Release path on the unchanged RTL

Release 1.1 places the front end, control, the radio timer and the clock and
reset unit again inside their rectangles, with every other shell cell on its
locked site. This run shows that path on the release 1.0 RTL before any
change is placed. The scripts are those of commit f6ad25f and the netlists
are synthesized from the release 1.0 RTL.

```
python3 syn/image.py pnr --variant {a,b} --seed {1..4} --label _rel --release frontend,control,timer,clocks
python3 syn/timing_summary.py build/syn/{a,b}/seed{1,2,3,4}_rel
python3 syn/check_lock.py routed build/syn/a/seedN_rel --other build/syn/b/seedN_rel
```

The eight runs ran side by side on the 15-core machine.

## How a released unit is placed

`syn/image.py --release` records the released units in the run folder, and
the floorplan script writes the region of every cell, the pairing rule
included. Before placement, the placement script binds the five locked
cells that lie inside the released rectangles (the QSPI and MDIO tristate
inverters in control's rectangle) and constrains every released cell to the
rectangle of its assigned region. The other 37,868 shell cells are handled
as in release 1.0.

```
lock: 5 locked cells inside the released rectangles frontend_l, frontend_r, timer, control bound before placement
lock: 37868 shell cells matched with syn/lock, 122 block RAMs and multipliers bound, the rest moved to their sites before routing
```

The routed lock check takes the released units from the run folder and
judges each released cell by its assigned region:

```
check_lock: unit control released, 9952 cells, 9768 away from their lock sites
check_lock: unit control has cells in other units' rectangles by the pairing rule: 2 in fronthaul, 1 in link_l, 1 in link_r
check_lock: unit timer has cells in other units' rectangles by the pairing rule: 1 in control
check_lock: PASS, the shell of a/seed1_rel and b/seed1_rel matches the lock
```

## Results

Every clock met with hold on all eight runs, and the crossing check and the
lock check (each image against the lock, and the two images against each
other) passed on every seed.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 144.28 | 154.37 | 148.08 | 155.71 | 155.57 | 151.06 | 147.80 | 158.83 |
| solver | 92.16 | 124.04 | 131.72 | 116.90 | 130.99 | 1,406.47 | 1,282.05 | 687.76 | 1,406.47 |
| control | 61.44 | 101.03 | 94.78 | 101.39 | 96.19 | 103.34 | 95.03 | 98.78 | 97.13 |
| tx | 125.00 | 140.27 | 133.99 | 132.54 | 135.85 | 134.95 | 140.45 | 138.01 | 135.50 |
| link L | 122.88 | 158.13 | 158.35 | 158.48 | 157.48 | 156.25 | 159.18 | 158.78 | 158.48 |
| link R | 122.88 | 146.61 | 143.51 | 146.03 | 145.90 | 146.63 | 143.51 | 143.14 | 149.37 |
| rx0 | 125.00 | 144.74 | 157.43 | 169.23 | 152.18 | 166.83 | 169.43 | 160.85 | 166.53 |
| rx1 | 125.00 | 175.90 | 166.09 | 163.75 | 174.34 | 167.31 | 158.83 | 166.31 | 173.46 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Variant B's solver clock drives only a few registers, which report 687 to
1,406 MHz.

| Run | nextpnr (s) | router1 (s) |
|---|---|---|
| A seed 1 | 876 | 438.15 |
| A seed 2 | 693 | 322.56 |
| A seed 3 | 657 | 297.93 |
| A seed 4 | 743 | 355.38 |
| B seed 1 | 496 | 169.57 |
| B seed 2 | 544 | 182.32 |
| B seed 3 | 1,074 | 773.39 |
| B seed 4 | 507 | 164.74 |

Variant A's seed 3 routed here in 298 s of router1, against 1,640 s for the
same seed with the whole shell locked (the seed 3 record). The released
units are placed by the placer inside their rectangles rather than moved
after placement, which is one difference between the two runs. This is an
observation from one seed and not a finding of the cause.

Spare sites of the released rectangles on variant A seed 1 (used of free
sites, from the routed lock check; B gives the same shell figures):

| Region | LUT | Flip-flop | Distributed RAM | EBR | Multiplier |
|---|---|---|---|---|---|
| frontend_l | 349/3240 | 907/3240 | 0/405 | 4/8 | 6/8 |
| frontend_r | 349/4160 | 907/4160 | 0/520 | 4/6 | 6/9 |
| timer | 194/2640 | 123/2640 | 0/330 | 0/7 | none |
| control | 5356/9152 | 4554/9152 | 72/1144 | 6/22 | none |

`runs/release_path_a.png` is the placement of variant A seed 1 on the
rectangles.

## Planted fault

Row 30 of the planted-fault table narrows control's rectangle by one column
(left edge 45 to 46) and runs the routed lock check on `a/seed1_rel`. It was
caught: 212 released control cells lie outside the narrowed rectangle.

## Not run

The extended CP change has not been placed, the lock has not been rewritten
for the released units, and no release run has used this path.
