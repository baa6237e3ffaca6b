# Release 1.5 run

Release 1.5 mends seven faults of release 1.4 (Design review, rows 72 to
78). Each symbol's lost bits now cover all of its samples, the cyclic
prefix included, and a slot's covariance skip covers the slot from its
first sample, so a join off a slot's first sample marks the symbol it falls
in. PATH_GAIN takes effect at a slot start and SMOOTHING with a slot's
first covariance record. The link reader keeps the read time that a join
is judged on, the transceiver SPI holds its length and divider for a whole
transaction, the transmit MACs take the addresses and EtherType with each
frame's header, and the receive MACs judge a frame by the EtherType set
when it started. VERSION stays 0x00000104, because the register map and the
formats did not change. The release was closed on the release 1.4 shell
with the front ends, the link receivers, the fronthaul and the port select
placed again.

## Changed units

The front end gathers the link flags in three registers per side and
counts the timer's data origin from each slot start, holds the gains of the
next slot, and is synthesized without synchronous set and reset flip-flops
(`runs/placement_flow.md`). The fronthaul holds each frame's addresses and
EtherType, which adds 256 flip-flops over both ports. Figures from the
floorplan report of variant A seed 1:

| Rectangle | Release 1.4 LUTs | Release 1.5 LUTs | Release 1.4 flip-flops | Release 1.5 flip-flops |
|---|---|---|---|---|
| frontend_l (3,240 sites) | 2,178 (67.2 %) | 2,298 (70.9 %) | 2,090 (64.5 %) | 2,169 (66.9 %) |
| frontend_r (4,160 sites) | 2,178 (52.4 %) | 2,298 (55.2 %) | 2,090 (50.2 %) | 2,169 (52.1 %) |
| link_l (2,880 sites) | 1,489 (51.7 %) | 1,488 (51.7 %) | 1,704 (59.2 %) | 1,714 (59.5 %) |
| link_r (2,640 sites) | 1,468 (55.6 %) | 1,492 (56.5 %) | 1,704 (64.5 %) | 1,714 (64.9 %) |
| fronthaul (6,888 sites) | 4,273 (62.0 %) | 4,271 (62.0 %) | 2,499 (36.3 %) | 2,755 (40.0 %) |

Every kind stays within the floorplan script's 85 % limit. Timed alone, the
front end reaches 191.5 and 190.4 MHz against 164 MHz, and the link core
182.6 MHz on seed 1 and 163.6 MHz on seed 2, 0.4 MHz short
(`runs/ooc_units.md`).

## Placement trials

Each trial ran seeds 1 to 4 of both images side by side with
`python3 syn/image.py pnr --variant {a,b} --seed N --label _tN --release
UNITS`. The port select shares the fronthaul rectangle, so the lock
placement releases it with the fronthaul. The stalls of the legaliser that
t1 to t3 met, and the flow changes that followed, are recorded in
`runs/placement_flow.md` (Legaliser stall in a full rectangle).

| Trial | Released | Outcome |
|---|---|---|
| t1 | frontend, link, fronthaul, port_select | four first placements stayed in strict legalisation; stopped for the front end's synthesis without synchronous resets |
| t2 | the same | B seed 2 stayed in the first placement's legaliser, and six second placements held the released block RAMs' overlap at 15.4 %; stopped |
| t3 | the same | A seeds 1 and 4 and B seeds 1 and 3 met every clock with no hold violation and passed the crossing and lock checks; A seeds 2 and 3 and B seed 4 hit a nextpnr assertion with a released cell left free, and B seed 2 stayed in the legaliser with seeds 2 and 102; the lock of link, fronthaul and port select was written from A seed 1 |
| t4 | frontend, after the slot-start window fix | A seeds 1 to 4 and B seeds 3 and 4 met every clock with no hold violation and passed the crossing and lock checks; B seed 1 stayed in the first placement's legaliser with seeds 1 and 101, placed with seed 201 and met every clock (datapath 155.84 MHz) with both checks passing; B seed 2 stayed there with all five seeds (2 to 402) and was not placed |

t4 figures:

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 144.32 | 147.78 | 153.05 | 140.79 | 151.95 | 150.22 |
| control | 61.44 | 102.33 | 101.83 | 103.22 | 103.09 | 103.22 | 103.71 |
| solver | 92.16 | 148.65 | 147.49 | 139.49 | 131.15 | - | - |
| tx | 125.00 | 153.14 | 153.73 | 152.00 | 145.65 | 153.16 | 153.80 |
| nextpnr (s) | | 1,620 | 1,445 | 1,140 | 1,289 | 833 | 1,703 |
| router1 (s) | | 829.5 | 576.7 | 406.5 | 423.6 | 219.9 | 340.4 |

In t3 the four routed seeds reached datapath 145.75 (A 1), 148.04 (A 4),
154.27 (B 1) and 153.05 MHz (B 3), with the link, rx and tx clocks at 144.8
MHz or more.

## Lock

The lock of the link receivers, the fronthaul and the port select was
written from variant A seed 1 of t3, and that of the front end from variant
A seed 1 of t4:

```
python3 syn/lock_write.py build/syn/a/seed1_t3 --units frontend,link,fronthaul,port_select
lock_write: fronthaul      6582 cells written again
lock_write: link           6414 cells written again
lock_write: port_select     558 cells written again
python3 syn/lock_write.py build/syn/a/seed1_t4 --units frontend
lock_write: frontend       9040 cells written again
```

