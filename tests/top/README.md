# Top-level testbench

The top-level testbench runs the whole image of variant A or B in Verilator and
checks every output frame against the bit-exact model. The model writes the
stimulus and the expected frames for a named case, and a C++ harness drives
the board pins and watches both RGMII transmit ports.

## Running a case

```
tests/top/run.sh short_a
tests/top/run.sh ci
tests/top/run.sh full
```

`ci` runs the cases marked for CI in the table below one after another, and
`full` runs every case. Each writes its log to `build/test_top/<case>.log`,
prints the closing line of each case and exits non-zero if any case fails.

The script generates the case into `build/test_top/<case>/`, builds the
simulator once for each content of the RTL and harness, and runs it from the
checkout so that the ROM files are found. Runs started together wait for one
build. Every captured frame is kept in `received_port0.txt` and
`received_port1.txt` beside the expected ones. The script exits non-zero on a failed
check, a build error, a missing file, a time-out or a run with no frame.
The last line of every run has the form `top <case>: N passed, N failed`.

| Case | Scenario | Event | Frames | CI |
|---|---|---|---|---|
| `short_a` | `top_short_a` | none, 1 slot | 24 | yes |
| `three_slots_a` | `top_three_slots_a` | none, 3 slots | 72 | |
| `frame_wrap_a` | `frame_wrap_changing_allocations` | frame wrap, 6 slots | 108 | |
| `link_clock_loss` | `top_recovery_a` | link L clock stopped for 5 µs from 250 µs into slot 1, in the DMRS symbol | 96 | |
| `link_short_loss` | `top_recovery_a` | link R clock stopped for 0.5 µs in the DMRS symbol of slot 1 | 96 | yes |
| `reset_link_l` | `top_recovery_a` | SOFT_RESET link_l in the cyclic prefix of symbol 1 of slot 1 | 96 | |
| `reset_link_r` | `top_recovery_a` | SOFT_RESET link_r in the cyclic prefix of symbol 4 of slot 1 | 96 | |
| `reset_datapath` | `top_recovery_a`, 5 slots | SOFT_RESET datapath from 160 µs into slot 1 until the slot 2 edge, messages at 10 µs | 24 optional, then 48 or 24 by outcome | |
| `reset_solver` | `top_recovery_a` | SOFT_RESET solver 250 µs into slot 1 | 96 | yes |
| `solver_reset_mid_slot` | `top_recovery_a` | SOFT_RESET solver from 366 µs into slot 1, released inside the estimator's pass | 72 | |
| `reset_tx` | `top_recovery_a` | SOFT_RESET tx 470 µs into slot 1 | 72 and 24 optional | |
| `reset_rx0` | `top_recovery_a` | SOFT_RESET rx0 across the end of a message fragment | 96 | |
| `reset_rx0_mid_frame` | `top_recovery_a` | SOFT_RESET rx0 set and cleared inside a message fragment | 96 | |
| `reset_rx1` | `top_recovery_a` | SOFT_RESET rx1 across the end of a message fragment | 96 | |
| `reset_board` | `top_recovery_a`, 5 slots | `rst_n` low for 1 µs 10 µs into slot 1, then the bring-up again | 24 optional and 48 | |
| `reset_board_mid_transfer` | `top_recovery_a`, 5 slots | as `reset_board`, with a QSPI read whose CS_N falls during the reset | 24 optional and 48 | |
| `reset_ref_lock` | `top_recovery_a`, 5 slots | `ref_clk` stopped for 1 µs 10 µs into slot 1, so the reference PLL loses lock | 24 optional and 48 | |
| `failover_silent` | `top_recovery_a` | port 0 receives nothing from 150 µs into slot 1, and the output moves to port 1 | 48 on port 0, 48 on port 1 | |
| `failover_link_down` | `top_recovery_a` | port 0's in-band status reports link down 150 µs into slot 1, and the output moves to port 1 | 24 on port 0, 72 on port 1 | yes |
| `message_worst_case_schedule` | `top_worst_schedule_a` | the message schedule with the longest legal silence on port 0 | 48 | |
| `message_bad_fcs` | `top_bad_fcs_a` | bad FCS on the second fragment of port 0's copy of the message for slot 1, port 1's copy used | 72 | yes |
| `late_weights` | `top_recovery_a` | solver done event held until 409.5 µs into every slot | 96 | |
| `message_back_to_back` | `top_largest_message_a` | largest message (16 allocations, 100 RBs) as four back-to-back fragments on both ports in every slot | 72 | |
| `message_at_boundary` | `top_largest_message_a` | largest message for slot 1 accepted by control 3.1 µs before slot 1 starts | 72 | |
| `link_long_loss` | `top_long_loss_a` | link R clock stopped for 10 ms from 74 µs into slot 1, rejoin at slot 22 | 624 | |
| `link_clock_wander` | `top_short_a` | both link clocks wander by one word (8.14 ns peak to peak, 2 ms period) | 24 | yes |
| `link_join_margin` | `top_recovery_a` | link L's marked word 12 to 14 words ahead of its read time, link R's 18 words ahead and its clock stopped for 0.5 µs in slot 1 | 96 | |

