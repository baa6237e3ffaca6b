# Shell lock

Both images now place one shell. Every cell of the image top level except
the variant sits in a shell unit with its own synthesis and region
(`syn/check_shell.py` failed on the netlists before the change with 1,000
glue cells in each image), each link receiver has a rectangle next to its
pins, and `syn/lock/` holds the site of every shell cell. This record gives
the runs that decided the floorplan and the lock, the lock's source, and the
closure of both images on it.

## Trial runs of the final shell

The first runs of the new floorplan (seed 1 of each image) stayed in the
static placer's strict legaliser for over 17 minutes and were stopped. The
same netlist under HeAP stopped with

```
ERROR: Unable to find legal placement for cell 'u_link.side[1].link.clock_present_LUT4_Z' of type 'TRELLIS_COMB' after 10001 attempts
```

That LUT drives a control flip-flop straight, and the packer puts the two
into one slice, but the LUT was constrained to the link rectangle and the
flip-flop to control's, so the pair had no legal site. Five such pairs
exist, all between shell regions. The floorplan now moves each flip-flop
into its LUT's region and stops the run on a pair across the variant
boundary (review row 54). Packer-made cells (carry feed cells, tristate
inverters) follow their data nets to a region, never their clock or reset.

The next runs (seeds 1 and 3 of A, 1 of B) placed and routed, but the
crossing check failed on variant A and variant B missed its datapath clock:

```
crossings: FAIL crossing outside the crossing modules: u_link.side[0].spi.done_crossing.crossing.dst_rst_LUT4_Z (clk_control) -> u_link.side[0].spi.done_crossing.crossing.dst_rst_TRELLIS_FF_LSR.LSR (clk_datapath)
ERROR: Max frequency for clock 'clk_datapath': 121.73 MHz (FAIL at 122.88 MHz)
Info:    routing  6.41  6.81 Net rst_datapath (83,15) -> (6,80)
```

The link's SPI crossings took the raw soft reset from control flops through
a LUT onto datapath flops, and the reset synchronizers sat in the top band,
so the datapath reset crossed the device to the left link receiver. The
crossings now take the side's soft reset after its synchronizer, and the
clock and reset unit shares control's rectangle at the bottom centre.

## Unlocked runs of the final shell

The netlist of commit 30df8f2 (both images from the same shell unit
netlists, `syn/check_shell.py a b` passing) was placed and routed without a
lock on seeds 1 to 3 of A and 1 and 2 of B, side by side. Every run met
every clock with no hold violation and passed the routed crossing check.

| Clock | Target (MHz) | A seed 1 | A seed 2 | A seed 3 | B seed 1 | B seed 2 |
|---|---|---|---|---|---|---|
| datapath | 122.88 | 150.56 | 154.27 | 149.81 | 154.04 | 153.73 |
| solver | 92.16 | 134.35 | 130.51 | 132.47 | 1001.00 | 1412.43 |
| control | 61.44 | 105.27 | 104.76 | 101.61 | 105.34 | 99.28 |
| tx | 125.00 | 134.79 | 129.77 | 143.58 | 140.10 | 130.24 |
| rx0 | 125.00 | 175.44 | 159.21 | 165.54 | 169.69 | 160.18 |
| rx1 | 125.00 | 173.76 | 176.71 | 176.87 | 171.67 | 175.53 |
| link L | 122.88 | 167.64 | 169.98 | 159.13 | 175.90 | 170.94 |
| link R | 122.88 | 153.26 | 154.08 | 143.51 | 146.07 | 147.93 |
| nextpnr in all | | 1,615 s | 1,677 s | 1,515 s | 1,327 s | 1,125 s |

The worst paths of the shell clocks:

| Run | Clock | Path | Delay |
|---|---|---|---|
| A seed 1 | datapath | channel 0 skid buffer to the framer of port 1 | 6.64 ns, 4.61 ns routing |
| A seed 3 | datapath | estimator reference register to its scaling register (variant) | 6.68 ns, 4.88 ns routing |
| B seed 2 | datapath | link L clock-presence register to the monitor's divider reset enable | 6.51 ns, 5.03 ns routing |
| A seed 2 | tx | control's `tx_own_mac` setting to the tx MAC of port 0 | 7.71 ns, 6.23 ns routing |
| A seed 3 | tx | control's `tx_own_mac` setting to the tx MAC of port 0 | 6.96 ns, 5.67 ns routing |

The link receiver's state and the FFT block RAM outputs, the worst paths of
the previous results, no longer appear. The tx MAC address setting crosses
from the bottom band to the top band on the tx clock and sets the tx clock's
margin; it is quasi-static, so a register stage at the fronthaul would
remove it, which was not done.

