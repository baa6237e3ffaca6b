# Router1 tail of release 1.3, variant A seed 1

In the release 1.3 run, variant A seed 1 spent 37.2 % of its 504.19 s of
router1 after its last 1 % of arcs (Release 1.3 run, Release run). The
tail is again nextpnr's ground net. Its arcs run from one driver in the
middle of the variant rectangle to the reset, clock and clock enable inputs
of the left front end's multipliers, and most of the wires that they rip
up belong to other ground arcs.

## Run

The run repeats the release run's two nextpnr commands for this seed, as
`python3 syn/image.py pnr --variant a --seed 1` issues them, on a checkout
of the release commit 5a89375 and on a copy of the release run's netlist
(`image.json`, SHA-256 6798cf9f…ef45). Only the second run has
`--debug-router` added. Both ran pinned to two cores beside other jobs.

```
run=build/syn/a/seed1_debug json=build/syn/a/image.json
export ULC_FLOORPLAN=syn/floorplan.py ULC_ASSIGNMENT=$run/regions.txt
ULC_LOCK_BIND=blocks nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $json \
    --lpf constraints/ulc.lpf --seed 1 --placer static --router router1 \
    --pre-place syn/floorplan.py --pre-place syn/lock_place.py \
    --no-route --log $run/blocks/nextpnr.log --write $run/blocks/placed.json
ULC_LOCK_BIND=shell ULC_VARIANT_BLOCKS=$run/variant_blocks.txt nextpnr-ecp5 --85k \
    --package CABGA381 --speed 8 --json $json --lpf constraints/ulc.lpf --seed 1 \
    --placer static --report $run/report.json --log $run/nextpnr.log --router router1 \
    --detailed-timing-report --textcfg $run/image.config --write $run/routed.json \
    --pre-place syn/floorplan.py --pre-place syn/lock_place.py \
    --pre-route syn/lock_place.py --debug-router
python3 syn/router_tail.py $run/nextpnr.log
python3 syn/router_tail.py --first 272001 $run/nextpnr.log
```

`variant_blocks.txt` was written by `variant_blocks()` of `syn/image.py`.
The run reproduced the release run exactly. The first placement gave the
same 80 variant block sites. The checksums after packing, placement and
routing (0xd6d2c158, 0x38fd972a and 0x2e9ac8a1) match, all 273 router1
progress lines match in their iteration and arc counts, and the routed
configuration is byte for byte the release run's. Only the seconds differ.
The debug run's router1 took 524.30 s, 31.3 % of it in the tail. Its
seconds compare only roughly, since the debug output and the machine's load
both differ. The second run ended by itself after 741 s, so it was not
stopped.

```
Info:     269000 |    52391     210839 |   75   790 |      2677|       1.52     316.41|
Info:     272000 |    52715     213169 |  102   796 |       368|      20.42     344.35|
Info:     272845 |    52953     213750 |  238   581 |         0|     159.84     504.19|
```

## Tail

The tail is iterations 269,001 to 272,845, from the last progress line
above 1 % of the 185,939 arcs queued, as the release summary times it. The
log gives each arc's visited nodes but not its time. Batch by batch, a
visited node took 3.6 to 4.7 µs, so the node counts below stand for
router1's time.

| Iterations | Arcs | Ground arcs | Visited nodes | Ground share of nodes | Seconds (debug run) |
|---|---|---|---|---|---|
| 269,001 to 270,000 | 1,000 | 310 | 666,611 | 58.2 % | 2.98 |
| 270,001 to 271,000 | 1,000 | 264 | 1,475,992 | 81.0 % | 6.86 |
| 271,001 to 272,000 | 1,000 | 405 | 5,110,004 | 97.2 % | 19.63 |
| 272,001 to 272,845 | 845 | 638 | 36,932,281 | 99.7 % | 134.61 |

Of the tail's 3,845 arcs, 1,617 were on `$PACKER_GND_NET` (3,122 arcs),
all from `X67/Y50/F0_SLICE`, the output of `$PACKER_GND` on
X67/Y50/SLICEA.K0 inside the variant rectangle. They took 98.1 % of the
tail's visited nodes. Another 197 were on `$PACKER_VCC_NET`, from
`$PACKER_VCC` on X48/Y29/SLICEA.K0, with 1.0 %. No other net had more than
16 arcs, and the 1,889 other nets together took 0.9 %. Of the ground arcs,
957 were routed again after a ripup, and only 1,006 different ground arcs
were routed. The arc to the reset input at X4/Y34 was routed 37 times, and
single searches visited up to 917,947 nodes.

