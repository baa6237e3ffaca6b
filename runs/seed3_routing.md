# Seed 3 routing on the locked shell

On the release 1.0 netlists, variant A seed 3 took router1 1,639.85 s, and
its last 1,164 iterations cleared the last 120 arcs (`runs/shell_lock.md`).
This record shows where those arcs lie, shows that the move of the shell onto
its locked sites after placement causes them, and places the variant against
the bound shell instead. The netlists are synthesized from the release 1.0
RTL. The runs before the change use the scripts of commit 3d9d16e, the runs
after it those of commit 14b97f0.

Every run here ran beside other jobs on the shared machine (load average 20
to 30 on 15 cores), so router and nextpnr seconds are two to three times
those of the release record and compare only roughly. Router iteration
counts do not depend on load: nextpnr is deterministic for a given netlist,
seed and script, and the rerun of seed 3 on 3d9d16e printed the release
record's progress lines unchanged.

```
 294000 |    67522     220417 |  275   645 |       623|      26.91    1699.70|
 295000 |    67861     221012 |  339   595 |       120|     460.87    2160.57|
```

## Where the last arcs lie

A second run of seed 3 on 3d9d16e with `--debug-router` logged every arc
that router1 routed. It was stopped at iteration 295,698, because the debug
output slowed each iteration of the tail to several seconds, so 698 of the
last 1,164 iterations were seen. In them router1 routed 699 arcs, 616 of
them on nextpnr's ground net (`$PACKER_GND_NET`, 3,155 sinks, one driver at
X74/Y12) and 11 on its supply net. Every other net was routed once, after
a ground arc had ripped up one of its wires.

```
Routing arc 3055 on net $PACKER_GND_NET (3157 arcs total):
  source ... X74/Y12/F3_SLICE
  sink ..... X33/Y50/WRE1_SLICE
  total number of visited nodes: 22009
```

| Region of the sink | Ground arcs routed | Wires ripped up |
|---|---|---|
| fft_l | 303 | 251 |
| frontend_l | 206 | 82 |
| variant | 41 | 26 |
| link_l and the I/O ring | 54 | 2 |
| other regions | 12 | 4 |

The ground arcs end mostly on multiplier control pins: reset (354), clock
enable (43), clock (34) and input select (40), the rest on LUT and
flip-flop inputs and on distributed RAM write enables (14). The multipliers are those of the
left FFT in the DSP row at y 58 (X13 to X18) and of the left front end in
the row at y 34 (X4 to X9). Most ripped-up wires are vertical wires in
columns 9 to 17 between y 25 and y 58, inside the left FFT's rectangle.

## The move after placement is the cause

The cells at the ends of those arcs did not move. The multipliers are bound
before placement in both flows, and the lock move shifted the ground driver
by one slot inside its tile (SLICEA.K0 to SLICEB.K1 of X74/Y12). The rest
of the shell moved: 49,852 of 50,710 shell cells left the placer's site for
their locked one.

| Region | Shell fabric cells | Moved | Mean move (tiles) | Largest move |
|---|---|---|---|---|
| fft_l | 10,042 | 9,866 | 7.9 | 32 |
| frontend_l | 1,228 | 1,064 | 3.0 | 13 |
| control | 9,680 | 9,458 | 7.4 | 37 |
| fronthaul | 6,662 | 6,621 | 9.7 | 32 |
| link_l | 2,823 | 2,740 | 8.7 | 41 |

The move does not crowd one area. Between x 2 and 18 and y 25 and 58 the
shell held 1,278 LUTs and 2,086 flip-flops where the placer put them and
1,324 and 1,988 on the lock, and a bounding-box estimate of routing demand
over the whole die rose from 42.2 to 43.3 wires per tile. No placement
figure shows the overuse, only the router does.

A third run of seed 3 kept the placement of the second exactly (its site dump
before routing was identical) and left out the pre-route move, so the shell
was routed where the placer had put it. It routed with no tail, in 286,351
iterations, the last 316 arcs in 351 iterations and 12 s, and met every
clock with no hold violation (datapath 148.32 MHz). With the same variant
placement, the move alone makes the tail. Why router1 then keeps ripping
up the ground arcs to the left multipliers was not traced further. The
variant and the constant drivers are placed against a shell that the move
then replaces, and the ground net's tree is the largest net that spans both.

## Fix

`syn/lock_place.py` now binds every locked shell cell before placement, so
the placer places the variant and the constant drivers against the shell
that is routed. The static placer keeps a packer cluster (carry chain,
distributed RAM, or a LUT with the flip-flop on its direct input) fixed only
when every cell of it is bound. A cluster that holds a free cell is left to
the placer and moved before routing as before. On these netlists that is
one flip-flop in variant A and two in variant B, each fed by a constant
driver through the direct input.

```
lock: 50710 shell cells matched with syn/lock, 148 block RAMs and multipliers and 50436 other cells bound, 1 cells that share a cluster with a free cell moved before routing
check_lock: PASS, the shell of a/seed3_fix and b/seed3_fix matches the lock
```

Two other trials failed first. Holding each shell cell in a one-tile region
instead of binding it left the static placer in its strict legaliser for
over 17 minutes, and the run was stopped. Binding that cluster's flip-flop
too routed seed 3 in 270,176 iterations, but the placer moved the flip-flop
with its constant driver, and the routed lock check failed on it:

```
check_lock: FAIL 1 shell cells of a/seed3_all moved from the lock: u_port_select.u_channel1.spare_data_TRELLIS_FF_Q_9 on X79/Y21/SLICEC.FF0, X79/Y19/SLICEA.FF0 in the lock
```

