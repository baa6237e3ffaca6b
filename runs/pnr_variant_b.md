# Place and route of variant B

The variant-B image was synthesized unit by unit from the same shell unit
netlists as variant A and joined (`make pnr-b`, which runs
`python3 syn/image.py pnr --variant b --seed N` for seeds 1 to 4 side by
side). Each run used the static placer, the floorplan rectangles of
`syn/floorplan.py` (the variant rectangle takes variant B), the committed LPF
and no allow-fail or allow-unconstrained option, and ended with the routed
crossing check. `syn/check_shell.py a b` found the shell units of both
images identical before the runs. The same check failed with 322 differing
shell cells when image B was built with the timer changed by one constant.

## First routed result

The netlist of commit 4efac7a was placed and routed on seeds 1 to 4, side by
side with the four seeds of variant A on a machine that also ran
simulations. Every seed met every clock, with no hold violation, and every
bitstream packed.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 140.75 | 148.70 | 153.40 | 153.87 |
| solver | 92.16 | 1270.65 | 896.06 | 1406.47 | 1381.22 |
| control | 61.44 | 101.51 | 109.18 | 108.61 | 99.64 |
| tx | 125.00 | 132.75 | 135.78 | 139.00 | 137.48 |
| rx0 | 125.00 | 162.42 | 154.44 | 166.86 | 147.15 |
| rx1 | 125.00 | 169.49 | 174.83 | 179.08 | 176.03 |
| link L | 122.88 | 174.92 | 177.40 | 173.82 | 180.67 |
| link R | 122.88 | 162.79 | 183.65 | 188.29 | 169.29 |

Variant B has no unit on the solver clock, so only a few reset registers
are timed there. The figures come from `python3 syn/timing_summary.py` on the four
run folders, which ends with `timing: committed seed met, 3 of 3 other seeds
met` and reports no hold violation on any seed.

| Seed | Placement (SA) | Router1 | nextpnr in all |
|---|---|---|---|
| 1 | 285 s | 388 s | 960 s |
| 2 | 286 s | 466 s | 1,026 s |
| 3 | 302 s | 889 s | 1,448 s |
| 4 | 289 s | 444 s | 1,010 s |

The worst datapath paths differ by seed and are mostly routing:

| Seed | Path | Delay |
|---|---|---|
| 1 | `u_link.state` to the link L FIFO read enable | 7.11 ns, 5.55 ns routing |
| 2 | FFT R delay-line EBR output to its register | 6.72 ns, 4.26 ns in the EBR |
| 3 | control's `active_port` to the framer of port 0 | 6.52 ns, 5.58 ns routing |
| 4 | channel 0 skid buffer to the framer of port 1 | 6.50 ns, 4.41 ns routing |

The routed crossing check passed on every seed. Seed 1 gave:

```
crossings: gray pointer           112 nets, least slack 6.341 ns (u_fronthaul_1.message_fifo read pointer, 1.659 of 8.00 ns), 0 missed, met
crossings: handshake level        140 nets, least slack 6.299 ns (u_control.rx_domain[0].rx_counters.flags_crossing destination up, 1.701 of 8.00 ns), 0 missed, met
crossings: quasi-static word      776 nets, least slack 5.684 ns (u_control.tx_settings.crossing word, 2.316 of 8.00 ns), 0 missed, met
crossings: two-flop synchronizer   27 nets, least slack 3.695 ns (slot_sync_stages slot sync to the datapath, 4.443 of 8.14 ns), 2 not timed, 0 missed, met
crossings: reset assertion        182 nets, longest 5.204 ns (u_combiner.x_combiner.tag_crossing src_hold reset), not bounded
crossings: PASS, 1055 crossing nets in 51 instances and 18 declared crossings, 0 failures
```

The two synchronizers that are not timed are fed by the PLL lock outputs,
for which nextpnr reports no delay.

## Second routed result

The netlist of commit 0709cec ran next. Seeds 2 to 4 met every clock, but
the committed seed 1 failed with a hold violation on the solver clock:

```
ERROR: Hold/min time violation for clock 'posedge clk_solver':
Info:   clk-skew -1.44 -1.44 Net clk_solver (71,86) -> (71,69)
Info:   clk-to-q  0.33 -1.11 Source u_clock_reset.solver_sync.stages_TRELLIS_FF_Q.Q
Info:       hold -0.23 -0.02 Source rst_solver_TRELLIS_FF_Q.M
```

nextpnr promotes a clock to a global net only above a fan-out threshold. In
variant B the solver clock drives a few reset flops only, so it stayed on
fabric routing with 1.44 ns of skew. Commit c7b5908 passes every PLL clock
through a DCCA of its own in both images, and nextpnr now logs `promoting
clock net clk_solver to global network` for variant B too.

