# Release 1.3 run

Release 1.3 writes a build word into every routed image, packs a working
and a golden bitstream of each with boot address 0, assembles a flash file
of each variant with the golden image at 0x1E0000 and the jump command in
the last page (Hand-off, Flash layout), answers a counter read of a domain
that owes a late copy with 0, and reads VERSION 0x00000103. It was closed
on the release 1.2 shell with control and the clock and reset unit placed
again inside control's rectangle.

## Changed units

The figures are from the `stat` of the unit netlists of commit dc25aad
(release 1.2) and of the re-placement's netlists (commit 924a0d4, the same
control RTL as the release commit). The clock and reset unit is placed
again only because it shares control's rectangle, and its netlist is
unchanged (same SHA-256). The radio timer's netlist has the same cells,
parameters and connections as in release 1.2. Only its source attributes
moved with the added slot length check, so the timer kept its sites.

| Unit | LUT4 1.2 | LUT4 1.3 | Carry cells 1.2 | Carry cells 1.3 | Flip-flops 1.2 | Flip-flops 1.3 | EBR 1.2 | EBR 1.3 |
|---|---|---|---|---|---|---|---|---|
| Control | 3,828 | 3,906 | 407 | 414 | 4,559 | 4,588 | 6 | 7 |
| Clock and reset unit | unchanged | | | | | | | |

The seventh block RAM is the build word ROM. The rest of the growth is
the owed-copy mark and the held copy request of each counter bank.

## Re-placement of control

The first start, on the netlists of commit e6c91f4, stopped before
placement on every seed of both images:

```
lock: ERROR u_timer.settings_up_TRELLIS_FF_DI is locked inside released rectangle on X47/Y78/SLICEA.FF0 and is packed with u_control.settings_up_LUT4_Z, which the placer moves; release the unit of u_timer.settings_up_TRELLIS_FF_DI too
```

The radio timer's settings flip-flop sits in control's rectangle, and the
packer pairs it with the control LUT that drives it. In releases 1.1 and
1.2 the timer was released with control, so the pair moved together. The
timer stays locked in this release, so the placement script now binds such
a LUT on the LUT site of the same slice half, where the lock had it, together
with the flip-flop (commit 5c18334):

```
lock: u_control.settings_up_LUT4_Z of released unit control bound on X47/Y78/SLICEA.K0 with the locked u_timer.settings_up_TRELLIS_FF_DI that it drives
lock: 7 locked cells inside the released rectangles control bound before placement
```

Control and the clock and reset unit were then placed three times:

```
python3 syn/image.py pack --variant {a,b} --release control,clocks
python3 syn/image.py pnr --variant {a,b} --seed {1..4} --label _rN --release control,clocks
python3 syn/check_lock.py routed build/syn/a/seedN_rN --other build/syn/b/seedN_rN
```

1. On the RTL of commit e6c91f4, every seed of both images met every clock
   with hold and passed the crossing and lock checks, and the lock was
   written from variant A seed 1 (commit 81777d7).
2. A reading of the counter bank then found that the request crossing
   drops a copy request that comes while its last handshake is still
   closing. Such a read times out, and with the mark the bank would then
   owe a copy that was never asked for, so every read of it would return 0
   until a reset. The bank now holds the request until the crossing takes
   it (commit cf0b4ed). The reading took the window to follow every late
   copy. The unit case written for it showed that with these synchronizer
   depths the crossing is ready again within two control cycles of a copy's
   arrival, before any read can follow, so the window opens only when RXC
   stops while a handshake is closing, which the case then ran. The
   second placement was stopped after six seeds had met, because of the
   next finding.
3. The control unit case written for that window found that a held
   request went out with the index that control held when the crossing
   took it. A read of COUNTER[16] in between left index 5, which the
   three-counter receive store never answers, so rx0 owed its copy until a
   reset. The bank now keeps the held request's own index (commit 924a0d4).

