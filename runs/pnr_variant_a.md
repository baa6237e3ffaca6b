# Place and route of variant A

The variant-A image was synthesized unit by unit and joined
(`python3 syn/image.py synth --variant a`), then placed and routed on the
LFE5U-85F-8 in CABGA381 with the static placer, the floorplan rectangles of
`syn/floorplan.py`, the committed LPF and no allow-fail or allow-unconstrained
option (`python3 syn/image.py pnr --variant a --seed N`). The first routed
result's netlist was synthesized from commit f67b5dd, and each later result
names its own.

## Placement stalls and their fixes

The first run never finished placement. After the analytic placer, the strict
legaliser ran for more than 20 minutes on 46,834 cells without progress. The
floorplan script had confined every cell whose name began with a link
receiver's prefix to that link's rectangle, including the IDDRX2F and DELAYF
cells, which can only sit at the pins outside it. The script now confines
fabric cells only (LUT, flip-flop, distributed RAM, EBR and DSP cells).

The second run stalled in the same place. Three runs side by side on the same
netlist and seed showed the cause: without any rectangle the legaliser
finished at once, with the variant rectangle alone it finished, and with
every rectangle except the two link rectangles it finished in minutes. The
link rectangles overlapped the front-end strips of their sides. The link
receivers now have no rectangle; their logic stays near its I/O cells.

| Run | Rectangles | Strict legalisation |
|---|---|---|
| 1 | all, link rectangles holding I/O cells | not finished after 20 min |
| 2 | all, fabric cells only, link and front-end strips overlapping | not finished after 15 min |
| 2a | none | finished |
| 2b | variant only | finished |
| 2c | all but the link rectangles | finished |

## Routed result

Four seeds ran side by side, each on one core. Router1 finished seeds 3 and 4
in about 30 minutes. Seeds 1 and 2 still had 15,000 to 28,000 arcs to route
after 37 minutes and were stopped, so the committed seed has no routed result
from this netlist.

| Clock | Target (MHz) | Seed 3 | Seed 4 |
|---|---|---|---|
| datapath | 122.88 | 113.03, missed | 128.50 |
| solver | 92.16 | 123.76 | 124.07 |
| control | 61.44 | 94.43 | 88.67 |
| tx | 125.00 | 133.42 | 139.45 |
| rx0 | 125.00 | 162.42 | 167.22 |
| rx1 | 125.00 | 171.91 | 172.35 |
| link L | 122.88 | 163.19 | 178.89 |
| link R | 122.88 | 171.23 | 166.09 |

nextpnr prints hold (min-delay) violations after routing when it finds any;
neither seed printed one. Cross-domain paths are reported as max delays only,
because nextpnr treats the domains as unrelated. The forwarded clocks and the
board clocks have no register paths of their own.

Seed 3's worst datapath path ran from a link receiver's clock-present status
through six LUT levels of control's status crossing to a register enable,
8.85 ns, of which 7.19 ns was routing across the device:

```
Info:    routing  1.67  3.77 Net link_clock_present[1] (96,76) -> (62,76)
Info:    routing  2.13  8.85 Net u_control.dp_status_crossing.crossing.request_LUT4_B_Z_LUT4_D_Z[1] (56,78) -> (96,76)
Info: 1.65 ns logic, 7.19 ns routing
```

The fix, in commit 3643829, registers every datapath input of control next to
control, so status from units across the device reaches the crossing logic a
cycle later.

## Second routed result

The netlist of commit 3643829 was placed and routed on the same four seeds
with the same options. Every seed met every clock; seeds 2 and 4 finished in
about 26 minutes, seeds 1 and 3 in about 37 minutes, the last part spent by
router1 on a few hundred congested arcs.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 132.24 | 131.61 | 124.52 | 129.53 |
| solver | 92.16 | 123.24 | 99.83 | 135.83 | 125.38 |
| control | 61.44 | 89.13 | 89.89 | 92.37 | 91.48 |
| tx | 125.00 | 133.07 | 133.87 | 136.20 | 140.19 |
| rx0 | 125.00 | 157.88 | 148.39 | 173.79 | 149.68 |
| rx1 | 125.00 | 173.82 | 181.46 | 167.90 | 173.67 |
| link L | 122.88 | 177.34 | 158.73 | 176.21 | 175.56 |
| link R | 122.88 | 163.40 | 175.78 | 176.37 | 174.43 |

