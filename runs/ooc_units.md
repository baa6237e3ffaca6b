# Units timed alone

Every unit was synthesized on its own and placed and routed out of context
with the static placer, each clock constrained about a third above its
operating frequency (164 MHz for 122.88 MHz, 123 MHz for 92.16 MHz, 167 MHz
for 125 MHz and 82 MHz for 61.44 MHz). The two FFTs and the combiner were
timed together through `syn/ooc/fft_combiner.sv`, because their joined
streams are one of the two hardest places on the device.

The sweep ran as `python3 syn/ooc_all.py --jobs 4 --table build/ooc/table.md`
on the RTL of commit 3643829; the two FFT and combiner rows were run again by
hand with `syn/ooc.sh` after the sweep's own copy of `syn/ooc.sh` stopped
before printing the figures of a failed run.

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| link_core | 1 | 164 | 167.7 | met | 1096 | 1456 | 1 | 0 |
| link_core | 2 | 164 | 182.6 | met | 1096 | 1456 | 1 | 0 |
| radio_timer | 1 | 164 | 207.7 | met | 194 | 101 | 0 | 0 |
| radio_timer | 2 | 164 | 195.0 | met | 194 | 101 | 0 | 0 |
| frontend | 1 | 164 | 175.5 | met | 351 | 1259 | 4 | 6 |
| frontend | 2 | 164 | 175.8 | met | 351 | 1259 | 4 | 6 |
| fft_combiner | 1 | 164 | 156.4 | missed | 11248 | 13313 | 64 | 40 |
| fft_combiner | 2 | 164 | 148.0 | missed | 11248 | 13313 | 64 | 40 |
| fronthaul_framer | 1 | 164 | 192.6 | met | 658 | 419 | 0 | 0 |
| fronthaul_framer | 2 | 164 | 191.0 | met | 658 | 419 | 0 | 0 |
| fronthaul_tx_mac | 1 | 167 | 196.8 | met | 599 | 219 | 0 | 0 |
| fronthaul_tx_mac | 2 | 167 | 197.7 | met | 599 | 219 | 0 | 0 |
| fronthaul_rx_mac | 1 | 167 | 195.5 | met | 512 | 205 | 4 | 0 |
| fronthaul_rx_mac | 2 | 167 | 200.5 | met | 512 | 205 | 4 | 0 |
| control | 1 | 82 | 107.9 | met | 6684 | 4825 | 6 | 0 |
| control | 2 | 82 | 103.9 | met | 6684 | 4825 | 6 | 0 |
| estimator | 1 | 164 | none | placer stopped | - | - | - | - |
| estimator | 2 | 164 | 176.6 | met | 4880 | 2654 | 5 | 25 |
| symbol_buffer | 1 | 164 | 174.8 | met | 4268 | 3191 | 24 | 8 |
| symbol_buffer | 2 | 164 | 177.8 | met | 4268 | 3191 | 24 | 8 |
| solver | 1 | 123 | 157.8 | met | 4124 | 4597 | 6 | 12 |
| solver | 2 | 123 | 150.0 | met | 4124 | 4597 | 6 | 12 |

The FFT alone reached 180 to 184 MHz and the combiner alone 174 to 176 MHz,
but together they reached 148 and 156 MHz. The worst path of seed 2 starts at
the FFT's registered input valid, which enables every stage of the pipeline
and is routed across the unit:

```
Info:   clk-to-q  0.40  0.40 Source u_fft_l.in_valid_TRELLIS_FF_Q.Q
Info:    routing  1.94  2.34 Net u_fft_l.in_valid (75,39) -> (58,50)
```

The planned fix gives each stage pair its own registered copy of the valid,
so no enable net spans the unit. Both figures still clear the 122.88 MHz
clock by 20 % or more.

The estimator's seed 1 did not leave the static placer's spreading phase
within 20 minutes and was stopped; seed 2 met its target. The same
behaviour was seen on seeds 1 and 3 while the unit was written.

## Second sweep, after the FFT valid fix

