# Release 1.4 run

Release 1.4 measures the received power and the overload of every path in
its front end and lets the board controller read them over QSPI as one
snapshot (Specification, Path power and overload; Interface, Path power
and overload). VERSION reads 0x00000104. It was closed on the release 1.3
shell with both front ends, control and the clock and reset unit placed
again, and every image now gives each DSP block its own ground and supply
drivers (Floorplan, Ground drivers).

## Changed units

Each front end squares both parts of every useful sample in two pipelined
LUT squarers, sums each path's symbol in a loop of four registers, and runs
the filter, the overload counts and the snapshot of its four paths in
distributed RAM after the symbol's last sample. Control holds the requests,
the snapshot number and a read bank of its own. Figures from the floorplan
report of variant A seed 1 of the re-placement:

| Rectangle | LUTs | Flip-flops | Distributed RAM | EBR | Multipliers |
|---|---|---|---|---|---|
| frontend_l, release 1.3 | 349 of 3,240 (10.8 %) | 907 (28.0 %) | 0 of 405 | 4 of 8 | 6 of 8 |
| frontend_l, release 1.4 | 2,178 of 3,240 (67.2 %) | 2,090 (64.5 %) | 43 of 405 (10.6 %) | 4 of 8 (50.0 %) | 6 of 8 (75.0 %) |
| frontend_r, release 1.3 | 349 of 4,160 (8.4 %) | 907 (21.8 %) | 0 of 520 | 4 of 6 | 6 of 9 |
| frontend_r, release 1.4 | 2,178 of 4,160 (52.4 %) | 2,090 (50.2 %) | 43 of 520 (8.3 %) | 4 of 6 (66.7 %) | 6 of 9 (66.7 %) |
| control, release 1.4 | 5,708 of 9,152 (62.4 %) | 4,912 (53.7 %) | 72 of 1,144 (6.3 %) | 7 of 22 (31.8 %) | 0 |

The floorplan script stops a run in which a front end or control fills more
than 85 % of a site kind, so every kind keeps its 15 % spare. The squarers
take no multiplier and no EBR.

Timed alone, the front end reaches 196.2 and 192.7 MHz against 164 MHz and
control 107.4 and 108.6 MHz against 82 MHz (`runs/ooc_units.md`).

## Placement trials

The meter took five placements of both front ends, control and the clock
and reset unit to find a form that the static placer places on every seed.
Each ran seeds 1 to 4 of both images side by side with
`python3 syn/image.py pnr --variant {a,b} --seed N --label _tN --release
frontend,control,clocks`.

| Trial | Meter | Outcome |
|---|---|---|
| t1 | all in the front ends, state and snapshot in distributed RAM | six seeds met with datapath 126.1 to 141.4 MHz; A seed 1 ran 15,760 iterations of its second placement with the RAM overlap held at 26.7 %, A seed 3 stayed in strict legalisation of its first, both stopped |
| t2 | all in the front ends, in flip-flops (front end at 80 % of its flip-flops) | A seed 2 and B seeds 2 and 4 failed strict legalisation of their first placement |
| t3 | filters and snapshots of both sides in control, in flip-flops (control at 83.8 % of its LUTs) | all 16 runs in strict legalisation of their first placement for over 35 minutes, stopped |
| t4 | as t3 in distributed RAM (control at 83.2 % of its LUTs) | every variant B run in strict legalisation for over 17 minutes, stopped |
| t5 | each side's filter and snapshot in its front end, in distributed RAM | all 16 runs met every clock with hold and passed the crossing and lock checks |

```
t2: ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
t1: Info: overlap: COMB=4.3%, FF=3.3%, RAM=26.7%, MUL=0.0%
```

t1 also showed the datapath at 126.1 MHz on variant B seed 4, where the right
front end's beat count took `symbol_start` from the timer over a 5.4 ns
wire and two LUTs. The front end now registers the timer's signals and its
samples first. t5's RTL is that of the release.

## Ground drivers

The trace of release 1.3's variant A seed 1 tail (`runs/release_1.3_tail.md`)
found router1 spending its last 1 % of arcs on nextpnr's ground net to the
left front end's and the FFTs' multipliers. t5 ran every seed twice, with
nextpnr's two constant drivers and with one ground and supply driver per
DSP block (`ULC_GROUND=groups`, `runs/ground_drivers.md`), on the same
netlists and side by side on the shared machine.

| Run | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|
| router1 (s), one driver | 869.5 | 463.9 | 789.2 | 888.8 | 391.1 | 571.5 | 268.3 | 319.2 |
| last 1 % of arcs, one driver | 4.4 % | 11.2 % | 0.9 % | 2.1 % | 2.2 % | 1.2 % | 1.3 % | 1.1 % |
| router1 (s), per DSP block | 605.0 | 460.1 | 400.6 | 370.1 | 369.7 | 371.7 | 367.6 | 345.9 |
| last 1 % of arcs, per DSP block | 0.7 % | 0.7 % | 1.3 % | 1.7 % | 0.7 % | 0.6 % | 3.3 % | 0.6 % |
| datapath (MHz), one driver | 152.14 | 139.96 | 154.11 | 142.37 | 151.31 | 160.62 | 152.28 | 152.02 |
| datapath (MHz), per DSP block | 153.78 | 150.78 | 147.38 | 147.28 | 149.61 | 152.84 | 156.96 | 152.23 |
| nextpnr (s), one driver | 2,250 | 1,913 | 2,305 | 2,249 | 1,405 | 1,704 | 1,438 | 1,495 |
| nextpnr (s), per DSP block | 1,993 | 1,789 | 1,829 | 1,726 | 1,431 | 1,466 | 1,425 | 1,396 |