## Design review cases

The last six cases of the table above and the status check of
`link_clock_loss` cover the design review's rows 16 to 23. Besides the frame
comparison, latency and load, each checks the outcome of its row.

| Case | Check |
|---|---|
| `late_weights` | The testbench holds the done event in the solver by forcing the done crossing's write ready low until 409.5 µs into every slot, 0.5 µs before the equalizer deadline. No slot may be dropped, and symbol 0 must have left by 466.5 µs after the first sample of its slot at the pins (Specification, Latency). |
| `message_back_to_back` | The generator stops unless every fragment after the first starts on the wire as the one before it ends, on both ports. Both ports' ring-drop counters must read 0 and every slot must be bit exact. |
| `message_at_boundary` | The last fragment of the message for slot 1 is timed so that control, which takes one byte per cycle once the frame is committed, completes the message 3 µs before slot 1. The harness records each acceptance in control and requires one in the 10 µs before that boundary. |
| `link_long_loss` | `check_sinr.py` measures the per-layer SINR of the received frames of slots 0, 1, 11 and 22 to 25 against the sent symbols, and the SINR of a double-precision receiver whose covariance update is skipped in slots 1 to 21. Every gap must be within 0.5 dB. |
| `link_clock_wander` | Both sides must read joined at the end, with no loss and one join each. The wander peaks at the first join, so the phase moves a full word from the join level. |
| `link_join_margin` | Link L must never join. Its joined counter reads 0, and LINK_L_STATUS shows marker_late and a state other than joined. Link R must be declared lost before a displaced word reaches the front end and rejoin, with every frame bit exact. |
| `link_clock_loss` | The status byte of every frame of slots 1 and 2 is checked against the loss alone. The covariance bit is set in every frame of slot 1, and the lost bit of side L from symbol 4 on. |

The SINR of `link_long_loss`, in dB, received against double precision:

| Slot | State | Layer 0 | Layer 1 |
|---|---|---|---|
| 0 | before the loss | 9.26 against 9.26 | 14.22 against 14.22 |
| 1 | drop at 74 µs | 3.14 against 3.13 | 3.58 against 3.55 |
| 11 | lost | 6.87 against 6.86 | 9.09 against 9.08 |
| 22 | joined at the slot marker | 9.78 against 9.78 | 13.40 against 13.40 |
| 23 | joined | 9.33 against 9.33 | 13.27 against 13.26 |
| 24 | joined | 9.52 against 9.52 | 13.54 against 13.54 |
| 25 | joined | 9.92 against 9.91 | 14.21 against 14.21 |

These cases have the following weaknesses.

- The model drops a side on a sample boundary, but the link monitor cuts
  the stream at a word. The generator starts each outage so that the loss
  is declared on a sample boundary, and `link_clock_loss` needs its outage a
  cycle earlier than the others (`declare_cycles`). A change of one cycle in
  the monitor's detection can therefore fail a loss case without a fault.
- The SINR check alone does not catch the fault of row 18. With the update
  skipped only in the slot of the drop, the SINR after the join moves by at
  most 0.14 dB (slot 22, layer 1), so the fault is caught by the bit-exact
  comparison alone.
- In `link_clock_wander` the fill moved by one word from the join level, so
  a monitor with a band of 2 words instead of 4 would also pass.
- `late_weights` forces a signal inside the variant A hierarchy
  (`variant.u_variant.solver_unit.finish_ready`) and must follow a rename
  there. `message_at_boundary` assumes control's byte rate, and the
  acceptance window shows when that assumption no longer holds.

## Reset cases

