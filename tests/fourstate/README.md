# Four-state reset run

The four-state run simulates the RTL of one image in Icarus Verilog, which
keeps X and Z where Verilator would pick 0 or 1. It asserts every reset of
the design in turn, with clocks running and a little traffic, and fails on an
unknown bit on an output pin or on a valid, enable or state register once
the checks are armed.

```
tests/fourstate/run.sh a
tests/fourstate/run.sh b
```

Each run writes into `build/fourstate/<variant>/` and ends with one line that
starts `fourstate a:` or `fourstate b:` and says `passed` or `FAILED`. The
script exits non-zero on a failed check, a failed compile, a time-out or an
RTL assertion that is not explained below.

## Stimulus

The testbench `tb_fourstate.sv` drives the board pins as follows.

| Pins | Stimulus |
|---|---|
| `ref_clk`, `osc_clk` | 30.72 MHz and 25 MHz, each stopped for 1 µs in its own window |
| `link_l_*`, `link_r_*` | forwarded clock at 245.76 MHz, the framing word 0xFF00 on the frame lane and zeros on the data lanes |
| `rgmii0_rx*`, `rgmii1_rx*` | RXC at 125 MHz, RX_CTL low and the in-band status of a 1000 Mb/s full-duplex link |
| `slot_sync` | a 100 ns pulse every 10 µs, and every 25 µs in the extended CP windows |
| `qspi_*` | register accesses with 100 ns SCK phases, as in Interface (Register access) |
| `mdio`, `qspi_io` | pull-ups |

The windows below follow one another. Each one asserts a reset, releases it
and reads SCRATCH over QSPI, and the register sweep runs at its end.

| Window | Reset |
|---|---|
| board reset | `rst_n` low for 2 µs from power-up, then the bring-up: ID read, SCRATCH written, transceiver and PHY resets released, SOFT_RESET cleared |
| SOFT_RESET link_l to rx1 | one SOFT_RESET bit at a time, set for 2 µs (seven windows) |
| ref_clk stopped | the reference PLL loses lock, which resets control, the datapath and the solver, then the bring-up again |
| osc_clk stopped | the oscillator PLL loses lock, which resets tx |
| board reset in traffic | `rst_n` low for 1 µs, then the bring-up again |
| extended CP | CP_MODE written to 1 just after a `slot_sync` pulse, so that the radio timer takes extended CP at the next slot start, then CP_MODE and TIMER_STATUS read back |
| SOFT_RESET link_l to rx1, extended CP | one SOFT_RESET bit at a time again, with extended CP in force (seven windows) |

Every `slot_sync` pulse after the first realigns the radio timer, because a
slot is 500 µs long. In normal CP the first useful sample of a slot comes
7.3 µs after its start, so symbol 0 starts in every slot. In extended CP it
comes 18.8 µs after the start, so the extended CP windows space the pulses
25 µs apart.

The PLL model (`rtl/sim/ecp5_pll.sv`) drops LOCK when its input misses two
edges, so a 1 µs stop of either clock is a loss of lock.

## Checks

The checks are armed 200 ns after the first release of `rst_n`, so that a
register without a reset has had some cycles to take a value. From then on
the testbench fails on:

- an X or Z on any of the 29 output and bidirectional pin bits, sampled
  every 0.5 ns;
- an X or Z in a listed register, at every change of the register and in a
  sweep over all of them at the end of each window;
- a register read that returns an unknown bit or a value other than the
  expected one (ID under its mask, SCRATCH as written, CP_MODE 1 and
  TIMER_STATUS running);
- a radio timer that is not running in extended CP (`running` and
  `slot_ext_cp` of `u_timer.core`), or has started no symbol of an extended
  slot, 20 µs after a pulse at the start of the extended CP windows and again
  after their resets.

Both tristate pins (`mdio` and `qspi_io`) have a pull-up in the testbench.
A released pin then reads 1, and a pin whose enable is unknown, or whose
enable is asserted with an unknown value, reads X. Checking the pin
therefore checks the enable at every sample and the value only while the
enable is asserted. Short X pulses between two samples are not seen.

A register is checked at all times after the arming, also while its own
reset is asserted, because a register with a reset holds its reset value
then and is never X.

## Register list