## Third routed result

The netlist of commit c7b5908 was placed and routed on seeds 1 to 4. The
variant B sources and the shell are the same at commit 8ffe042, whose
variant A changes touch only the symbol buffer and equalizer. Every seed met
every clock with no hold violation, every bitstream packed and the crossing
check passed on every seed. `python3 syn/timing_summary.py` ends with
`timing: committed seed met, 3 of 3 other seeds met`.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 156.10 | 153.44 | 143.23 | 157.80 |
| solver | 92.16 | 1416.43 | 1412.43 | 1412.43 | 1416.43 |
| control | 61.44 | 105.97 | 109.25 | 109.39 | 105.98 |
| tx | 125.00 | 138.77 | 141.42 | 137.48 | 134.34 |
| rx0 | 125.00 | 165.73 | 176.12 | 163.96 | 151.63 |
| rx1 | 125.00 | 175.99 | 178.13 | 179.18 | 174.31 |
| link L | 122.88 | 170.07 | 176.37 | 174.25 | 182.15 |
| link R | 122.88 | 174.52 | 171.32 | 180.83 | 172.35 |

| Seed | Placement (SA) | Router1 | nextpnr in all |
|---|---|---|---|
| 1 | 391 s | 321 s | 966 s |
| 2 | 294 s | 334 s | 893 s |
| 3 | 352 s | 1,205 s | 1,821 s |
| 4 | 308 s | 349 s | 922 s |

| Seed | Worst datapath path | Delay |
|---|---|---|
| 1 | `u_link.state` to the link L FIFO read pointer enable | 6.41 ns, 5.11 ns routing |
| 2 | channel 0 skid buffer to the framer of port 1 | 6.52 ns, 4.48 ns routing |
| 3 | `u_link.state` to the link L FIFO read pointer enable | 6.98 ns, 5.69 ns routing |
| 4 | FFT R delay-line EBR output to its register | 6.34 ns, 4.26 ns in the EBR |

The datapath keeps 16.6 % to 28.4 % above its clock. The link receiver's
`state`, which sits between the two sides, reaches the FIFO read enables
at both edges of the device, and is the path to pipeline next if the margin
is needed.

Crossing check of seed 1:

```
crossings: gray pointer           112 nets, least slack 6.140 ns (u_fronthaul_0.message_fifo write pointer, 1.860 of 8.00 ns), 0 missed, met
crossings: handshake level        140 nets, least slack 6.378 ns (u_control.rx_domain[0].rx_counters.reply_crossing acknowledge, 1.622 of 8.00 ns), 0 missed, met
crossings: quasi-static word      776 nets, least slack 5.489 ns (u_control.tx_settings.crossing word, 2.511 of 8.00 ns), 0 missed, met
crossings: two-flop synchronizer   27 nets, least slack 3.827 ns (slot_sync_stages slot sync to the datapath, 4.311 of 8.14 ns), 2 not timed, 0 missed, met
crossings: reset assertion        182 nets, longest 4.605 ns (u_fronthaul_1.message_fifo wr_hold reset), not bounded
crossings: PASS, 1055 crossing nets in 51 instances and 18 declared crossings, 0 failures
```

## Use

From seed 1's nextpnr report:

```
Info: 	          TRELLIS_FF:   30439/  83640    36%
Info: 	        TRELLIS_COMB:   27946/  83640    33%
Info: 	              DP16KD:     120/    208    57%
Info: 	          MULT18X18D:      60/    156    38%
Info: 	          TRELLIS_IO:      69/    365    18%
```

Per unit, from the unit netlists (`python3 syn/unit_resources.py`), the
shell as in variant A and the variant:

| Unit | LUT4 + 2 x CCU2C + 4 x DPR16X4 | FF | EBR | Multipliers |
|---|---|---|---|---|
| B second beam and reorder | 3,168 | 4,531 | 24 | 8 |

The variant's 24 EBR are the 20 of the reorder and the 4 of its beam 1
combiner, which keeps its own map and weights as the shell combiner does.

## Placement

![Placement of seed 1 on commit c7b5908](pnr_variant_b_placement.png)

Colours are as in the variant A record, with glue logic in light grey.
Variant B leaves part of the variant rectangle free, and the link receivers, which have no rectangle,
spread into its free part. The shell's cells are therefore not placed as
in variant A, which is why the shell placement is not yet locked.

## Not checked

The first routed result's worst paths were not pipelined. No timing
simulation of a routed netlist was run.