Each reset case resets one domain in mid-traffic, or every domain through
`rst_n` or the reference PLL's loss of lock, and offers a transfer on the
domain's own port in its first cycle after the reset. The harness watches the
domain resets through the `probe_rst_*` outputs of `tb_top.sv` and acts in the
same time step, and `reset_checks.sv` reports the first clock edge of each
domain after its reset, with whether a transfer was offered and taken in
that cycle. A case fails if its domain saw no transfer offered, or if the
port took one that the Specification (Resets) says it refuses.

| Domain | Case | Transfer in the first cycle | Outcome checked |
|---|---|---|---|
| link L, link R | `reset_link_l`, `reset_link_r` | a word on the lanes in the link domain's first cycle, at step 2 of the rejoin | FIFO write not taken, side in state 2, side rejoined and counted lost and joined once |
| datapath | `reset_datapath` | a `slot_sync` edge, moved by up to 16 ns onto the release | either outcome, read from the timer; each outcome has its own frames and counter values |
| solver | `solver_reset_mid_slot` | a record word of the estimator's pass | not taken, slot dropped at the deadline, next slot restarts smoothing |
| tx | `reset_tx` | beats offered to the framer | no frame start, TX_CTL low |
| rx0, rx1 | `reset_rx0`, `reset_rx1` | a frame starting on RX_CTL | message completed and accepted |
| rx0 | `reset_rx0_mid_frame` | the tail of a frame cut by the reset | ignored to its end, FCS error counter 0 |
| control | `reset_board`, `reset_ref_lock` | CS_N falling for a read of SCRATCH | SCRATCH reads its reset value 0 and SOFT_RESET 0x04, then the bring-up runs again |
| control | `reset_board_mid_transfer` | a read whose CS_N fell during the reset | ignored, so IO stays with the pull-ups |

The datapath case writes expectations for both outcomes, because an edge this
close to the release may start the timer or be missed (Interface, Concurrent
requests). Expected frames, latency checks and register reads marked `taken`
or `refused` apply only to that outcome.

`reset_checks.sv` also binds a guard into every `async_fifo` and
`handshake_sync` instance and into the QSPI slave. The crossing guards fail a
case when a side moves a word while either side's reset is asserted, or in
the first cycle after it. The QSPI guard fails it when a register access is
served from a transfer whose CS_N fell during control's reset. Each guard was
seen to fail with a copy of the RTL in `RTL_OVERRIDE`:

| Guard | Copy | Case |
|---|---|---|
| FIFO write | `async_fifo` cleared by its write reset only | `reset_tx`, token FIFO |
| FIFO read | `async_fifo` cleared by its read reset only | `reset_link_l`, link FIFO |
| handshake send | `handshake_sync` with `src_ready` not gated by `src_up` | `reset_tx`, receive status crossings |
| handshake delivery | `handshake_sync` cleared by its source reset only | `reset_rx0`, EtherType crossings |
| QSPI | `control_qspi` without its wait for CS_N high after the reset | `reset_board_mid_transfer` |

These cases have the following weaknesses.

- The solver and datapath cases hit their first cycle through timings taken
  from the RTL (`clear_us` of `solver_reset_mid_slot` and
  `DATAPATH_RELEASE_PS` in `gen_stimulus.py`). A change of latency in
  control or the estimator moves the release, and the case then fails with
  no transfer offered or with the edge outside its 16 ns window.
- The RTL now always misses a `slot_sync` edge in the datapath's first
  cycle, so the `taken` expectations of `reset_datapath` have not passed on
  any run.
- Crossings built outside the shared modules, such as the link monitor's
  alignment levels and the training requests to the link SPI master, have no
  guard.

## Variant B cases

A case whose name ends in `_b` runs the variant B image, in which port 0
carries both beams of polarization X and port 1 those of polarization Y.
`run.sh` takes the variant from the case's scenario, so you run a B case like
any other, and `VARIANT=a` or `VARIANT=b` overrides it. `run.sh ci_b` runs the
B cases marked for CI below. Every frame of both ports is compared with the
model, DMRS symbols included.

Before it simulates a B case, the generator checks the model's frames. Both
ports must carry the same symbols and half bands in the same order, every
symbol of a slot that sends must be there, and the frame count must follow
from the allocations, less the slots whose message the case loses. It also
lays each symbol's frames on the wire at the Specification's latency budget
(Latency, 135.0 µs in variant B) and stops the case if a symbol would leave
more than 400 µs after its last sample or a port would be busy for more than
65 % of any 1 ms.