Region fill of A seed 3, from the floorplan script (cells of the region
against the sites of its rectangle):

| Region | LUTs | Flip-flops | Distributed RAM | EBR | Multipliers |
|---|---|---|---|---|---|
| variant (A) | 13,105 / 22,512 | 10,997 / 22,512 | 248 / 2,814 | 35 / 58 | 45 / 58 |
| variant (B) | 3,428 / 22,512 | 4,531 / 22,512 | 38 / 2,814 | 24 / 58 | 8 / 58 |
| frontend_l | 349 / 3,240 | 907 / 3,240 | 0 / 405 | 4 / 8 | 6 / 8 |
| frontend_r | 349 / 4,160 | 907 / 4,160 | 0 / 520 | 4 / 6 | 6 / 9 |
| link_l | 1,303 / 2,880 | 1,609 / 2,880 | 0 / 360 | 1 / 8 | 0 / 4 |
| link_r | 1,296 / 2,640 | 1,609 / 2,640 | 0 / 330 | 1 / 6 | 0 / 0 |
| fft_l | 5,102 / 12,920 | 5,367 / 12,920 | 37 / 1,615 | 30 / 32 | 16 / 24 |
| fft_r | 5,102 / 12,240 | 5,367 / 12,240 | 37 / 1,530 | 30 / 32 | 16 / 24 |
| combiner | 1,218 / 4,368 | 2,707 / 4,368 | 0 / 546 | 4 / 12 | 8 / 12 |
| fronthaul | 4,273 / 6,888 | 2,499 / 6,888 | 100 / 861 | 16 / 17 | 0 / 17 |
| timer | 194 / 2,640 | 123 / 2,640 | 0 / 330 | 0 / 7 | 0 / 0 |
| control | 5,356 / 9,152 | 4,554 / 9,152 | 72 / 1,144 | 6 / 22 | 0 / 0 |

The shell fill is the same in both images. The front ends keep 25 % of
their multipliers and a third of their EBR free at the least, and control
41 % of its LUTs, as the extended cyclic prefix change needs (15 %).

## The lock

The lock was taken from A seed 3: every clock met, and its least margin on
a shell clock (link R at 16.8 %, tx at 14.9 %) was the best of the three A
seeds, where seed 2 kept 3.8 % on the tx clock. Variant A's rectangle is the
fuller one, so a shell placed around it leaves variant B the same room.

```
python3 syn/lock_write.py build/syn/a/seed3
lock_write: 50712 shell cells and 69 pins written to syn/lock
```

| Unit | Cells |
|---|---|
| clocks | 40 |
| timer | 318 |
| link | 5,823 |
| frontend | 2,532 |
| fft | 21,104 |
| combiner | 3,937 |
| port_select | 558 |
| fronthaul | 6,328 |
| control | 9,952 |
| pins (I/O buffers, global buffers, constant drivers) | 120 |

The I/O settings it holds (`syn/lock/pins.io`): LVDS with 100 ohm
termination on the 20 link pins, IDDRX2 with a DELAYF in the user-defined
mode on the 18 link lanes; LVCMOS25 elsewhere, IDDRX1 with a DELAYG of 39
taps on the 10 RGMII receive inputs, ODDRX1 with the fast slew rate on the
12 RGMII transmit outputs, the slow slew rate on the other outputs, an open
drain on IRQ_N, and the pulls of the LPF.

`syn/check_lock.py packed` found every shell cell of both packed images in
the lock and every entry naming a cell:

```
check_lock: 50712 shell cells, 125 of them on fixed sites, and 69 pins of b/pack compared
check_lock: PASS, the shell of a/pack and b/pack matches the lock
```

## Closure on the lock

nextpnr 0.11's placers do not keep cells that are bound before placement
when carry chains or distributed RAMs are among them: with the whole shell
bound, the static placer stalled with EBR overlap at 33.3 %, HeAP stopped
with out_of_range and the annealer moved 365 of 367 bound cells in a small
test design. `syn/lock_place.py` therefore binds the shell's block RAMs and
multipliers before placement, lets the placer place the rest of the shell
inside its rectangles, and moves every shell cell to its locked site before
routing.

The first release run on the lock (commit a153fb6) failed on every seed.
Variant B's seeds had no route for `u_link.side[1].link.core.reader.join_now`:
the packer had fed a different flip-flop of that LUT through the slice's
direct input in B than in A, so B's flip-flop on A's site could not reach its
LUT. Variant A's seeds 1 and 2 stopped before routing, because the constant
driver locked inside the variant rectangle sat on a variant carry chain's
site, and seeds 3 and 4 had no route for a variant flip-flop whose LUT had
been moved off that site. Before routing, every flip-flop now takes the direct input only where
it shares a slice position with its LUT, and the constant drivers are placed
freely in each image.