No seed printed a hold violation, and every bitstream packed with ecppack.
The figures come from `python3 syn/timing_summary.py build/syn/a/seed1
build/syn/a/seed2 build/syn/a/seed3 build/syn/a/seed4`, which ends with
`timing: committed seed met, 3 of 3 other seeds met`.

The datapath margin is 1.3 to 7.6 %, against the third that the units keep
out of context, so the FFT valid fan-out fix is still needed before the
variant rectangle takes variant B.

## Crossing check on the second routed result

`syn/check_crossings.py` was run on seed 4 of the second result, with the
link clocks given at 122.88 MHz because the constraints do not name their
nets:

```
crossings: gray pointer           118 nets, least slack 6.401 ns (u_fronthaul_1.message_fifo write pointer, 1.599 of 8.00 ns), 0 missed, met
crossings: handshake level        111 nets, least slack 6.322 ns (u_control.datapath_settings.crossing source up, 1.816 of 8.14 ns), 9 missed, MISSED
crossings: quasi-static word      680 nets, least slack 5.482 ns (u_control.datapath_settings.crossing word, 2.656 of 8.14 ns), 3 missed, MISSED
crossings: FAIL, 909 crossing nets in 41 instances, 513 failures
```

Every gray-pointer bit of the shared FIFOs is within its bound, the worst at
1.599 ns against 8.00 ns. The check fails on crossings built outside the
shared crossing modules: the estimator's table-tag crossing (161 nets), the
link monitor's use of link-domain status on the datapath clock (218 nets),
the combiner's tag crossing (97 nets), and four more. It also does not find
the handshake registers of the combiner's and the link SPI's crossings in the
joined netlist. These crossings must move onto the shared modules, or be
named to the check with their bound, before the crossing list can be signed
off.

The placer's estimate before routing was 91 to 102 MHz for the datapath on
the four seeds; seed 4 routed at 128.50 MHz.

## Third routed result

Between the second and third results the FFT gave every block its own copy
of the valid, the combiner's and front end's multipliers moved their
registers into the DSPs, every clock crossing moved onto the shared modules
or was declared to the check, the link clocks were constrained by the names
of their nets, control's counters moved into a RAM per domain, and variant
B was added. The netlist of commit 4efac7a was placed and routed on seeds 1
to 4 with `make pnr-a`, side by side with the four seeds of variant B. Every
seed met every clock with no hold violation, every bitstream packed, and the
routed crossing check passed on every seed.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 140.65 | 129.22 | 143.68 | 142.15 |
| solver | 92.16 | 118.60 | 111.99 | 133.56 | 119.03 |
| control | 61.44 | 104.23 | 106.29 | 111.00 | 105.25 |
| tx | 125.00 | 140.90 | 137.78 | 136.24 | 126.94 |
| rx0 | 125.00 | 154.08 | 169.03 | 135.39 | 150.60 |
| rx1 | 125.00 | 176.09 | 170.62 | 172.86 | 169.20 |
| link L | 122.88 | 170.39 | 168.27 | 158.86 | 167.45 |
| link R | 122.88 | 164.28 | 173.22 | 171.29 | 174.31 |

| Seed | Placement (SA) | Router1 | nextpnr in all |
|---|---|---|---|
| 1 | 443 s | 777 s | 1,542 s |
| 2 | 516 s | 1,093 s | 1,926 s |
| 3 | 481 s | 1,112 s | 1,904 s |
| 4 | 439 s | 946 s | 1,714 s |

The worst datapath path of seeds 1, 2 and 4 ran from the solver's done FIFO
to the equalizer's `symbol_taken` enable (7.11, 7.74 and 7.03 ns, 5.4 to
6.3 ns of it routing), and that of seed 3 from control's `active_port` to
the channel 0 skid buffer (6.96 ns, 6.03 ns routing). Commit 0709cec
registers the done event in a skid buffer in front of the equalizer and the
active port next to the channel mux.

The routed crossing check, run by `image.py` after each seed, gave on seed
1:

```
crossings: gray pointer           138 nets, least slack 6.379 ns (u_fronthaul_1.token_fifo write pointer, 1.621 of 8.00 ns), 0 missed, met
crossings: handshake level        144 nets, least slack 6.104 ns (u_control.dp_counters.reply_crossing acknowledge, 2.034 of 8.14 ns), 0 missed, met
crossings: quasi-static word      761 nets, least slack 5.730 ns (u_control.rx_settings[1].ethertype_crossing.crossing word, 2.270 of 8.00 ns), 0 missed, met
crossings: two-flop synchronizer   27 nets, least slack 3.444 ns (slot_sync_stages slot sync to the datapath, 4.694 of 8.14 ns), 2 not timed, 0 missed, met
crossings: reset assertion        190 nets, longest 4.991 ns (u_fronthaul_0.message_fifo rd_hold reset), not bounded
crossings: PASS, 1070 crossing nets in 53 instances and 18 declared crossings, 0 failures
```

The two synchronizers that are not timed are fed by the PLL lock outputs,
for which nextpnr reports no delay. nextpnr now logs `constraining clock
net 'u_link.side[0].link.link_clk' to 122.88 MHz` for both link clocks.

## Fourth routed result

The netlist of commit 0709cec was placed and routed the same way. Every seed
of variant A met every clock with no hold violation, and the crossing check
passed on every seed. Seed 1 of variant B had a hold violation of 0.02 ns on
its solver clock, which nextpnr had not promoted to a global net, so commit
c7b5908 puts every PLL clock through a DCCA (see the variant B record).

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 128.97 | 144.01 | 123.06 | 140.21 |

| Seed | Placement (SA) | Router1 | nextpnr in all |
|---|---|---|---|
| 1 | 386 s | 992 s | 1,727 s |
| 2 | 393 s | 1,348 s | 2,091 s |
| 3 | 358 s | 1,206 s | 1,928 s |
| 4 | 589 s | 749 s | 1,693 s |

The done-event and active-port paths left the worst paths. The worst
datapath paths are now inside the symbol buffer, mostly routing across the
variant rectangle: a `beat_held` path of 8.13 ns (6.47 ns routing, from
tile (30,63) to (55,36)) on seed 3, 7.75 ns from the boundary register
`ext_cp_in` on seed 1, 7.13 ns on seed 4, and the equalizer's `allocated`
reset on seed 2 (6.94 ns). Seed 3 met the datapath clock with only 0.15 %
to spare.

## Fifth routed result

Commit 8ffe042 registers the symbol buffer's deadline match a cycle ahead,
writes an accepted done event to the weights entries a cycle later with a
bypass, and shifts the equalizer's allocation flags a cycle after each RB,
with no output moved by a cycle. Commit c7b5908 before it put every PLL clock
through a DCCA. The netlist of commit 8ffe042 was placed and routed on seeds
1 to 4 with `make pnr-a`, side by side with seed 3 of variant B and four
top-level simulations. Every seed met every clock with no hold violation,
every bitstream packed, the routed crossing check passed on every seed, and
`python3 syn/timing_summary.py` ended with `timing: committed seed met, 3 of
3 other seeds met`.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 151.08 | 140.21 | 147.21 | 153.66 |
| solver | 92.16 | 118.85 | 134.03 | 117.88 | 120.90 |
| control | 61.44 | 104.71 | 108.89 | 106.91 | 100.98 |
| tx | 125.00 | 131.27 | 135.28 | 137.36 | 139.30 |
| rx0 | 125.00 | 161.45 | 135.52 | 155.38 | 156.45 |
| rx1 | 125.00 | 174.22 | 155.93 | 166.22 | 183.76 |
| link L | 122.88 | 160.98 | 172.24 | 178.99 | 174.34 |
| link R | 122.88 | 172.86 | 168.01 | 167.90 | 159.72 |

| Seed | Placement (SA) | Router1 | nextpnr in all |
|---|---|---|---|
| 1 | 386 s | 560 s | 1,204 s |
| 2 | 342 s | 778 s | 1,373 s |
| 3 | 305 s | 940 s | 1,508 s |
| 4 | 384 s | 716 s | 1,347 s |

The worst datapath paths now start at EBR outputs, whose clock to output
is 4.26 ns, or at the link receiver's `state` between the two sides:

| Seed | Worst datapath path | Delay |
|---|---|---|
| 1 | `u_link.state` to the link R FIFO read pointer enable | 6.62 ns, 5.50 ns routing |
| 2 | FFT L twiddle EBR of stage 3 to its register | 7.13 ns, 2.87 ns routing |
| 3 | FFT R twiddle EBR of stage 0 to its register | 6.79 ns, 2.53 ns routing |
| 4 | solver weights RAM to the equalizer's early weights register | 6.51 ns, 2.24 ns routing |