Against release 1.4 (commit 856c117), the diff of `constraints/` and
`syn/lock/` names only the released units:

```
 syn/lock/frontend.sites    | 17664 ++++++++++++++++++++++---------------------
 syn/lock/fronthaul.sites   | 12860 ++++++++++++++++---------------
 syn/lock/link.sites        | 12733 +++++++++++++++----------------
 syn/lock/port_select.sites |  1112 +--
 4 files changed, 22532 insertions(+), 21837 deletions(-)
```

The re-placement therefore closed seven of its eight seeds. Variant B seed
2 did not place with the front end released, while the same seed placed
at its first try in the release run below, with the whole shell locked.

## Release run

`make release RELEASE_JOBS=14` ran once in a clean clone of commit 1e9c681,
the release commit, for 52.8 min, on the machine shared with the last
re-placement runs and with `.ci/run` in another clean clone. All 205
stages passed. The first placement of variant B seeds 3 and 4 rested on
the legaliser with their own seeds and placed with seeds 103 and 104.

```
release: 205 of 205 stages passed and 0 seeds beside the committed one did not close, in 52.8 min
```

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 139.35 | 142.49 | 151.95 | 149.34 | 155.30 | 160.00 | 157.85 | 154.87 |
| control | 61.44 | 103.22 | 103.71 | 103.25 | 102.93 | 102.84 | 104.19 | 103.22 | 103.22 |
| solver | 92.16 | 141.72 | 133.01 | 133.19 | 163.24 | - | - | - | - |
| tx | 125.00 | 152.35 | 148.63 | 153.94 | 152.14 | 149.72 | 152.60 | 146.91 | 150.40 |
| rx0 | 125.00 | 153.75 | 154.63 | 155.84 | 151.63 | 151.63 | 154.63 | 158.08 | 154.94 |
| rx1 | 125.00 | 158.35 | 158.35 | 158.33 | 159.87 | 159.85 | 154.13 | 161.86 | 164.96 |
| link L | 122.88 | 160.41 | 162.71 | 160.10 | 161.89 | 157.41 | 160.41 | 160.41 | 158.98 |
| link R | 122.88 | 153.52 | 157.26 | 157.85 | 157.85 | 155.50 | 157.26 | 153.52 | 154.94 |
| nextpnr (s) | | 1,840 | 1,981 | 1,753 | 2,154 | 1,379 | 1,335 | 2,193 | 2,091 |
| router1 (s) | | 570.5 | 638.3 | 437.9 | 828.2 | 270.2 | 316.6 | 443.5 | 359.6 |
| last 1 % of arcs | | 0.6 % | 0.6 % | 0.8 % | 0.4 % | 0.8 % | 1.1 % | 1.0 % | 0.6 % |

No seed had a hold violation, every seed passed the crossing check and
matched the lock, and the lock check of seed 4 of both images passed.
Variant A passes 101 of 101 top-level cases and variant B 61 of 61, the
seven new cases and the two join-margin limit cases included. Worst latency
is 393.96 µs (A, `late_weights`) and 222.89 µs (B, `b_reorder_overrun`),
worst load 55.92 % (A, `cp_change_to_ext_a`) and 63.84 % (B,
`three_slots_b`), failover 787.79 µs (`failover_silent`), and line coverage
97.8 % (4,622 of 4,727 lines). The netlist smoke tests of both images, the
four-state runs (231 and 219 registers), the model tests, every unit
testbench and the CI subset of planted faults (6 caught) passed.

## Shipped files

| File | BUILD and USERCODE | SHA-256 |
|---|---|---|
| variant A working bitstream (seed 1) | 0x1E9C6810 | 8543d1f21382c5ad0c9bf01da74bb552dc37317e233e6aa99e7999662238b303 |
| variant A golden bitstream (seed 1) | 0x1E9C6811 | 73906fc27dcf165a7f5dd39a87ed8759429adc337c67312de19076cf64183451 |
| variant A flash file | 0x1E9C6810 at 0, 0x1E9C6811 at 0x1E0000 | 14a9f8be367f77a3e6720e40482fd9c8902e73edd3d0e07e135ad39b1e847a09 |
| variant B working bitstream (seed 1) | 0x1E9C6810 | b741e5d8a537550b8e4b5375d6709c79fda290c6461d636162beeca963513d3a |
| variant B golden bitstream (seed 1) | 0x1E9C6811 | 31e3912500802d0306117ad00c88192c8f89f1c66abffcb15709dc0100309a72 |
| variant B flash file | 0x1E9C6810 at 0, 0x1E9C6811 at 0x1E0000 | f4c9a4681f6e316df0539760cb8e01deb5a6e7923903ba3cb5eddb7576dff4fe |

Variant A's compressed image takes 1,344,238 bytes of its 1,966,080-byte
slot and variant B's 1,165,056.

## Placement

`runs/release_1.5_a.png` shows variant A seed 1 of the release run with the
floorplan rectangles, drawn by `syn/placement_picture.py`.

## Not checked

No image was loaded on a board. Variant B seed 2 of the re-placement did
not place. Later commits change records and documents only.