The FFT's registered input valid enabled every stage and was routed across
the unit (`Net u_fft_l.in_valid (75,39) -> (58,50)`, 1.94 ns), and its
input and output control shared combinational logic at opposite ends of
the unit. Each block of the pipeline now registers its own copy of the
valid, and only registers cross between the input and output control. The
FFT's values and latency are unchanged. The combiner's multipliers, whose
3.07 ns DSP delay sat between fabric registers (`rr_w_MULT18X18D_B9.P27`,
6.39 ns), now use the DSP's own input and output registers, and so do the
front end's. The worst paths of the FFTs with the combiner are now an EBR
output (`map_ram.0.0.DOB4`, 4.26 ns logic and 1.07 ns routing, seed 1) and
the fixed-twiddle adder chain (5.59 ns, seed 2).

The estimator stalled in the static placer with RAM overlap fixed at 20 %.
Two of its five identically connected reference EBRs started on one tile
and never separated, while the placer waits for the overlap to fall below
15 % before it legalises EBR. `syn/ooc/block_sites.py` now fixes the EBR and
multiplier sites of any unit with fewer than seven blocks of a kind, before
placement, in the out-of-context flow only. Without it, seeds 1 and 3 of the
current netlist still stall (RAM overlap at 20.0 % after 600 s). With it,
seeds 1 and 4 then missed on two estimator paths, so the estimator also
registers its buffer word and reference once more before the reference
scaling, and notes the RB allocations a cycle after each beat. Its last
record now leaves 2,444 cycles after the start, against the testbench's
limit of 2,448.

The sweep ran as `python3 syn/ooc_all.py --jobs 3 --units
fft_combiner,frontend,control,fronthaul_rx_mac,estimator,symbol_buffer,solver`,
with estimator seeds 3 and 4 run by `syn/ooc.sh`, on a working tree between
commit 557edbe and the commit that adds this section. Fixing the block sites also changes the
figures of the front end, control, receive MAC and solver, so they are not
directly comparable with the first sweep.

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| fft_combiner | 1 | 164 | 187.7 | met | 11291 | 12914 | 64 | 40 |
| fft_combiner | 2 | 164 | 178.9 | met | 11291 | 12914 | 64 | 40 |
| estimator | 1 | 164 | 175.9 | met | 5027 | 2885 | 5 | 25 |
| estimator | 2 | 164 | 167.6 | met | 5027 | 2885 | 5 | 25 |
| estimator | 3 | 164 | 172.6 | met | 5027 | 2885 | 5 | 25 |
| estimator | 4 | 164 | 175.5 | met | 5027 | 2885 | 5 | 25 |
| frontend | 1 | 164 | 203.7 | met | 351 | 907 | 4 | 6 |
| frontend | 2 | 164 | 208.1 | met | 351 | 907 | 4 | 6 |
| symbol_buffer | 1 | 164 | 170.6 | met | 3811 | 3025 | 24 | 8 |
| symbol_buffer | 2 | 164 | 171.2 | met | 3811 | 3025 | 24 | 8 |
| fronthaul_rx_mac | 1 | 167 | 202.1 | met | 515 | 205 | 4 | 0 |
| fronthaul_rx_mac | 2 | 167 | 207.4 | met | 515 | 205 | 4 | 0 |
| control | 1 | 82 | 106.3 | met | 5338 | 4334 | 6 | 0 |
| control | 2 | 82 | 116.4 | met | 5338 | 4334 | 6 | 0 |
| solver | 1 | 123 | 152.8 | met | 4124 | 4597 | 6 | 12 |
| solver | 2 | 123 | 156.8 | met | 4124 | 4597 | 6 | 12 |

| Unit | Seed | First sweep (MHz) | Second sweep (MHz) |
|---|---|---|---|
| fft_combiner | 1 | 156.4 | 187.7 |
| fft_combiner | 2 | 148.0 | 178.9 |
| estimator | 1 | placer stopped | 175.9 |
| estimator | 2 | 176.6 | 167.6 |
| estimator | 3 | stalled | 172.6 |
| estimator | 4 | not run | 175.5 |