In the simulation, every case of either variant checks each sent symbol's
latency from its last sample at the pins against 400 µs, and each port's load
over the busiest 1 ms, wherever that window starts, against 65 %. A frame
holds the wire for 1,425 bytes, and only the part inside the window counts.
The two lines before the closing line of a run give the worst latency and
the worst load of each port.

| Case | Scenario | Event | Frames per port | Worst latency | Worst load | CI |
|---|---|---|---|---|---|---|
| `short_b` | `top_short_b` | none, 1 slot, link clocks 0.4 and −0.3 ppm off and wandering by 3 ns either way | 28 | 135.6 µs | 31.9 % | `ci_b` |
| `three_slots_b` | `top_three_slots_b` | none, 3 slots of 100 RBs split differently in each | 84 | 135.6 µs | 63.8 % | |
| `frame_wrap_b` | `frame_wrap_changing_allocations` | frame wrap, 6 slots, slot 2's message on port 1, none for slot 4 | 126 | 135.6 µs | 63.8 % | |
| `link_clock_loss_b` | `top_recovery_b` | link L clock stopped for 5 µs in slot 1, rejoin in slot 2 | 112 | 135.6 µs | 63.8 % | |
| `message_bad_fcs_b` | `top_bad_fcs_b` | bad FCS on fragment 1 of the message for slot 1, so slot 1 sends nothing | 56 | 135.6 µs | 31.9 % | |
| `port_link_down_b` | `top_recovery_b` | port 0 link down 50 µs into slot 1, its frames go on, slot 2's message is lost and later ones come on port 1 | 84 | 135.6 µs | 63.8 % | |
| `reset_link_l_b` | `top_recovery_b` | SOFT_RESET link_l in slot 1, a link word in its first cycle | 112 | 135.6 µs | 63.8 % | |
| `reset_link_r_b` | `top_recovery_b` | SOFT_RESET link_r in slot 1, a link word in its first cycle | 112 | 135.6 µs | 63.8 % | |
| `reset_datapath_b` | `top_recovery_b` | SOFT_RESET datapath from 160 µs into slot 1 to the next slot edge, `slot_sync` in its first cycle, messages at 10 µs, 5 slots | 56 optional, then 56 or 28 by outcome | 135.6 µs | 32.1 % | |
| `reset_solver_b` | `top_recovery_b` | SOFT_RESET solver 250 µs into slot 1, which has no effect in B and no port to access | 112 | 135.6 µs | 63.8 % | |
| `reset_tx_b` | `top_recovery_b` | SOFT_RESET tx 447.5 µs into slot 1, cutting a frame, a beat offered in its first cycle | 84 and 28 optional | 135.6 µs | 63.8 % | |
| `reset_rx0_b` | `top_recovery_b` | SOFT_RESET rx0 across the end of a fragment, a frame in its first cycle, so slot 3 sends nothing | 84 | 135.6 µs | 63.8 % | |
| `reset_rx1_b` | `top_recovery_b` | messages on port 1, SOFT_RESET rx1 across the end of a fragment, a frame in its first cycle, so slot 2 sends nothing | 84 | 135.6 µs | 63.8 % | |
| `reset_board_b` | `top_recovery_b` | `rst_n` low for 1 µs, 10 µs into slot 1, a QSPI access in control's first cycle, 5 slots | 56 and 28 optional | 135.6 µs | 63.8 % | |

The control domain is never reset alone (Specification, Resets), so
`reset_board_b` resets it with the board reset, which resets every domain.
No unit of variant B runs on the solver clock, so `reset_solver_b` checks
only that every frame is unchanged. In `reset_datapath_b` the `slot_sync`
edge in the datapath's first cycle may start the timer or be missed, and the
run checks the slots after it against the outcome that it sees.

Every B case reads COUNTER[17] and expects no reorder overrun. All but the
two cases whose reset clears the datapath counters also read COUNTER[16]
and COUNTER[18] and expect as many slots failing the beam 1 tag check as
slots without tables, which include the two timer slots ahead of the
scenario.

Symbols 0 to 4 of a slot leave 135.1 µs after their last sample, and
symbols 5 and 6 leave 135.6 µs after it. The difference is 64 datapath
cycles, which are the 16 samples by which the next slot's symbol 0 has the
longer cyclic prefix. The FFT's output of symbols 5 and 6 waits for that
symbol, which the Specification's latency budgets allow for. The
generator's own check before a B case still lays every symbol at 135.0 µs.