`registers.py` elaborates the image with Yosys (`read_slang`, `proc`,
`flatten`, `opt_dff`) from the same files that Icarus compiles, and keeps
every flip-flop whose name matches `valid`, `enable`, `en` as a whole word
between underscores, or `state`, except the power meter's filter operands
(`*.filter.update_state` and `*.filter.next_state`), which carry a path's
filter state as data and are loaded before each use, so they stay unknown
until the first symbol end. A bit that several wires carry (a port and
the net it drives) is named by the deepest of them. The script writes
`fourstate_registers.svh` into the build folder at every run, with a watch
per register and the sweep task, and `registers.txt` with the count, the
registers that have no reset and the names that Icarus cannot reach. If
Icarus cannot bind a name, `run.sh` leaves it out, lists it and compiles
again.

Memories are not checked, and neither is a field named `valid` inside a
packed struct register, because the struct is one vector under its own name.

## Results

Run with Icarus Verilog 13.0 and Yosys 0.69 on commit dce2805, whose RTL is
unchanged since commit 3d9d16e.

| Variant | Registers checked | Without reset | Cannot reach | Simulated | Compile, simulation | Result |
|---|---|---|---|---|---|---|
| A | 207 | 2 | 0 | 427.9 µs, 19 windows | 15 s, 329 s | passed |
| B | 195 | 2 | 0 | 427.9 µs, 19 windows | 14 s, 323 s | passed |

The registers without a reset are `tx_mac.tx_en` of both fronthaul ports in
both variants. No pin was unknown and every register read returned its
expected value in either variant. In extended CP the timer ran with
`slot_ext_cp` set, and it started symbol 0 of an extended slot once after
the switch and twice after the resets.

An earlier run, on the RTL of commit b408ae3 and with the first 11 windows
only, failed in variant A because `solver_core.valid_bit` had no reset.

The run was seen to fail on a copy of `skid_buffer` whose `out_valid` has
no reset:

```
mkdir -p /tmp/fourstate_fault
sed '/if (rst) begin/,/end else begin/{/out_valid   <= 1.b0;/d}' rtl/common/skid_buffer.sv \
    > /tmp/fourstate_fault/skid_buffer.sv
FOURSTATE_OVERRIDE=/tmp/fourstate_fault tests/fourstate/run.sh a
```

It then reports `u_channel0.out_valid`, `u_channel1.out_valid` and
`variant.u_variant.done_stage.out_valid` unknown 2.2 µs into the run, and
registers fed by them later (20 failures in all).

The pin check was seen to fail on a copy of `ulc_top` that drives `irq_n`
with X and gives the `mdio` driver an X enable. Both pins are reported in
every window.

The extended CP check was seen to fail on a copy of `radio_timer` that takes
normal CP at every slot start after the first:

```
mkdir -p /tmp/fourstate_fault
sed "/else if (restart || wrapped)/,/ext_cp_mode;/s/ext_cp      <= ext_cp_mode;/ext_cp      <= 1'b0;/" \
    rtl/shell/timer/radio_timer.sv > /tmp/fourstate_fault/radio_timer.sv
FOURSTATE_OVERRIDE=/tmp/fourstate_fault tests/fourstate/run.sh b
```

It then reports the timer at both checks, and the closing line counts the
two failures among the unknown events:

```
fourstate: FAIL at 277.300 us in window extended CP: radio timer after the switch: running 1, slot_ext_cp 0, 0 extended CP symbols started
fourstate b: FAILED at the simulation (status 0), registers: 195 registers checked (2 without a reset), ...
```

## Assertion messages

The link core's check that its write count moves one gray step at a time
prints an error on almost every link cycle in Icarus 13, because that
simulator miscounts `$countones` of an expression (`$countones(a ^ b)`
returns 6 for two equal 10-bit values). `run.sh` therefore checks every
message itself once the checks are armed, fails on a step of more than one
bit or an unknown count, and fails on any other RTL assertion message. The
messages before the arming come from the link domain's first cycles, before
its reset has reached the counter.

## Weaknesses

- The traffic is idle. No link joins and no frame is received or sent, so
  a register that turns unknown only with data is not exercised. The timer
  is realigned by every `slot_sync` pulse, so it starts symbol 0 of each
  slot (and symbol 1 of none), and a change of CP mode is made only while
  the timer runs, in one direction.
- The registers are found by name. A control register with another name,
  or a valid bit inside a struct, is not checked.
- The pins are sampled every 0.5 ns, so a shorter unknown pulse is missed.