The link core, whose crossings moved onto the shared modules, and the
timer, framer and transmit MAC were run again on commit 91d014c with
`python3 syn/ooc_all.py --units
link_core,radio_timer,fronthaul_framer,fronthaul_tx_mac --jobs 2`:

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| link_core | 1 | 164 | 176.3 | met | 1106 | 1488 | 1 | 0 |
| link_core | 2 | 164 | 177.0 | met | 1106 | 1488 | 1 | 0 |
| radio_timer | 1 | 164 | 180.0 | met | 193 | 101 | 0 | 0 |
| radio_timer | 2 | 164 | 199.2 | met | 193 | 101 | 0 | 0 |
| fronthaul_framer | 1 | 164 | 192.6 | met | 658 | 419 | 0 | 0 |
| fronthaul_framer | 2 | 164 | 191.0 | met | 658 | 419 | 0 | 0 |
| fronthaul_tx_mac | 1 | 167 | 196.8 | met | 599 | 219 | 0 | 0 |
| fronthaul_tx_mac | 2 | 167 | 197.7 | met | 599 | 219 | 0 | 0 |

Every unit now keeps its third out of context. The FFT's input valid now fans out to 22 registers from an input port, which
out of context is not timed. `fmax.py` judges every clock of a unit against
the unit's one target, so control's datapath clock is judged at 82 MHz.

## Symbol buffer after the full-image paths

The worst datapath paths of the fourth routed result of variant A ran
through the symbol buffer's deadline compare into the weights registers and
through the equalizer's allocation shift. After commit 8ffe042 registered
each of them, `python3 syn/ooc_all.py --units symbol_buffer --jobs 2` gave:

| Unit top | Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|---|
| symbol_buffer | 1 | 173.40 | 171.56 | EBR output to register |
| symbol_buffer | 2 | 166.56 | 178.13 | EBR output to register |

Before the change, seed 2's worst path was the equalizer's `allocated`
reset. Both seeds are now limited by the EBR read port (4.26 ns clock to
output), so the difference on seed 1 is placement.

## Variant B

Variant B was timed alone with `syn/ooc.sh` at 164 MHz on both its clocks,
top `variant_b`, with the shell combiner's files that it instantiates for
beam 1.

| Unit top | Seed | Target (MHz) | Datapath (MHz) | Control (MHz) | Result | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| variant_b | 1 | 164 | 174.76 | 212.45 | met | 3,418 | 4,531 | 24 | 8 |
| variant_b | 2 | 164 | 175.90 | 179.73 | met | 3,418 | 4,531 | 24 | 8 |

LUTs here are the placed TRELLIS_COMB cells. The first version did not get
through the static placer: EBR overlap stayed between 33 and 40 % and the
runs were stopped. Registering each EBR output on its own fixed that. The
next runs reached 165.6 and 169.5 MHz, limited by a bypass multiplexer that
Yosys had put behind every EBR output for read-during-write. The banks are
never read and written at the same word in one cycle, which a simulation
assertion in the reorder checks, so they are marked `no_rw_check`, and the
multiplexer went away.

## FFT block RAM output registers

The FFT's block RAMs now read through the DP16KD output register
(REGMODE OUTREG), which `fft_block_ram` sets on its own DP16KD instances
because Yosys never sets it when it infers a block RAM. The fabric register
that followed each block RAM became its output register, so the latency
stays at 8,821 cycles. `python3 syn/ooc_all.py --units fft_combiner --seeds
1,2 --jobs 2` gave:

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 187.7 | 190.4 | FFT L stage 4 fixed twiddle through the negate-and-clamp adder to `y_im`, 5.25 ns |
| 2 | 178.9 | 173.5 | combiner weight RAM output (no output register, 4.26 ns) to `factor_w_re`, 5.76 ns |

Both seeds keep the third above 122.88 MHz, and no FFT block RAM is on a
critical path. The combiner's own block RAMs are now its worst paths.

## Link core after the side split

The link receiver cannot be timed alone, because nextpnr wants each DELAYF
on a top-level pin, so `link_core` is timed instead
(`python3 syn/ooc_all.py --units link_core --seeds 1,2 --jobs 2`): datapath
176.34 and 176.96 MHz, link clock 188.54 and 193.84 MHz, against 164 MHz.
The side split changed only the wiring above it and the SPI crossings on the
control clock.

## Release 1.2 units