Crossing check of seed 1:

```
crossings: gray pointer           138 nets, least slack 6.565 ns (u_fronthaul_1.message_fifo write pointer, 1.435 of 8.00 ns), 0 missed, met
crossings: handshake level        144 nets, least slack 5.920 ns (u_control.dp_counters.reply_crossing acknowledge, 2.218 of 8.14 ns), 0 missed, met
crossings: quasi-static word      761 nets, least slack 5.684 ns (u_control.tx_settings.crossing word, 2.316 of 8.00 ns), 0 missed, met
crossings: two-flop synchronizer   27 nets, least slack 3.624 ns (slot_sync_stages slot sync to the datapath, 4.514 of 8.14 ns), 2 not timed, 0 missed, met
crossings: reset assertion        190 nets, longest 4.913 ns (u_fronthaul_1.release_fifo wr_hold reset), not bounded
crossings: PASS, 1070 crossing nets in 53 instances and 18 declared crossings, 0 failures
```

## Datapath margin across the results

| Netlist | Datapath on seeds 1 to 4 (MHz) | Least margin | Longest nextpnr run |
|---|---|---|---|
| 3643829 (second result) | 132.24, 131.61, 124.52, 129.53 | 1.3 % | about 37 min |
| 4efac7a (third) | 140.65, 129.22, 143.68, 142.15 | 5.2 % | 32 min |
| 0709cec (fourth) | 128.97, 144.01, 123.06, 140.21 | 0.15 % | 35 min |
| 8ffe042 (fifth) | 151.08, 140.21, 147.21, 153.66 | 14.1 % | 25 min |

The runs shared the machine with other runs, so their times compare only
roughly. The fourth result shows how much the margin moves with the seed
while a long path is left in the image.

## Use

From seed 1's nextpnr report of the fifth result:

```
Info: 	          TRELLIS_FF:   36905/  83640    44%
Info: 	        TRELLIS_COMB:   37681/  83640    45%
Info: 	              DP16KD:     131/    208    62%
Info: 	          MULT18X18D:      97/    156    62%
Info: 	          TRELLIS_IO:      69/    365    18%
```

Per unit, from the unit netlists of commit 8ffe042
(`python3 syn/unit_resources.py`), against the requirements' estimates:

| Unit | LUT4 + 2 x CCU2C + 4 x DPR16X4 | Estimate | FF | EBR | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|
| 1 LVDS receiver and deskew (2) | 2,420 | 1,400 | 3,202 | 2 | 4 | 0 | 0 |
| 2 shift, CP removal, gain (8 paths) | 642 | 7,200 | 1,814 | 8 | 0 | 12 | 24 |
| 3 FFT (2) | 9,128 | 11,000 | 10,870 | 60 | 64 | 32 | 32 |
| 4 column combiner (2) | 1,120 | 2,000 | 2,586 | 4 | 4 | 8 | 8 |
| 8 compression, framing, MAC (2) | 3,618 | 5,600 | 2,188 | 16 | 12 | 0 | 0 |
| 9 control | 4,864 | 3,500 | 4,428 | 6 | 6 | 0 | 0 |
| 5 to 7 variant A | 12,179 | 14,000 | 10,997 | 35 | 42 | 45 | 44 |
| radio timer | 163 | 0 | 101 | 0 | 0 | 0 | 0 |

The front end holds its rotation table in EBR rather than logic, so it uses
eight EBR against an estimate of none. Where control's and the link
receivers' LUTs go is recorded in `runs/unit_use.md`.

## Placement

![Placement of seed 1 on commit 8ffe042](pnr_variant_a_placement.png)

Each tile is drawn in the colour of the unit with most cells in it: variant
red, FFTs dark blue, front ends light blue, link receivers purple, combiner
green, fronthaul orange, control yellow, timer grey. White lines are the
floorplan rectangles.

## Not checked

The routed crossing check ran on every seed of the third, fourth and fifth
results and on seed 4 of the second; seeds 1 to 3 of the second result were
not checked. The second result timed the link clocks at 122.94 MHz, derived
from the forwarded clocks' port constraints, because the LPF then named nets
that did not exist; from the third result on the LPF names the link clock
nets and nextpnr applies 122.88 MHz. No timing simulation of a routed
netlist was run.
