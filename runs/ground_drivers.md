# Ground drivers per DSP block

The router1 tails of releases 1.0 to 1.2 were traced to ground arcs from
nextpnr's single ground cell to the clock, enable, reset and sign inputs of
the multipliers (`runs/seed3_routing.md`, `runs/release_1.2.md`). With
`ULC_GROUND=groups` every DSP block gets its own ground and supply LUT,
bound on a free slice beside the block (Floorplan, Ground drivers). These
runs place variant A with and without it, on the netlists of the release 1.3
RTL (scripts of commits 41ff9ec and cd10560).

```
python3 syn/image.py synth --variant a
python3 syn/image.py pack --variant a
python3 syn/image.py pnr --variant a --seed 1 --label _base
ULC_GROUND=groups python3 syn/image.py pnr --variant a --seed {1..4} --label _groups
python3 syn/image.py pnr --variant a --seed 1 --label _rel_base --release frontend,control,clocks
ULC_GROUND=groups python3 syn/image.py pnr --variant a --seed 1 --label _rel_groups --release frontend,control,clocks
```

The runs ran three at a time beside other jobs on the 15-core machine (load
average 6 to 18), so router and nextpnr seconds compare only roughly. The
run without drivers gave exactly the clock figures of the release 1.3 run's
seed 1 and the same 37.2 % tail, so the release record serves as the run
without drivers for seeds 2 to 4, which were not run again.

## First attempt

The first version grouped the shell's multipliers only and left the
variant's on nextpnr's drivers. Seed 1 routed with a 1.2 % tail, but its
routed lock check failed:

```
check_lock: FAIL 9 multiplier inputs of a/seed1_groups stay on nextpnr's constant nets: u_fft_r.stage[2].pair.rotate.twiddle.multiply_ii.dsp.CE0, u_fft_r.stage[2].pair.rotate.twiddle.multiply_ii.dsp.CLK1, ...
```

The variant put a multiplier on X96/Y58, in the DSP block of three right FFT
multipliers, and once placement ends nextpnr puts every constant net of a
block's multipliers on the block's shared lines. The variant's multipliers
are now grouped by instance for the first placement and by the blocks that
it gave them for the second, so the runs below carry no multiplier input on
nextpnr's constant nets.

## Results

Seed 1 with every shell unit locked spent 37.2 % of router1 after its last
1 % of arcs without drivers and 1.0 % with them:

```
without  Info:     272000 |    52715     213169 |  102   796 |       368|      23.53     367.97|
         Info:     272845 |    52953     213750 |  238   581 |         0|     167.47     535.44|
with     Info:     267000 |    51523     209390 |   44   824 |       420|       1.42     388.65|
         Info:     267438 |    51538     209758 |   15   368 |         0|       1.18     389.83|
```

| Run | Router1 (s) | Last 1 % of arcs | nextpnr (s) | datapath | control | solver | tx | rx0 | rx1 | link L | link R | Hold |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Seed 1, without | 535.44 | 37.2 % | 1,139 | 141.08 | 97.62 | 143.45 | 141.54 | 151.42 | 160.00 | 161.58 | 144.74 | 0 |
| Seed 1, with | 389.83 | 1.0 % | 1,079 | 149.57 | 100.56 | 128.25 | 144.32 | 147.75 | 164.45 | 158.45 | 145.60 | 0 |
| Seed 1 released, without | 606.22 | 16.1 % | 1,393 | 148.13 | 95.16 | 144.13 | 140.23 | 153.63 | 159.34 | 161.13 | 147.47 | 0 |
| Seed 1 released, with | 369.69 | 1.4 % | 1,134 | 158.68 | 99.98 | 148.06 | 141.22 | 151.72 | 176.43 | 160.98 | 148.43 | 0 |
| Seed 2, release run | 478.99 | 1.4 % | 1,180 | 149.16 | 100.58 | 141.68 | 143.18 | 145.45 | 160.00 | 166.00 | 147.49 | 0 |
| Seed 2, with | 416.59 | 1.3 % | 1,146 | 144.93 | 100.60 | 147.36 | 140.37 | 148.30 | 164.45 | 166.00 | 145.62 | 0 |
| Seed 3, release run | 415.34 | 3.0 % | 1,095 | 153.19 | 100.55 | 145.20 | 143.49 | 151.68 | 158.83 | 158.60 | 145.99 | 0 |
| Seed 3, with | 416.68 | 1.0 % | 1,301 | 152.56 | 100.28 | 130.68 | 143.55 | 143.08 | 159.85 | 155.67 | 146.11 | 0 |
| Seed 4, release run | 311.10 | 2.1 % | 1,087 | 150.92 | 100.64 | 145.90 | 142.03 | 151.68 | 159.54 | 163.27 | 145.62 | 0 |
| Seed 4, with | 389.29 | 0.8 % | 1,283 | 149.14 | 100.58 | 153.16 | 140.21 | 148.15 | 159.97 | 167.53 | 140.53 | 0 |

Clock figures are in MHz against 122.88 (datapath, link L, link R), 61.44
(control), 92.16 (solver) and 125.00 (tx, rx0, rx1). "Released" places the
front ends, control and the clock and reset unit again, as the next release
will. Every run met every clock with no hold violation and passed the
constraint check, the routed crossing check and the routed lock check with
its ground check:

```
check_lock: 62 ground drivers of a/seed1_groups serve 690 multiplier inputs
check_lock: PASS, the shell of a/seed1_groups matches the lock
```

In the second placement the drivers take 1,291 multiplier inputs off
nextpnr's two nets in 31 or 32 groups, depending on the variant's blocks,
and the lock placement bound each block's pair 1.0 to 4.0 tiles from the
block's centre. The drivers removed the tail on both seeds that had
one, and on seeds 2 to 4, which had none, the share stayed under 1.5 %. The
solver clock lost 15 MHz on seeds 1 and 3 and gained on 2 and 4, and still
keeps 39 % over its target.

## Checks

`tests/ground/run.py` passes on the packed image and on the routed seed 1
runs with and without units released, and each planted fault failed: an
input put back on nextpnr's ground, an input on another block's driver, a
ground driver with INIT 0xFFFF, a LUT input on a driver, a driver naming the
wrong rectangle, the build claiming `ULC_GROUND=off`, a driver without a
rectangle (stopped by the floorplan before placement), and a routed driver
moved outside its rectangle or onto a lock site. `make shell-check` and the
CI subset of planted faults (6 caught) pass with the switch off.

## Not run or not checked

- Variant B was not placed with drivers, and no seed of variant A beyond
  seed 1 was placed again without them.
- The tail of the run without drivers was not traced with
  `--debug-router` on these netlists, so that it lies on ground arcs is
  taken from the earlier traces.
- A released multiplier is grouped by instance, so when it lands in a block
  with locked multipliers that block carries two ground nets. No run showed
  whether that costs routing.
- The release run does not yet run the ground check, and `ULC_GROUND`
  stays off by default.