The radio timer, the link core and control changed in release 1.2 and were
timed alone again with
`python3 syn/ooc_all.py --units link_core,radio_timer,control --jobs 6`
on the RTL of commit a80edcf, and the timer once more after the change
below (commit 843c4ae).

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR |
|---|---|---|---|---|---|---|---|
| link_core | 1 | 164 | 159.6 (link clock) | missed | 1299 | 1583 | 1 |
| link_core | 2 | 164 | 170.7 | met | 1299 | 1583 | 1 |
| radio_timer, commit a80edcf | 1 | 164 | 153.5 | missed | 238 | 104 | 0 |
| radio_timer, commit a80edcf | 2 | 164 | 150.7 | missed | 238 | 104 | 0 |
| radio_timer, commit 843c4ae | 1 | 164 | 186.0 | met | 207 | 104 | 0 |
| radio_timer, commit 843c4ae | 2 | 164 | 175.5 | met | 207 | 104 | 0 |
| control | 1 | 82 | 105.3 | met | 5376 | 4448 | 6 |
| control | 2 | 82 | 111.8 | met | 5376 | 4448 | 6 |

The timer's restart on the grid first judged an edge with a 5-bit adder
and two compares after the kept phase, which set its worst path (6.26 ns
from the phase register through the carry chain to the bank enables). Each
phase accepts five fixed values of the count's low four bits near the
boundary, so a table per phase now gives the same decision without a carry
chain, and the test of nearness uses equality on the upper bits.

The link core's seed 1 misses by 2.7 % on the link clock, in the lanes'
bit-slip compare (`deskew.lane[1].slice`, 6.26 ns), a path that release 1.2
did not change. It met at 167.7 and 182.6 MHz in release 1.0 with a smaller
core around it. In the full images the link clocks reach 141.7 to
163.1 MHz against 122.88 MHz on every seed of the release run
(`runs/release_1.2.md`).

## Release 1.3 control

Control was timed alone twice in release 1.3 with
`python3 syn/ooc_all.py --units control --jobs 2`: on the RTL of commit
e6c91f4, which added the build word ROM and the owed-copy mark, and on
that of commit 924a0d4, which holds each counter bank's copy request and
its index until the crossing takes it. The second is the release RTL.

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR |
|---|---|---|---|---|---|---|---|
| control, commit e6c91f4 | 1 | 82 | 107.9 | met | 5445 | 4453 | 7 |
| control, commit e6c91f4 | 2 | 82 | 111.3 | met | 5445 | 4453 | 7 |
| control, commit 924a0d4 | 1 | 82 | 115.5 | met | 5483 | 4477 | 7 |
| control, commit 924a0d4 | 2 | 82 | 109.5 | met | 5483 | 4477 | 7 |

The seventh block RAM is the build word ROM, which the register read path
reads one cycle before it answers.

## Release 1.4 front end and control