Every run of both columns met every clock with no hold violation and passed
the crossing and lock checks. Router1's time fell on six of the eight seeds
and its largest tail from 11.2 % to 3.3 %, so the drivers per DSP block are
now the default. Variant A's solver clock moved between 121.5 and 153.8 MHz
in both columns against its 92.16 MHz target.

## Lock

The lock of both front ends, control and the clock and reset unit was
written again from variant A seed 1 with the drivers per DSP block:

```
python3 syn/lock_write.py build/syn/a/seed1_t5g --units frontend,control,clocks
lock_write: clocks           40 cells written again
lock_write: control       10663 cells written again
lock_write: frontend       8642 cells written again
```

Against release 1.3 (commit 5a89375), the diff of `constraints/` and
`syn/lock/` names only the released units:

```
 syn/lock/clocks.sites   |    72 +-
 syn/lock/control.sites  | 20724 ++++++++++++++++++++++++----------------------
 syn/lock/frontend.sites | 11166 +++++++++++++++++++------
 3 files changed, 19301 insertions(+), 12661 deletions(-)
```

## Release run

`make release RELEASE_JOBS=14` ran once in a clean clone of commit 856c117,
the release commit, for 39.9 min. 189 of its 198 stages passed. Variant B
seeds 1 and 2 did not place: both stayed in strict legalisation of their
first placement for 38 minutes, with the same message as the stalls of the
trials, and were stopped.

```
Info: Strict legalising 39733 cells...
release: pnr-b-seed1 failed in 38.5 min, exit status 1, router1 not started
release: 189 of 198 stages passed and 0 seeds beside the committed one did not close, in 39.9 min
```

So variant B's committed seed, its flash file, its identity check, its
interface timing and the lock check (which needs seed 1 of both images)
were not made in this run. The same seeds placed in t5 with the same RTL,
the same flow and the drivers per DSP block, but against the lock of
release 1.3 for the other units and with the released units free. The
first placement is the step that stalls, and it starts from the ground
drivers' sites, which the new lock moves. The cause was not traced further.
Every other stage passed:

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 148.10 | 131.04 | 143.70 | 152.42 | 153.94 | 157.13 |
| control | 61.44 | 98.92 | 102.02 | 102.20 | 101.67 | 103.54 | 102.70 |
| solver | 92.16 | 138.83 | 148.17 | 143.45 | 152.16 | - | - |
| tx | 125.00 | 139.35 | 141.90 | 139.47 | 142.05 | 138.83 | 143.10 |
| rx0 | 125.00 | 155.40 | 155.01 | 157.63 | 155.01 | 154.13 | 155.01 |
| rx1 | 125.00 | 162.81 | 159.62 | 162.81 | 164.07 | 162.81 | 159.44 |
| link L | 122.88 | 166.00 | 160.88 | 168.27 | 163.11 | 160.95 | 158.48 |
| link R | 122.88 | 148.04 | 142.94 | 144.43 | 140.65 | 142.17 | 141.76 |
| nextpnr (s) | | 1,323 | 1,174 | 1,184 | 1,372 | 829 | 783 |
| router1 (s) | | 504.3 | 362.4 | 417.6 | 546.2 | 194.2 | 207.8 |
| last 1 % of arcs | | 1.0 % | 1.0 % | 1.4 % | 0.5 % | 0.9 % | 1.1 % |

No seed had a hold violation, and every routed seed passed the crossing
check and matched the lock; seeds 3 and 4 of both images also matched each
other. Variant A passes 95 of 97 top-level cases and variant B 58 of 58.
The two misses are the listed `sync_marker_limit_late_a` and
`sync_marker_limit_early_a`. The nine meter cases pass. Worst latency is
393.96 µs (A, `late_weights`) and 222.89 µs (B, `b_reorder_overrun`),
worst load 55.92 % (A) and 63.84 % (B), failover 787.79 µs, and line
coverage 97.7 % (4,590 of 4,697 lines). The netlist smoke tests, the
four-state runs (231 and 219 registers), the model tests, every unit
testbench and the CI subset of planted faults passed.

## Shipped files

| File | BUILD and USERCODE | SHA-256 |
|---|---|---|
| variant A working bitstream (seed 1) | 0x856C1170 | 336f0edbe8f425556922eff1490b5663134bd127091ac1e90624168964fb41a8 |
| variant A golden bitstream (seed 1) | 0x856C1171 | 7c74e2476a9900160f9723dff92a7fad19399c7e7543f2609c89f56863894420 |
| variant A flash file | 0x856C1170 at 0, 0x856C1171 at 0x1E0000 | 983432c114523930872d5f268b38d6de73ce1d4661a06bd616810be89a71d9fe |
| variant B working bitstream | not made | |
| variant B golden bitstream | not made | |
| variant B flash file | not made | |

Variant A's compressed image takes 1,340,259 bytes of its 1,966,080-byte
slot.

## Placement

`runs/release_1.4_a.png` shows variant A seed 1 of the release run with the
floorplan rectangles, drawn by `syn/placement_picture.py`.

## Not checked

No image was loaded on a board. Variant B has no release image of its
committed seed.