| Sink region | Sink pin | Ground arcs | Sinks | Share of the tail's visited nodes |
|---|---|---|---|---|
| frontend_l | MULT18 RST | 123 | 6 | 66.1 % |
| combiner | MULT18 RST | 43 | 8 | 10.8 % |
| fft_l | MULT18 RST | 79 | 16 | 7.5 % |
| frontend_l | MULT18 CLK | 65 | 6 | 6.0 % |
| frontend_l | MULT18 CE | 37 | 6 | 4.6 % |
| fft_l | MULT18 CE, CLK | 64 | 28 | 1.5 % |
| others (mostly LUT inputs across the die) | | 1,206 | 936 | 1.6 % |

The left front end's reset arcs end on its six multipliers, the four in
the DSP row at y 34 (`u_frontend_l.multiply_ii`, `multiply_ir`,
`multiply_im` and `multiply_re`, X4, X5, X8 and X9) taking 117 of them, and
the two at X4 and X5, Y10. The combiner's are mostly those of
`u_combiner.y_combiner.multiply_ri` and `multiply_ii` (X44 and X45, Y10).
In the last batch alone, ground arcs into the left front end took 82 % of
the visited nodes.

Router1 ripped up 582 wires in the tail, never a whole net. The ground
arcs ripped up 360, and 306 of those were held by other ground arcs. The
owner of a ripped wire is taken as the net and sink that last routed
through it in the log. The arcs rip each other in pairs of multipliers of
one DSP block, whose reset, clock and clock enable inputs are reached
through the block's shared control wires (the reset of X5/Y34, for
example, through `X7/Y34/JLSR0`):

```
  sink ..... X5/Y34/JRST0_MULT18
  total number of visited nodes: 917947
  node X5/Y34/JRST0_MULT18 (+0.62 +0.62)
    bind pip X5/Y34/2_0_JLSR0->0_0_JRST0_MULT18
  node X7/Y34/JLSR0 (+0.00 -0.62)
```

| Ground arc routed | Ground arc that held the wire | Wires |
|---|---|---|
| X8/Y34 RST | X4/Y34 RST | 13 |
| X8/Y34 CLK | X9/Y34 CLK | 12 |
| X5/Y34 RST | X4/Y34 RST | 11 |
| X9/Y34 CLK | X8/Y34 CLK | 11 |
| X4/Y34 RST | X5/Y34 RST | 10 |
| X44/Y10 RST and X45/Y10 RST | each other | 8 each way |

In the router1 source (nextpnr's `common/router1.cc`, read, not from
this build), an arc that reaches a wire of its own net through another pip
treats the wire as taken. It rips it up, which queues every arc through
that wire again.

This is the ground-arc pattern of Seed 3 routing on the locked shell and
of the Release 1.2 run (Release run, Place and route). One ground driver,
central as in release 1.2's seed 3, feeds arcs to the reset, clock and
clock enable inputs of the left front end's and the left FFT's
multipliers. The
combiner's multipliers at y 10 are new in this trace, and so is the
finding that the ground net mostly rips up its own wires. The earlier
records do not say whose wires were ripped there.

## Not run or not checked

- No fix was tried. Release 1.4's plan of one ground driver per group of
  multipliers is the next trial. This trace does not show whether the
  arcs of one DSP block would still take each other's wires with a local
  driver.
- Times per arc are not logged, so the shares rest on visited nodes. The
  seconds of the debug run differ from the release run's (31.3 % against
  37.2 % in the tail).
- The owners of ripped wires are inferred from the log. Wires that
  router1 did not route (the global clocks) cannot be named this way, but
  none were ripped in the tail.
- That a DSP block's multipliers share the control wires is read from the
  wire names and pips in the log, not from the device database.
- The other seeds of this release, and the tails of earlier records, were
  not traced again.

`syn/router_tail.py` failed, as it must, on a copy of the log with one
line changed, on a copy cut off at iteration 272,235 (and passed with
`--partial`), on the release run's log without debug output and on a
placement log with no routing.