The third placement, on the netlists of commit 924a0d4, met every clock
with no hold violation on every seed of both images, and passed the
crossing check, the lock check and the lock check of the two images
against each other. The eight runs ran side by side with simulations.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 151.84 | 141.42 | 152.86 | 152.93 | 151.77 | 151.40 | 155.38 | 152.91 |
| control | 61.44 | 100.57 | 104.42 | 101.21 | 98.06 | 105.65 | 97.66 | 103.18 | 103.58 |
| solver | 92.16 | 131.29 | 136.89 | 152.79 | 149.57 | 1,412.43 | 1,406.47 | 1,412.43 | 1,418.44 |
| tx | 125.00 | 143.58 | 141.06 | 140.86 | 143.60 | 143.68 | 140.94 | 142.59 | 136.84 |
| rx0 | 125.00 | 145.14 | 163.53 | 158.96 | 173.34 | 149.93 | 149.81 | 141.08 | 159.26 |
| rx1 | 125.00 | 160.00 | 172.74 | 183.28 | 154.01 | 168.29 | 167.45 | 163.99 | 163.75 |
| link L | 122.88 | 169.66 | 159.85 | 158.65 | 155.64 | 163.48 | 161.58 | 166.89 | 165.32 |
| link R | 122.88 | 144.74 | 145.35 | 145.60 | 144.15 | 148.28 | 146.43 | 148.30 | 144.40 |
| first placement (s) | | 613 | 549 | 590 | 602 | 465 | 406 | 435 | 397 |
| second placement and routing (s) | | 1,271 | 1,160 | 1,311 | 1,329 | 979 | 863 | 892 | 793 |
| router1 (s) | | 386.75 | 350.39 | 445.66 | 466.18 | 324.07 | 235.71 | 266.81 | 183.16 |
| last 1 % of arcs | | 2.2 % | 4.9 % | 1.2 % | 23.0 % | 40.8 % | 8.5 % | 3.1 % | 3.5 % |

Control's rectangle holds 5,485 of 9,152 LUT sites, 4,605 flip-flops and 7 of 22 block RAMs
(the lock check's fill table on variant A seed 1).

Timed alone, control on the release RTL reaches 115.5 and 109.5 MHz on
seeds 1 and 2 against its 82 MHz goal (`python3 syn/ooc_all.py --units
control`, commit 924a0d4, `runs/ooc_units.md`).

## Lock

The lock of control and the clock and reset unit was written again from
variant A seed 1 of the third placement:

```
python3 syn/lock_write.py build/syn/a/seed1_r3 --units control,clocks
lock_write: clocks           40 cells written again
lock_write: control       10133 cells written again
```

Against release 1.2 (commit dc25aad), the diff of `constraints/` and
`syn/lock/` names only the two released units:

```
 syn/lock/clocks.sites  |    70 +-
 syn/lock/control.sites | 20072 ++++++++++++++++++++++++-----------------------
 2 files changed, 10132 insertions(+), 10010 deletions(-)
```

The packed lock check of both images passes on the new lock with no unit
released.

## Release run

`make release RELEASE_JOBS=14` ran in a clean clone of commit 5a89375, the
release commit, on this 15-core, 48 GiB machine. All 184 stages passed in
30.5 min in one pass, so every bitstream carries that commit's build word:
BUILD and USERCODE 0x5A893750 in the working images and 0x5A893751 in the
golden images. Later commits change records and documents only.

Every seed of both images met every clock with no hold violation and
passed the crossing check, and the lock check of both images passed.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 141.08 | 149.16 | 153.19 | 150.92 | 145.24 | 154.99 | 152.25 | 151.33 |
| control | 61.44 | 97.62 | 100.58 | 100.55 | 100.64 | 100.26 | 100.55 | 100.56 | 100.53 |
| solver | 92.16 | 143.45 | 141.68 | 145.20 | 145.90 | 1,412.43 | 1,412.43 | 1,412.43 | 1,412.43 |
| tx | 125.00 | 141.54 | 143.18 | 143.49 | 142.03 | 142.11 | 143.27 | 142.11 | 138.39 |
| rx0 | 125.00 | 151.42 | 145.45 | 151.68 | 151.68 | 145.45 | 146.37 | 153.80 | 144.70 |
| rx1 | 125.00 | 160.00 | 160.00 | 158.83 | 159.54 | 159.85 | 163.83 | 164.45 | 163.83 |
| link L | 122.88 | 161.58 | 166.00 | 158.60 | 163.27 | 163.88 | 162.81 | 163.11 | 166.86 |
| link R | 122.88 | 144.74 | 147.49 | 145.99 | 145.62 | 145.65 | 144.76 | 145.62 | 143.74 |
| nextpnr (s) | | 1,153 | 1,180 | 1,095 | 1,087 | 693 | 651 | 642 | 625 |
| router1 (s) | | 504.19 | 478.99 | 415.34 | 311.10 | 182.88 | 179.76 | 195.67 | 197.85 |
| last 1 % of arcs | | 37.2 % | 1.4 % | 3.0 % | 2.1 % | 1.4 % | 4.2 % | 5.9 % | 2.4 % |

Variant A seed 1 spent 37.2 % of router1 on its last 1 % of arcs, the
largest share of this run. Its tail was traced afterwards to ground arcs
to the left front end's multipliers (Router1 tail of release 1.3, variant
A seed 1).

