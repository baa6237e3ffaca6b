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

The release run of this record is made from a clean clone of the release commit.