Both front ends and control carry the path power meter in release 1.4. They
were timed alone with `python3 syn/ooc_all.py --units frontend,control
--jobs 4` and again for the front end with `--units frontend --jobs 2`.

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| frontend, commit a03a46d (meter in distributed RAM) | 1 | 164 | 171.5 | met | 2215 | 2150 | 4 | 6 |
| frontend, commit a03a46d | 2 | 164 | 177.8 | met | 2215 | 2150 | 4 | 6 |
| frontend, commit 1534da2 (meter in flip-flops) | 1 | 164 | 158.3 | missed | 2257 | 2596 | 4 | 6 |
| frontend, commit 1534da2 | 2 | 164 | 162.9 | missed | 2257 | 2596 | 4 | 6 |
| frontend, commit 74718b6 | 1 | 164 | 169.9 | met | 2242 | 2597 | 4 | 6 |
| frontend, commit 74718b6 | 2 | 164 | 176.7 | met | 2242 | 2597 | 4 | 6 |
| frontend, commit e0a4bf8 (pipelined update, per-path adders) | 1 | 164 | 167.0 | met | 2747 | 2375 | 4 | 6 |
| frontend, commit e0a4bf8 | 2 | 164 | 172.0 | met | 2747 | 2375 | 4 | 6 |
| frontend, commit 0a1aba3 (squarers and symbol loop only) | 1 | 164 | 197.1 | met | 1228 | 1544 | 4 | 6 |
| frontend, commit 0a1aba3 | 2 | 164 | 194.7 | met | 1228 | 1544 | 4 | 6 |
| control, commit a03a46d | 1 | 82 | 107.4 | met | 5668 | 4784 | 7 | 0 |
| control, commit a03a46d | 2 | 82 | 108.6 | met | 5668 | 4784 | 7 | 0 |
| control, commit 0a1aba3 (with both sides' filters) | 1 | 82 | 110.2 | met | 7649 | 6984 | 7 | 0 |
| control, commit 0a1aba3 | 2 | 82 | 106.9 | met | 7649 | 6984 | 7 | 0 |
| frontend, commit 27b7e35 (squarers, loop and filter in distributed RAM) | 1 | 164 | 196.2 | met | 2180 | 2090 | 4 | 6 |
| frontend, commit 27b7e35 | 2 | 164 | 192.7 | met | 2180 | 2090 | 4 | 6 |

The meter left distributed RAM because the static placer did not finish two
seeds of the first trial placement with it (`runs/release_1.4.md`). With the
meter in flip-flops, the symbol loop's adders took their start from a beat
comparison on a carry chain (158.3 MHz on seed 1), so the comparisons are
registered one stage earlier. That version failed legalisation in the
full images, and the next put the left front end's LUTs at the 85 % limit,
so the filters and snapshots moved to control (commit 0a1aba3). The front
end then reaches 197.1 and 194.7 MHz. Control's slowest clock is its own
at 110.2 and 106.9 MHz, and its datapath clock, which then ran both filters,
reaches 193.8 and 191.9 MHz. Control's rectangle was then too full for the
static placer's legaliser, so each side's filter went back to its front end
in distributed RAM (commit 27b7e35), which is the release RTL. Its front end
reaches 196.2 and 192.7 MHz, and its control is that of commit a03a46d,
107.4 and 108.6 MHz.

## Units changed for release 1.5

Release 1.5 changes the front end, the link receiver, the fronthaul MACs and
variant A's solver, and synthesizes the front end without synchronous set
and reset flip-flops (`runs/placement_flow.md`, Legaliser stall in a full
rectangle). `python3 syn/ooc_all.py --units
frontend,link_core,fronthaul_tx_mac,fronthaul_rx_mac,solver --jobs 4` at
commit 6695816, on the machine shared with eight place and route runs:

| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| link_core | 1 | 164 | 182.6 | met | 1268 | 1583 | 1 | 0 |
| link_core | 2 | 164 | 163.6 | missed | 1268 | 1583 | 1 | 0 |
| frontend | 1 | 164 | 183.0 | met | 2270 | 2159 | 4 | 6 |
| frontend | 2 | 164 | 169.4 | met | 2270 | 2159 | 4 | 6 |
| fronthaul_tx_mac | 1 | 167 | 195.8 | met | 603 | 331 | 0 | 0 |
| fronthaul_tx_mac | 2 | 167 | 191.0 | met | 603 | 331 | 0 | 0 |
| fronthaul_rx_mac | 1 | 167 | 202.1 | met | 517 | 221 | 4 | 0 |
| fronthaul_rx_mac | 2 | 167 | 200.3 | met | 517 | 221 | 4 | 0 |
| solver | 1 | 123 | 150.1 | met | 4135 | 4597 | 6 | 12 |
| solver | 2 | 123 | 161.7 | met | 4135 | 4597 | 6 | 12 |

The link core misses on seed 2 by 0.4 MHz, where it met before, and meets
on seed 1 at 182.6 MHz, where it missed at 159.6 MHz. Its slowest path on
seed 2 runs from the monitor's SPI handshake through the reader's
`join_now` into the monitor's state enable, six LUTs and 6.11 ns, which the
reader's held read time does not touch. The front end lost about 14 and
23 MHz to the synchronous resets that now sit in LUTs, and keeps 3 % above
its goal on seed 2.

The front end was changed once more for release 1.5, to start each symbol
0's lost window at its slot's first sample (commit b702b49). Timed alone
again with `--units frontend`, it reaches 191.5 MHz on seed 1 and 190.4 MHz
on seed 2 against 164 MHz, which are the release figures.
