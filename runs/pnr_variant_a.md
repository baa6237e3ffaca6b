# First place and route of variant A

The variant-A image was synthesized unit by unit and joined
(`python3 syn/image.py synth --variant a`), then placed and routed on the
LFE5U-85F-8 in CABGA381 with the static placer, the floorplan rectangles of
`syn/floorplan.py`, the committed LPF and no allow-fail or allow-unconstrained
option (`python3 syn/image.py pnr --variant a --seed N`). The netlist of the
routed runs below was synthesized from commit f67b5dd.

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

## Crossing check on the routed image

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

## Use

From seed 4's nextpnr report:

```
Info: 	          TRELLIS_FF:   38110/  83640    45%
Info: 	        TRELLIS_COMB:   39219/  83640    46%
Info: 	              DP16KD:     131/    208    62%
Info: 	          MULT18X18D:      97/    156    62%
Info: 	          TRELLIS_IO:      69/    365    18%
```

Per unit, from the unit netlists (`python3 syn/unit_resources.py`), against
the requirements' estimates:

| Unit | LUT4 + 2 x CCU2C + 4 x DPR16X4 | Estimate | FF | EBR | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|
| 1 LVDS receiver and deskew (2) | 2,374 | 1,400 | 3,092 | 2 | 4 | 0 | 0 |
| 2 shift, CP removal, gain (8 paths) | 642 | 7,200 | 2,518 | 8 | 0 | 12 | 24 |
| 3 FFT (2) | 9,126 | 11,000 | 10,764 | 60 | 64 | 32 | 32 |
| 4 column combiner (2) | 1,077 | 2,000 | 3,059 | 4 | 4 | 8 | 8 |
| 8 compression, framing, MAC (2) | 3,636 | 5,600 | 2,188 | 16 | 12 | 0 | 0 |
| 9 control | 6,262 | 3,500 | 4,825 | 6 | 6 | 0 | 0 |
| 5 to 7 variant A | 12,444 | 14,000 | 10,890 | 35 | 42 | 45 | 44 |
| radio timer | 164 | 0 | 101 | 0 | 0 | 0 | 0 |

The front end holds its rotation table in EBR rather than logic, so it uses
eight EBR against an estimate of none. Control and the link receivers are
over their LUT estimates, mostly in setting crossings and counters.

## Placement

![Placement of seed 1 on commit 3643829](pnr_variant_a_placement.png)

Each tile is drawn in the colour of the unit with most cells in it: variant
red, FFTs dark blue, front ends light blue, link receivers purple, combiner
green, fronthaul orange, control yellow, timer grey. White lines are the
floorplan rectangles.

## Not checked

The routed crossing check ran on seed 4 of the second result only, and it
failed as recorded above. Seeds 1 to 3 were not checked. The link clock
constraints name nets `clk_link_l` and `clk_link_r` that do not exist in the
joined netlist; nextpnr warned, ignored them and derived 122.94 MHz from the
forwarded clock's port constraint, so the link clocks were timed at 122.94
MHz rather than 122.88 MHz. No timing simulation of the routed netlist was
run.