The second run (commit 533bdee) placed and routed every seed of both images
on the lock except variant A's seed 3, whose router1 run was still resolving
its last 120 overused arcs after 47 minutes and was stopped. Every other
seed met every clock with no hold violation, passed the routed crossing check
and matched the lock (`check_lock: PASS, the shell of b/seed2 matches the
lock`).

| Clock | Target (MHz) | A seed 1 | A seed 2 | A seed 4 | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 153.59 | 155.01 | 141.68 | 159.67 | 160.90 | 147.47 | 159.24 |
| solver | 92.16 | 126.50 | 138.97 | 131.46 | 1412.43 | 1412.43 | 1412.43 | 1412.43 |
| control | 61.44 | 101.77 | 103.01 | 104.21 | 103.65 | 100.10 | 102.74 | 102.46 |
| tx | 125.00 | 140.37 | 142.39 | 140.45 | 141.96 | 144.74 | 143.06 | 144.65 |
| rx0 | 125.00 | 157.41 | 160.62 | 164.47 | 159.95 | 161.16 | 160.62 | 164.47 |
| rx1 | 125.00 | 171.61 | 172.89 | 172.56 | 170.85 | 172.56 | 172.56 | 172.56 |
| link L | 122.88 | 155.93 | 159.13 | 159.18 | 163.16 | 156.94 | 158.48 | 158.48 |
| link R | 122.88 | 146.86 | 143.51 | 146.63 | 146.63 | 146.61 | 146.41 | 146.63 |
| nextpnr in all | | 1,691 s | 1,383 s | 1,507 s | 1,225 s | 935 s | 1,278 s | 1,056 s |

The third pass of the release run (commit a18c72c, `runs/release_1.0.md`)
placed and routed every seed again and reproduced every figure of this
table, and seed 3 of variant A stopped at the same router iteration with the
same 120 arcs left. Its lock check compared both images on seeds 1, 2 and 4
with the lock and with each other and passed.

Seed 3 of variant A does finish when it is left alone. A run of that seed
by itself from the release 1.0 netlists took 2,037 s of nextpnr, of which
router1 took 1,639.85 s, and about 1,100 s of that went to the last 1,164
iterations that cleared the last 120 arcs:

```
 295000 |    67861     221012 |  339   595 |       120|     120.66     540.37|
 296000 |    68406     221450 |  545   438 |         6|     946.45    1486.82|
 296164 |    68517     221503 |  111    53 |         0|     153.03    1639.85|
```

It met every clock with no hold violation (datapath 147.49 MHz, solver
126.06, control 103.86, tx 144.11, link L 159.13, link R 146.52, rx0
160.62, rx1 172.56) and passed the crossing check and the lock check. Where
those arcs lie was not found.

The shell clocks now hold the same margins in both images (tx 140.4 to
144.7 MHz, link R 143.5 to 146.9 MHz), because their paths are placed
identically. The worst datapath paths lie in the variant for A (symbol
buffer, estimator) and in the shell for B (channel 0 skid buffer to the
framer of port 1, 6.26 ns; control's counter store, 6.27 ns). The worst tx
paths are control's MAC address settings to the tx MACs, 6.9 to 7.1 ns of
8.0 ns.

The placement pictures of seed 1 of each image show the identical shell
around the two variants:

![Variant A on the locked shell](shell_lock_a.png)
![Variant B on the locked shell](shell_lock_b.png)

## Name stability

`python3 syn/check_lock_names.py` packed variant A three times from empty
unit caches on a copy of the shell after the glue moved into units: all ten
shell units kept identical lock names after a fresh synthesis, and after a
one-constant change to the timer the nine other units kept identical lock
names. The raw packed names changed in six of them (fft 496, fronthaul 152,
link 104, control 64, frontend 48, combiner 24), all of them nextpnr's
image-wide numbering of carry feed cells, which is why the lock names each
feed cell after its chain. With `--unit control` the script reported `unit
timer changed names` and failed, as it must.

## The lock check seen to fail

Planted-fault rows 27 to 29, drawn by `python3 tests/faults/draw.py --lock`,
were each caught by the packed-netlist check: a lock entry moved by one site
("sites locked twice: X8/Y28/SLICEA.FF0"), SLEWRATE changed from FAST to
SLOW on `rgmii1_txd[1]` ("I/O settings differ") and a deleted entry ("shell
cells of a/pack have no lock entry"). The routed check failed on a lock
entry moved by one site and on the earlier unlocked run of variant A (508
shell cells inside the variant rectangle, 5 variant cells outside it).

## Not checked

Releasing a shell unit into its region has been run only on its error
paths, not through a placement. No figure here was measured on a board.