## Results

Seed 3 of variant A before (release record, commit 3d9d16e scripts) and
after the change (commit 14b97f0), and the other seeds run after it. Every
run after the change that routed passed the routed crossing check and the
lock check.

| Run | Router1 iterations | Last arcs, iterations | Router1 (s) | nextpnr (s) | datapath | solver | control | tx | link L | link R | rx0 | rx1 | Hold |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 3, before (idle machine) | 296,164 | 120 in 1,164 | 1,639.85 | 2,037 | 147.49 | 126.06 | 103.86 | 144.11 | 159.13 | 146.52 | 160.62 | 172.56 | 0 |
| A seed 3, before, no move (loaded) | 286,351 | 316 in 351 | 2,099.24 | 3,250 | 148.32 | 125.41 | 104.76 | 140.37 | 174.16 | 138.73 | 175.93 | 155.50 | 0 |
| A seed 3, after (loaded) | 273,129 | 113 in 129 | 893.75 | 1,561 | 154.15 | 122.59 | 104.04 | 143.55 | 157.88 | 141.16 | 164.34 | 172.56 | 0 |
| A seed 1, after (loaded) | 287,950 | 668 in 950 | 3,029.45 | 4,166 | 144.91 | 133.64 | 102.28 | 143.27 | 158.70 | 146.63 | 160.80 | 172.56 | 0 |
| A seed 2, after (loaded) | 284,319 | 146 in 319 | 951.92 | 2,243 | 156.18 | 117.94 | 100.38 | 143.78 | 159.13 | 142.03 | 160.57 | 172.56 | 0 |
| A seed 4, after (loaded) | 267,450 | 274 in 450 | 730.58 | 1,662 | 153.47 | 134.32 | 101.96 | 141.98 | 159.13 | 145.90 | 156.42 | 172.06 | 0 |
| B seed 3, after (loaded) | 188,445 | 246 in 445 | 1,120.29 | 1,960 | 149.25 | 1,412.43 | 102.06 | 140.35 | 159.13 | 145.90 | 164.53 | 176.77 | 0 |
| B seed 2, after (loaded) | 188,670 | 546 in 670 | 597.48 | 1,066 | 147.67 | 1,412.43 | 101.56 | 141.10 | 158.48 | 146.35 | 160.62 | 172.56 | 0 |
| B seed 4, after (loaded) | 189,625 | 251 in 625 | 962.32 | 1,414 | 148.81 | 1,412.43 | 105.60 | 145.88 | 156.20 | 143.51 | 159.34 | 172.89 | 0 |
| B seed 1, after (loaded) | stopped in placement | | | | | | | | | | | | |

The targets are 122.88 MHz (datapath, link L, link R), 92.16 (solver),
61.44 (control) and 125.00 (tx, rx0, rx1).

The routed lock check compared each image with the lock and with the other
image on seeds 2, 3 and 4 and passed (`check_lock: PASS, the shell of
a/seed4_fix and b/seed4_fix matches the lock`).

Seed 1 of variant B did not place. The static placer legalises the block
RAMs and multipliers only once their overlap falls under 15 %, and with the
whole shell bound the block RAM overlap stayed at 33.3 % from its iteration
311 to iteration 2,908, where the run was stopped after 24 minutes. The
placer's loop ends only when the overlap falls, so the run would not have
ended by itself. It is the
stall that the first trials of a bound shell met before release 1.0, and
its cause was not found. The same seed placed with only the block RAMs and
multipliers bound in the release run.

```
Info: overlap: COMB=0.7%, FF=0.7%, RAM=33.3%, MUL=0.0%
Info: iter=2908 steplen=2.011870 a=1456.831177 penalty=[2545.80, 2545.80, 2545.80, 2545.80]
```

Variant B's seed 4 spent 459 s of router1 on its last 251 arcs in 625
iterations, which is a smaller tail of the same kind, not traced.

Seed 1 of variant A has a slow stretch of its own after the change. From
iteration 150,000 to 168,000 the count of arcs left stayed between 82,600
and 80,000 while router1 spent about 1,540 s, and the run took 3,029 s of
router1 against 731 to 952 s for seeds 2 and 4 on the same machine at the
same time. The release record gives seed 1 1,691 to 1,857 s of nextpnr
before the change and no router time, so whether the change slowed seed 1
or the machine's load did is not known, and where those arcs lie was not
looked at.

## Not run or not checked

- Variant B seed 1 has no placement with the change, so seed 1 is
  compared by the lock check in neither image.
- Seed 1 of variant A was not run before the change on the loaded machine,
  nor after it on an idle one, so its slow stretch has no comparison.

- The tail of the debug run beyond iteration 295,698 was not seen.
- The release path (`--release frontend,control,timer,clocks`) was not run
  with the new binding. Its released cells share clusters with locked cells
  in a few places, which the script now leaves to the placer, but no
  placement has shown it.
- The extended CP netlists, `make pnr-a`, `make pnr-b` and `make
  lock-check` were not run as targets. Their commands were run by hand, per
  seed, as given above.
- No run measured router time on an idle machine after the change.

## Outcome

The binding of the whole shell before placement was withdrawn before the
release 1.1 run, because it stops variant B's committed seed in placement.
`syn/lock_place.py` keeps the release 1.0 flow (block RAMs and multipliers
bound, the rest moved before routing), and release 1.1 was placed and routed
with it. The cause of the slow tail stands as found above, and a remedy for
the block RAM stall of a fully bound shell is still open.