### Stage times

| Stage | Minutes |
|---|---|
| Synthesis, packing with the packed lock check | 0.5 to 0.7, 0.3 to 0.5 |
| Place and route with the build word patch, variant A seeds 1 to 4 | 19.7, 20.1, 18.7, 18.6 |
| Place and route with the build word patch, variant B seeds 1 to 4 | 12.0, 11.3, 11.2, 10.9 |
| Timing summary, I/O timing, flash file, build word read-back, lock check | 0.0, 0.5 to 0.6, 0.2, 1.0, 0.5 |
| Pins, lint, model tests, unit tests, shell check | 0.0, 0.1, 0.8, 5.0, 0.2 |
| Planted faults, CI subset | 5.1 |
| 142 top-level cases with coverage | 0.3 to 3.3 each |
| Unit testbenches with coverage, coverage report | 0.2 to 1.8 each, 0.0 |
| Netlist smoke test, variant A and B | 27.5 and 16.0 |
| Four-state runs, variant A and B | 1.2 and 1.0 |

### Top level

All 142 top-level cases passed, 86 of variant A and 56 of variant B. Beside
release 1.2's 132 they hold `rx0_clock_stop_reads`,
`rx0_clock_stop_reads_b`, the four `sync_marker_*` cases and the four wide
wobble cases around phases −1 and 0. Line coverage is 97.7 % (4,247 of
4,349 lines). The worst latency is 393.96 µs in variant A (`late_weights`)
and 222.89 µs in variant B (`b_reorder_overrun`), the worst port load
63.84 % (`three_slots_b`), and failover with port 0 silent 787.78 µs.

## Flash files

`syn/flash.py` built the flash file of each variant from the working and
golden bitstreams of seed 1, and its check read every image back.

| Variant | Image | Address | Bytes | Slot (bytes) | Fill | BUILD |
|---|---|---|---|---|---|---|
| A | working | 0x000000 | 1,284,573 | 1,966,080 | 65.3 % | 0x5A893750 |
| A | golden | 0x1E0000 | 1,284,573 | 2,227,968 | 57.7 % | 0x5A893751 |
| B | working | 0x000000 | 1,103,953 | 1,966,080 | 56.1 % | 0x5A893750 |
| B | golden | 0x1E0000 | 1,103,953 | 2,227,968 | 49.5 % | 0x5A893751 |

```
flash: jump command at 0x3fff00 to 0x1e0000
flash: working image at 0x000000, 1,284,573 bytes of .../build/syn/a/seed1/image.bit, slot 1,966,080 bytes, IDCODE 0x41113043, USERCODE 0x5a893750, BUILD 0x5a893750, boot address 0x000000, SHA-256 252d6881…2157
flash: PASS, .../build/flash/a/flash.bin, 4,194,304 bytes, SHA-256 628e4dc7…47ec
identity: 10 images carry the build word of their commit
```

The identity stage of each variant read the build word and USERCODE of
both bitstreams of all four seeds and of both images in the flash file.
The release summary lists every SHA-256.

## Planted faults of the patch step

The patch step was run again on a copy of the release run's variant A
seed 1 configuration with each fault of the patch step planted:

```
ULC_PATCH_FAULT=skip python3 syn/image.py patch --run /tmp/pf_skip --commit 5a89375c…
image: FAIL, build word of /tmp/pf_skip/image.bit: BUILD 0x00000000, expected 0x5a893750
ULC_PATCH_FAULT=golden python3 syn/image.py patch --run /tmp/pf_golden --commit 5a89375c…
image: FAIL, build word of /tmp/pf_golden/golden.bit: BUILD 0x5a893750, expected 0x5a893751
python3 syn/check_identity.py --commit 5a89375c… /tmp/pf_skip/image.bit
identity: FAIL, /tmp/pf_skip/image.bit: BUILD 0x00000000, expected 0x5a893750
```

Both exited with status 1, and the release's identity check failed on the
unpatched bitstream. The same faults and the layout faults fail on the CI
image in `tests/flash/run.py` (`runs/flash_layout.md`).

## Placement

`runs/release_1.3_a.png` and `runs/release_1.3_b.png` show seed 1 of each
image with the floorplan rectangles, drawn by `syn/placement_picture.py`.

## Not checked

No bitstream or flash file was loaded on a board, so the jump command, the
boot address, the fallback to the golden image and the JTAG USERCODE
instruction are unconfirmed (Hand-off, Golden image fallback). Soft error
detection is not built. The control unit's figures alone come from commit
924a0d4, whose RTL the release commit carries unchanged.
