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
| `reset_datapath_during_copy` | `top_copy_reset_a` | largest message for slot 4 accepted 5 µs into slot 3, SOFT_RESET datapath from 10.1 to 13.2 µs into slot 3 | 96 and 24 optional | |
| `slot_sync_step` | `top_recovery_a`, 7 slots, messages at 10 µs | `slot_sync` steps 300 µs forward 200 µs into slot 1, SOFT_RESET datapath 250 µs into slot 4 | 72 | |
| `slot_sync_glitch` | `top_recovery_a`, 8 slots, messages at 10 µs | one extra `slot_sync` edge 200 µs into slot 1, TIMER_LOAD written 100 µs and SOFT_RESET datapath 250 µs into slot 4 | 72 | |
| `full_frame_a` | `top_full_frame_a` | radio frame 1023 and slot 0 of frame 0, all 100 RBs in every slot, allocations changing every slot | 504 | |
| `mdio_phy_setup` | `top_recovery_a` | PHY setup of both PHYs over MDIO from 20 µs into slot 0, each setting read back, and an MDIO_CMD write while a read runs | 96 | |
| `trx_spi_access` | `top_recovery_a` | a write and a read of one transceiver register on each side from 20 µs into slot 0, the two sides overlapping | 96 | |
| `trx_spi_reset_link_l` | `top_recovery_a` | a link L SPI read running across SOFT_RESET link_l in the cyclic prefix of symbol 1 of slot 1 | 96 | |
| `trx_spi_reset_link_r` | `top_recovery_a` | a link R SPI read running across SOFT_RESET link_r in the cyclic prefix of symbol 4 of slot 1 | 96 | |

## Register identity

Every case reads ID and VERSION (0x00000104) at the start of its bring-up.
`short_a` and `short_b` then read BUILD at 0x00C, which must hold the ROM's
placeholder 0x00000000, because only the flow writes the build word, into
the routed bitstream. An address without a register reads 0 as well, so the
control unit test runs with a test word (0x12345671) in its own copy of the
ROM and reads it back in a single read and in a burst. With BUILD expected
as 0x00000001 in its `registers.txt`, `short_b` failed with register 0x00C
reading 0x00000000.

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
  is declared on a sample boundary. The other loss cases place the loss in a
  cyclic prefix, where a word either way is discarded, but `link_clock_loss`
  and `link_clock_loss_ext` place it inside the DMRS symbol and need their
  outage a cycle earlier (`declare_cycles`). With the default, the reader of
  `link_clock_loss_ext` passed path 0 of sample 6656 and every frame of the
  slot failed. In both cases the side is declared 10 cycles after the clock
  stops, and the clock stops about 2 ns before the link edge that would
  have written one more word. A change of one cycle in the monitor's
  detection, or of 2 ns in the link clock's phase, can therefore fail
  either case without a fault.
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

## Timer and table copy cases

These three cases cover the design review's rows 28 and 29. Slot numbers
below count from the first slot of the scenario.

| Case | Check |
|---|---|
| `reset_datapath_during_copy` | The four fragments of each copy of the message for slot 4 are spaced 30 µs apart, so that control completes the message 5 µs into slot 3, and a message must be accepted within 2 µs of that time. The datapath reset must come during the table copy, which the harness sees as table writes while the datapath is in reset. The timer is stopped when the copy ends, so control writes no tags and slot 4 must send nothing (Specification, Per-slot tables). COUNTER[16] must read 1 at the end, slots 5 and 6 must be bit exact, and the second copy of the message must count as a duplicate. Slot 1 has other allocations and weights than slot 4 and uses the bank that slot 4's message is written into, so a slot run with entries of both messages differs from the model. |
| `slot_sync_step` | From the edge 200 µs into slot 1 every edge comes 300 µs early, and both transceivers skip the rest of slot 1 and go on with slot 2. Slot 1, whose done event has not come by the edge, and the restarted slot 2, whose message went into other banks, must send nothing. 100 µs into slot 2, TIMER_STATUS must name slot 2, TIMER_LOAD slot 3 and the realignment counter 1, and 100 µs into slot 3 COUNTER[16] must read 3, the two timer slots ahead of the scenario and slot 2. Slot 3 must be bit exact. After the datapath reset in slot 4, slot 5 must send nothing, TIMER_STATUS must name slot 6 and TIMER_LOAD slot 7 100 µs into slot 6, and slot 6 must be bit exact. |
| `slot_sync_glitch` | The glitch restarts slot 1 as slot 2, and the board's next edge restarts it again as slot 3, so the timer and control run one slot ahead of the board (Interface, Counters). 100 µs into the board's slot 3, TIMER_STATUS must name slot 4, TIMER_LOAD slot 5 and the realignment counter 2. The messages for slots 3, 4 and 5 must be counted late, and no frame may leave from slot 1 to slot 5. TIMER_LOAD is then written with slot 5 and the datapath reset, after which TIMER_STATUS must name slot 6 and TIMER_LOAD slot 7, and slots 6 and 7 must be bit exact. |

The transceivers are assumed to follow a step of the board's time base, so
their slot markers stay on the board's edges. Every step is a whole number
of 24 samples (0.78125 µs), so both sides stay joined after it. A glitch
moves no transceiver.

Each case was seen to fail with a copy of the RTL in `RTL_OVERRIDE`:

| Case | Copy | Failure |
|---|---|---|
| `reset_datapath_during_copy` | `control_tables` that writes the tags whatever the timer does | slot 4 sent, COUNTER[16] reads 0 (81 checks fail) |
| `reset_datapath_during_copy` | as above, with `polarization_combiner` dropping map and weight writes during a datapath reset | slot 4 sent, COUNTER[16] reads 0 (81 checks fail) |
| `slot_sync_step` | `radio_timer` before realignments took their numbers from TIMER_LOAD | frames of slot 3 carry slot 2, TIMER_STATUS names slot 1 (34 checks fail) |
| `slot_sync_glitch` | the same `radio_timer` | TIMER_STATUS names slot 3, no message late, frames carry the wrong slot (104 checks fail) |

These cases have the following weaknesses.

- `reset_datapath_during_copy` checks only the outcome that the timing
  allows. A slot run with the whole message would be legal only if the timer
  restarted in the target slot before the copy ended, and no case covers it.
- The acceptance time of `reset_datapath_during_copy` assumes control's
  byte rate, as in `message_at_boundary`.
- Nothing checks that a side is lost and rejoins at a realignment. The
  sample grid cases lose both sides for good when the transceivers do not
  follow a step, and here the transceivers follow the step and a glitch is
  followed by a datapath reset.

## Per-unit latency

Every case checks three stages of Specification (Latency budgets) on
internal probes of `tb_top.sv`, and fails if a stage exceeds its budget or
if nothing was timed. Each FFT beat of path 3 stamps its output position, and
the port beat and the buffer write of that position's subcarrier are timed
from the stamp. The buffer is the symbol buffer in variant A and the beam
reorder buffer in variant B. The equalizer and framer are timed in variant A
only, to the commit of both frames of a symbol's first half band, from the
latest of the slot's done event at the buffer, the symbol's completion in
the buffer and the commit of the band before it. A symbol is complete at its
last buffer write, or 21 cycles after its last FFT beat if that is later,
because the beats of unallocated RBs are never written. The cycles in which
the band waits for room in the frame store are left out, because the wire
sets their pace. A run prints each stage's worst figure before its closing
lines.

| Stage | Budget | Worst, variant A | Worst, variant B |
|---|---|---|---|
| Combiner, FFT beat to port beat | 17 cycles | 17 cycles | 17 cycles |
| Combiner and buffer write, FFT beat to buffer write | 21 cycles | 21 cycles | 20 cycles |
| Equalizer and framer | 1,340 cycles | 1,337 cycles | not timed |

Each check was seen to fail on `short_a` with its budget lowered by one
cycle (16, 20 and 1,336 cycles) in the case's `timeline.txt`.

These checks have the following weaknesses.

- The equalizer and framer budget is met by 3 cycles. The budget does not
  say when a symbol that waits behind another may start, so the check starts
  it at the commit of the band before it.
- A symbol whose last RBs are unallocated is taken as complete from the
  budget of the stage before, not from a measured event.
- The probes name signals inside the combiner, the symbol buffer, the
  equalizer and both framers, and must follow a rename there. A build
  without probes (`TOP_PROBES=0`) times nothing, so every case fails.
- Verilator resolves a name through the image's variant block to variant A
  only, so the reorder buffer's writes reach `tb_top` through a module bound
  into `beam_reorder`.

## Failover cases

`failover_silent` and `failover_link_down` time the move of variant A's
output to port 1, from the loss at port 0's pins to the end of the first
frame on port 1 at its pins, and fail if it takes longer than one subframe
(1 ms). The loss is the end of port 0's last good frame in
`failover_silent`, and the link-down report of its PHY in
`failover_link_down`. A frame that leaves port 0 more than 1 ms after the
loss also fails the case. The figure is printed among the last lines of the
run, for example:

```
top failover_silent: failover 787.77 us from the loss of port 0 to the end of the first frame on port 1, limit 1000 us
```

| Case | Loss of port 0 | First frame on port 1 | Failover |
|---|---|---|---|
| `failover_silent` | 1,769.3 µs | 2,557.1 µs | 787.8 µs |
| `failover_link_down` | 1,800.0 µs | 2,057.1 µs | 257.1 µs |

In `failover_silent` control waits out the silence limit of 750 µs, and the
figure stays inside the 806.1 µs worst case of Specification (Sizes and
margins, Failover and rejoin). In `failover_link_down` the loss comes 150 µs
into the slot, and the half band in progress still leaves on port 0, so the
first frame on port 1 is symbol 0 of the next slot to send.

## Full-frame cases

`full_frame_a` and `full_frame_b` run one whole radio frame (frame 1023,
slots 0 to 19) and slot 0 of frame 0 after the wrap, with all 100 RBs
allocated in every slot. The band is split among one to four UEs in five
patterns that take turns, so every slot has other allocations, weights and
references than the slot before it, and the three table banks meet every
pattern. Every frame is compared with the model as in every other case.

Besides the per-symbol lines of every case, these two cases print the worst
latency of each symbol of the slot over the whole run, from its last sample
at the pins to its last frame leaving the pins, against the Specification's
400 µs. They also print each port's load in the 1 ms that starts at every
timer slot, and fail if any of these windows, or the busiest 1 ms wherever
it starts, is over 65 %.

| Case | Worst latency per symbol (0, 1, 2, 3, 4, 5, 6) | Load of each 1 ms in the frame | Run time |
|---|---|---|---|
| `full_frame_a` | 369.8, 344.0, 318.3, not sent, 221.2, 195.4, 169.6 µs | 54.7 % on port 0, none on port 1 | 312 s, of which 289 s simulate 11.9 ms |
| `full_frame_b` | 135.1 µs for symbols 0 to 4, 135.6 µs for 5 and 6 | 63.8 % on each port | 343 s, of which 67 s build and 253 s simulate 11.9 ms |

The run times were taken with three cases running at once on a shared
machine with a load of about 20 on 15 cores. A slot takes 10 to 12 s to
simulate, so both cases stay inside the 2,400 s time-out of `run.sh`.

The limits come from `gen_stimulus.py` through each case's `timeline.txt`
(`latency_limit_us`, `load_limit_percent` and `failover_limit_us`). Each
check was seen to fail with its limit lowered there, running the built
simulator on the edited case folder:

| Case | Edit | Failure |
|---|---|---|
| `short_a` with `frame_report` | `load_limit_percent` 20 and an empty `symbols.txt` | busiest 1 ms at 27.4 %, one window of 1 ms over 20 %, no symbol latency measured |
| `short_a` with `frame_report` | `latency_limit_us` 300 | symbols 0, 1 and 2 at 369.4, 343.6 and 317.9 µs |
| `failover_link_down` | `failover_limit_us` 200 | traffic on port 1 257.12 µs after the loss |

## Table use

Control writes the per-slot tables on the control clock while the datapath
reads them, and the banks keep the two apart in time (Specification,
Per-slot tables). Every case of both variants checks that no bank of a
per-slot table, and no entry of the weights RAM, is written while a slot
reads it. Modules bound into each consumer in `tb_top.sv` watch the write
port and the read port of the memory itself.

A bank is in use by a slot from the slot's first read of it to its last. At
every read the check compares the time of the bank's last write with the
time of the slot's first read, and fails the case if the write is later. A
read counts only where the consumer uses the word it reads, in a slot that
passed its tag check. A write of the bank's tag into the consumer's
datapath copy counts as a write of the bank, and a reset of the reading
domain ends every use.

| Table | Copies | Unit | Writer | Read counted |
|---|---|---|---|---|
| Allocation map | each polarization combiner, and in variant B the beam 1 combiner's own copy | bank (`bank3`) | control | a beat of an occupied subcarrier |
| Beam 0 weights | each polarization combiner | bank (`bank3`) | control | a beat of an allocated RB |
| Beam 1 weights (variant B) | each polarization combiner of beam 1 | bank (`bank3`) | control | a beat of an allocated RB |
| Weight signatures (variant A) | estimator | bank (`bank3`) | control | the walk's fetch for an allocated RB |
| DMRS references (variant A) | estimator | bank (`bank2`) | control | the walk's read of an allocated RB |
| Weights RAM (variant A) | solver | entry (slot parity, RB, layer) | solver | an equalizer read of an allocated RB |

A failure names the table, the bank or entry, the slot that reads it and the
checking instance, for example:

```
FAIL table use: allocation map bank 2 written at 1322.249 us while frame 0 slot 0 reads it, from 1229.281 us and again at 1322.257 us (TOP.tb_top.dut.u_combiner.x_combiner.table_use.map_use)
```

At the end of a run each copy prints its slot uses, reads and writes. The
case fails unless every copy of each table of its variant was read in at
least one slot, which is 7 copies in variant A and 8 in variant B, so a bind
that no longer attaches fails the case instead of passing it.

Both checks were seen to fail on `three_slots_a` with a copy of
`control_tables` in `RTL_OVERRIDE`:

| Copy | Failure |
|---|---|
| every `bank3` write of the message, its tag included, into the arrival slot's bank instead of the next one | no slot passes its tag check, so no copy of any table is read (5 table checks fail) |
| map, weights and signatures into the arrival slot's `bank3`, tags into the right bank | the map and weights of both polarization combiners written while slot 0 and slot 1 read them (8 checks fire) |

With the RTL of the checkout no table check fired in any case of the full
list.

These checks have the following weaknesses.

- A write that lands in a bank after the slot's tables were written but
  before its first read is not caught here. In the second copy above the
  signatures of the next slot overwrite those of the running slot before
  its estimator walk, and only the frame comparison catches it.
- The signature and reference reads are taken from the estimator's walk and
  delayed by one flop to the cycle in which the memory reads them. Each
  bound module follows the RTL names of its consumer (`block_*` and
  `select_*` in the combiner, the walk in the estimator, `stage_valid` and
  `stage_zero` in the equalizer) and must follow a rename there.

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
- The tx cases find a beat in the framer's first cycle only while the
  equalizer has a symbol waiting for the frame store. In extended CP that
  holds for resets started from 430.5 to 451 µs into the slot, because by
  470 µs symbol 3 is already whole in the store, which the reset flushes,
  and symbol 4 is not ready. `reset_tx_ext` therefore starts its reset at
  441 µs instead of the 470 µs of `reset_tx`. A change of latency in the
  FFT, equalizer or framer moves this window.
- The RTL now always misses a `slot_sync` edge in the datapath's first
  cycle, so the `taken` expectations of `reset_datapath` have not passed on
  any run.
- Crossings built outside the shared modules, such as the link monitor's
  alignment levels and the training requests to the link SPI master, have no
  guard.

## MDIO and transceiver SPI cases

The last four cases of the first table run the management interfaces in
mid-traffic, and every frame is compared with the model as in every other
case. Slot numbers count from the first slot of the scenario.

Two clause 22 PHY models, one per port at PHY addresses 1 and 2, share the
MDIO pin with its pull-up (`mdio_phy.h`). A PHY answers only while its
`phyx_rst_n` is high, and it launches each bit of a read 300 ns after the
rising MDC, the latest that clause 22 allows. The transceiver models of
`transceiver.h` are the SPI slaves. They drive MISO 10 ns after a falling
SCLK and release it to the FPGA's pull-down while CS_N is high and until
the reply starts. In every case of either variant, a protocol fault fails
the run:

- on MDIO, a preamble that is not 32 ones driven by the FPGA, a start other
  than 01, an opcode that is neither read nor write, a write turnaround
  other than 10, the FPGA releasing MDIO in a write or before a read's
  turnaround, or driving it from a read's turnaround on, a turnaround bit
  from the PHY not seen as 0, the FPGA and a PHY driving at once, an MDIO
  change within 10 ns of a rising MDC, and an MDC period more than 1 % off
  1.92 MHz or a phase under 160 ns;
- on each transceiver SPI, CS_N changing while SCLK is high, or MOSI
  changing while SCLK is high or at its rising edge.

Each slave also logs its transactions, and the harness compares the logs
in order with the case's `mdio_expected.txt` and `spi_expected.txt`. Every
case writes `mdio_expected.txt`, which is empty outside `mdio_phy_setup`,
so an MDIO transaction that no case asked for fails the run. A `poll` line
in `registers.txt` reads a register again until it shows a value under a
mask, and fails the case if that takes longer than its limit in µs.

| Case | Check |
|---|---|
| `mdio_phy_setup` | Each PHY gets the six writes of Hand-off (PHY setup), in that order, and each setting is read back through MDIO_STATUS after busy reads 0, 24 transactions in all. At the end each PHY model must hold the values that the Hand-off gives in registers 0, 4, 9 and 20 to 22, under the bits that it names (12 comparisons). MDIO_CMD is then written while a read of register 4 of port 0's PHY runs. MDIO_STATUS must read busy before and after that write, MDIO_CMD must still hold the read, and IRQ_STATUS bit 13 must read 0 until the read ends and 1 after it. No frame may carry the write, and register 4 must still read 0x0001 in the read that follows (Interface, Concurrent requests). |
| `trx_spi_access` | Both sides run at divider 15 (SCLK 1.92 MHz), so that a transaction lasts 12.5 µs, and link R's write starts while link L's runs. LINK_R_SPI_CTRL must read 1 during link R's write, and a write of LINK_R_SPI_DATA then must be ignored (Interface, Registers). After the writes both LINK_x_SPI_DATA must read 0, because MISO stays low, and IRQ_STATUS bits 11 and 12 must be set. After the reads they must hold the values written (0x55 on link L, 0xC3 on link R). Each transceiver must see its two training transactions of the first join, the write and the read, and nothing else. |
| `trx_spi_reset_link_l`, `trx_spi_reset_link_r` | The side's test register is written in slot 0 at divider 15, and a read of it is started 6.4 µs before the SOFT_RESET write of `reset_link_l` or `reset_link_r`. The harness requires the side's CS_N to be low when its link domain enters reset. The read must end with all 24 bits, LINK_x_SPI_DATA must then hold the register's value and the side's IRQ_STATUS bit must be set. The transceiver must see the read and then the training pair of the rejoin, and the side must be lost, rejoin and read joined at the end, with every frame bit exact. The other side must see only the training pair of its first join. |

The PHY model holds the clause 22 registers 0 to 6, 9, 10 and 15 with the
usual values of a 1000BASE-T PHY after reset, and registers 20 to 22 at the
Hand-off's assumed addresses, each 0x0000 after reset. Registers 1, 2, 3, 5,
6, 10 and 15 are read only, only the named bits of registers 20 to 22 take a
write, the reset and restart bits of register 0 clear themselves, and every
other address reads 0 and ignores writes.

Each check was seen to fail once, with a copy of the RTL in `RTL_OVERRIDE`,
a copy of the harness, or an edited case folder run on the built simulator:

| Case | Change | Failure |
|---|---|---|
| `mdio_phy_setup` | PHY model that drives 1 in the second turnaround bit | turnaround bit not seen as 0 in all 14 reads |
| `mdio_phy_setup` | `control_mdio` that drives MDIO through the first turnaround bit of a read | FPGA drives MDIO after a read's address, in all 14 reads |
| `mdio_phy_setup` | `control` that takes an MDIO_CMD write while busy | MDIO_CMD reads the ignored write (0x010401E1) instead of the running read (0x81040000) |
| `mdio_phy_setup` | register 4 expected as 0x0002 in one line of `mdio_expected.txt`, register 9 as 0x0300 in one read of `registers.txt` | that transaction and that read fail |
| `mdio_phy_setup` | port 0's PHY written 0x0000 in register 21, with its read-back and its lines of `mdio_expected.txt` edited to match | phy 0 register 21 holds 0x0000 after the set-up (1 check fails) |
| `trx_spi_access` | `control` that takes a LINK_x_SPI_DATA write while busy | LINK_R_SPI_DATA reads 0x0000DEAD |
| `trx_spi_access` | `link_spi` that changes MOSI at the rising SCLK | MOSI changes at every rising edge, no side joins (649 checks fail) |
| `trx_spi_access` | link L's write expected as 0x56 in `spi_expected.txt` | that transaction fails |
| `trx_spi_reset_link_l` | the read started after the SOFT_RESET writes in `registers.txt` | link L's CS_N is high when its domain enters reset |

A line-coverage build (`--coverage-line`, as in the release run) of
`mdio_phy_setup`, `trx_spi_access` and `trx_spi_reset_link_l` reached every
coverage point of `control_mdio.sv` (20) and `link_spi.sv` (36), and the
MDIO_CMD, MDIO_STATUS and LINK_x SPI register lines of `control.sv`.

Interface does not say what a reset of the side's link domain does to a
transaction that you started. The SPI masters run in the control domain,
which no SOFT_RESET bit resets (Specification, Resets), so the two reset
cases expect the transaction to finish and the rejoin's training to wait for
it, as for any transaction that the link state machine meets (Interface,
Concurrent requests). The RTL does this.

These cases have the following weaknesses.

- Registers 20 to 22 are assumed figures of the Hand-off. The case shows
  that the set-up writes the stated values through the MDIO master, not
  that a given PHY takes them.
- The PHY model's registers do not act on its RGMII side. A real PHY
  reports link down after a restart of autonegotiation, which in variant A
  moves the output to port 1 (Hand-off, PHY setup), so the case runs the
  setup in mid-traffic to exercise the MDIO master rather than in the order
  of the bring-up. The bring-up of every other case runs no MDIO
  transaction. No case runs an MDIO transaction while port 0 reports link
  down, and no MDIO case writes FAILOVER_CTRL.
- The PHY answers only at the latest time that clause 22 allows. A PHY that
  answers at once, which tests the FPGA's hold instead, is not run.
- The cut read is placed by the pace of the QSPI program. A change of that
  pace can move it out of the transaction, which the CS_N check then
  reports.
- No case of variant B runs MDIO or transceiver SPI transactions, and no
  case starts a transaction of its own while a training transaction runs.

## Variant B cases

A case whose name ends in `_b` runs the variant B image, in which port 0
carries both beams of polarization X and port 1 those of polarization Y.
`run.sh` takes the variant from the case's scenario, so you run a B case like
any other, and `VARIANT=a` or `VARIANT=b` overrides it. `run.sh ci_b` runs the
B cases marked for CI below. Every frame of both ports is compared with the
model, DMRS symbols included.

The DU sends each message on both ports, as in variant A (Interface), unless
the scenario names the ports of a message. Control takes the first good copy
and counts the other as a duplicate, so a B case loses a slot only when both
copies fail or the scenario sends one copy.

Before it simulates a B case, the generator checks the model's frames. Both
ports must carry the same symbols and half bands in the same order, every
symbol of a slot that sends must be there, and the frame count must follow
from the allocations, less the slots whose message the case loses, or the
case stops. It also lays each symbol's frames on the wire at the
Specification's latency budget, with the FFT's last beats waiting for the
cyclic prefixes of the two symbols after it (Specification, Solver budget).
The predicted worst latency and busiest 1 ms load go to the harness in
`timeline.txt` (`predicted_latency_us`, `predicted_load_percent`), which
prints them and fails the case if a symbol would leave more than 400 µs
after its last sample or a port would be busy for more than 65 % of any
1 ms. The simulation still runs, so the RTL's own figures are measured as
well.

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
| `message_bad_fcs_b` | `top_bad_fcs_b` | bad FCS on fragment 1 of both copies of the message for slot 1, so slot 1 sends nothing | 56 | 135.6 µs | 31.9 % | |
| `port_link_down_b` | `top_recovery_b` | port 0 link down 50 µs into slot 1, its frames go on, and port 1's copies of the messages from slot 2 on are taken | 112 | 135.6 µs | 63.8 % | |
| `reset_link_l_b` | `top_recovery_b` | SOFT_RESET link_l in slot 1, a link word in its first cycle | 112 | 135.6 µs | 63.8 % | |
| `reset_link_r_b` | `top_recovery_b` | SOFT_RESET link_r in slot 1, a link word in its first cycle | 112 | 135.6 µs | 63.8 % | |
| `reset_datapath_b` | `top_recovery_b` | SOFT_RESET datapath from 160 µs into slot 1 to the next slot edge, `slot_sync` in its first cycle, messages at 10 µs, 5 slots | 56 optional, then 56 or 28 by outcome | 135.6 µs | 32.1 % | |
| `reset_solver_b` | `top_recovery_b` | SOFT_RESET solver 250 µs into slot 1, which has no effect in B and no port to access | 112 | 135.6 µs | 63.8 % | |
| `reset_tx_b` | `top_recovery_b` | SOFT_RESET tx 447.5 µs into slot 1, cutting a frame, a beat offered in its first cycle | 84 and 28 optional | 135.6 µs | 63.8 % | |
| `reset_rx0_b` | `top_recovery_b` | SOFT_RESET rx0 across the end of a fragment, a frame in its first cycle, port 1's copy of the message for slot 3 taken | 112 | 135.6 µs | 63.8 % | |
| `reset_rx1_b` | `top_recovery_b` | messages on port 1, SOFT_RESET rx1 across the end of a fragment, a frame in its first cycle, so slot 2 sends nothing | 84 | 135.6 µs | 63.8 % | |
| `reset_board_b` | `top_recovery_b` | `rst_n` low for 1 µs, 10 µs into slot 1, a QSPI access in control's first cycle, 5 slots | 56 and 28 optional | 135.6 µs | 63.8 % | |
| `b_reorder_overrun` | `top_recovery_b` | channel 1's framer ready held low for 90 µs from the end of symbol 2 of slot 2, so symbol 4 is discarded | 108 | 222.9 µs | 63.8 % | |
| `b_beam_disagree` | `top_recovery_b`, messages on both ports at 10 µs | SOFT_RESET datapath between the two combiners' takes of slot 1's tag, released 250 µs into slot 0 | 56 | 135.6 µs | 63.8 % | |
| `b_port0_link_down` | `top_recovery_b`, 14 slots, messages on both ports | port 0 link down for 5 ms from 250 µs into slot 1 | 392 | 135.6 µs | 63.8 % | |
| `full_frame_b` | `top_full_frame_b` | as `full_frame_a` | 588 | 135.6 µs | 63.8 % | |

The control domain is never reset alone (Specification, Resets), so
`reset_board_b` resets it with the board reset, which resets every domain.
No unit of variant B runs on the solver clock, so `reset_solver_b` checks
only that every frame is unchanged. In `reset_datapath_b` the `slot_sync`
edge in the datapath's first cycle may start the timer or be missed, and the
run checks the slots after it against the outcome that it sees.

Every B case reads COUNTER[17] and expects no reorder overrun, except
`b_reorder_overrun`, which expects one. All but the
two cases whose reset clears the datapath counters also read COUNTER[16]
and COUNTER[18] and expect as many slots failing the beam 1 tag check as
slots without tables, which include the two timer slots ahead of the
scenario. `b_beam_disagree` expects its own values, given below.

Symbols 0 to 4 of a slot leave 135.1 µs after their last sample, and
symbols 5 and 6 leave 135.6 µs after it. The difference is 64 datapath
cycles, which are the 16 samples by which the next slot's symbol 0 has the
longer cyclic prefix. The FFT's output of symbols 5 and 6 waits for that
symbol, which the Specification's latency budgets allow for, and the
generator's own check lays them at 135.5 µs and the others at 135.0 µs.

## Variant B review cases

The last three B cases cover the design review's rows 24, 25, 27 and 43.
Besides the frame comparison, latency and load, each checks the outcome of
its rows.

| Case | Check |
|---|---|
| `b_reorder_overrun` | The testbench forces the in_ready of port 1's framer low for 90 µs, from 2 µs before the last beat of symbol 2 reaches the beam reorder. Symbol 2's bank is then still unread when symbol 4 arrives and free again for symbol 5 (Specification, Reorder overrun). The 4 frames of symbol 4 must be missing on both ports and every other frame bit exact. COUNTER[17] must read 1, IRQ_STATUS bit 8 must read 0 before the stall and 1 in a read started 6 µs after the overrun strobe, and it must stay 0 once cleared. |
| `b_beam_disagree` | The message for slot 1 goes into bank 0, which the restarted timer gives slot 1. The harness holds the last SCK edge of the SOFT_RESET write until control puts the message's tag on the table bus and raises it 1 ns later, so the datapath enters reset after the shell combiner has sent the tag into its handshake and before the beam 1 combiner has taken it from its queue (Interface, Concurrent requests). Slot 1 must send nothing, and COUNTER[16], COUNTER[18] and COUNTER[28] must read 1, 0 and 7 after the reset. Slots 2 and 3 must be bit exact, and both copies of every message must count as one accepted and one duplicate. |
| `b_port0_link_down` | The DU sends every message on both ports. Port 0's PHY reports link down for 5 ms, so port 0's copies of the messages for slots 3 to 12 are lost. Both ports' frames must be bit exact, with one duplicate counted for each of slots 0, 1, 2 and 13. During the outage PORT0_STATUS must read link 0 and lost 0, PORT1_STATUS link 1 and lost 0, FAILOVER_STATUS 0, COUNTER[19] 0 and IRQ_STATUS bit 5 0, and PORT0_STATUS must read link 1 after it. |

Each case was seen to fail with a copy of the RTL in `RTL_OVERRIDE`:

| Case | Copy | Failure |
|---|---|---|
| `b_reorder_overrun` | `beam_reorder` that writes a symbol into a bank still being read | symbol 2 overwritten on port 1 and symbol 4 sent, no overrun, so the IRQ_STATUS read never starts (106 checks fail) |
| `b_beam_disagree` | `variant_b_status` that does not count disagreements | COUNTER[28] reads 0 |
| `b_port0_link_down` | `control` that fails over in variant B too | FAILOVER_STATUS reads 0x11, COUNTER[19] 1 and IRQ_STATUS bit 5 is set (5 checks fail, every frame still matches) |

These cases have the following weaknesses.

- `b_beam_disagree` hits a window of two control cycles. The datapath enters
  reset at the fourth control edge after the SCK edge, which is the later of
  the two edges that give this outcome. It relies on control's QSPI path and
  on the beam 1 combiner seeing each table write 2 control cycles after the
  shell combiner. One more cycle in the QSPI path, or one fewer between the
  combiners, moves the reset out of the window, and the case then fails on
  its counters and frames.
- The IRQ_STATUS read of `b_reorder_overrun` fetches the register about
  1.2 µs after it starts, so it checks bit 8 within about 7.2 µs of the
  overrun strobe, not 6 µs.
- `b_reorder_overrun` times the stall from the Specification's FFT latency
  of 76.5 µs. The stall leaves about 30 µs of margin on either side before a
  second symbol is lost or none is.


## CP mode change cases

These cases change the CP mode in mid-traffic. Each runs a scenario with a
`cp_changes` list in its overrides, so that scenario slot 2 takes the other
mode, and runs three slots or more after it. The generator writes CP_MODE
150 µs before the start of slot 2, or half way into slot 1 where a
`slot_sync` step cuts it shorter, and reads it back. That is well clear of
the 2 µs before a boundary in which either mode may apply (Interface,
Registers), so slot 2 is the first slot in the new mode. The model takes
each slot's own mode, so the transceivers' samples carry each slot's own
symbol layout from slot 2 on, and the expected frames and their mode bit,
each symbol's last sample, the header status checks and the symbol 0 limits
all follow it.

Every frame of both ports is compared with the model. Each case also gives
the frame report of `full_frame_a`, with the load of the 1 ms from each
timer slot checked against 65 %, and one line per CP mode with the worst
latency of each symbol, for example:

```
top cp_change_to_ext_a: extended CP worst latency per symbol in us: 0:346.34 1:308.60 3:187.53 4:159.12 5:159.12
```

| Case | Copy of | Change | Event | Frames per port | CI |
|---|---|---|---|---|---|
| `cp_change_to_ext_a` | `full_frame_a`, 6 slots | normal to extended | none, 100 RBs in every slot | 128 | |
| `cp_change_to_normal_a` | `full_frame_a_ext`, 6 slots | extended to normal | none, 100 RBs in every slot | 136 | |
| `cp_change_to_ext_b` | `full_frame_b`, 6 slots | normal to extended | none, 100 RBs in every slot | 152 | |
| `cp_change_to_normal_b` | `full_frame_b_ext`, 6 slots | extended to normal | none, 100 RBs in every slot | 160 | |
| `cp_change_sync_step` | `slot_sync_step`, 8 slots | normal to extended | CP_MODE written 100 µs into slot 1, half way to the step, so the slot that the step restarts takes the new mode | 84 | |
| `cp_change_sync_step_b` | `slot_sync_step` on `top_recovery_b`, 8 slots | normal to extended | as `cp_change_sync_step`, with the step 147.7 µs into slot 1, in the middle of symbol 2's cyclic prefix at the reader | 132, of which 24 of slot 4 optional | |
| `cp_change_sync_step_split_b` | `slot_sync_step` on `top_recovery_b`, 8 slots | normal to extended | as `cp_change_sync_step`, with the step 200 µs into slot 1, inside symbol 2 | 132, of which 24 of slot 4 optional | |
| `cp_change_link_rejoin` | `link_short_loss`, 6 slots | normal to extended | link R lost in slot 1, rejoining at the marker of slot 2 | 128 | |
| `cp_change_link_rejoin_b` | `link_clock_loss_b_ext`, 6 slots | extended to normal | link L lost in slot 1, rejoining at the marker of slot 2 | 160 | |
| `cp_change_late_weights` | `late_weights`, 6 slots | normal to extended | done event held until 409.5 µs into every normal slot and 420.5 µs into every extended one | 128 | |
| `cp_change_late_weights_to_normal` | `late_weights_ext`, 6 slots | extended to normal | as `cp_change_late_weights` | 136 | |

In both B cases symbols 0 and 1 of slot 1 must leave and match the model,
and no later symbol of slot 1 may leave, as Realignment cases below
describes. In `cp_change_sync_step_b` symbol 2 has not started when the
step comes. In `cp_change_sync_step_split_b` the step comes inside symbol
2, which the front end marks with bank3 3. The frames of slot 4 stay
optional, because variant B sends a symbol as soon as its FFT ends, so
frames of the slot that the datapath reset cuts may leave before it.

In the two late-weights cases the weights of slot 1, the last slot before
the change, come at its deadline, as in every other slot. Symbol 0 must have
left by 466.5 µs into a normal slot and 477.5 µs into an extended one, and
the harness takes each timer slot's own limit from `symbol0_limit_slots`.

Each case was seen to fail on an edited copy of its folder, run on the
built simulator:

| Case | Edit | Failure |
|---|---|---|
| `cp_change_to_ext_a` | the CP_MODE write and its read back removed | every frame from slot 2 on differs from byte 14, the mode bit (113 checks fail) |
| `cp_change_to_ext_a` | `ext_slots` naming no slot of the run | no extended CP symbol timed |
| `cp_change_late_weights` | the symbol 0 limit of the first extended slot lowered to 470 µs | symbol 0 of timer slot 4 left 476.84 µs into its slot |
| `cp_change_to_normal_b` | `predicted_load_percent` set to 66.2 | predicted load 66.2 % |
| `cp_change_sync_step_b` | the model's four frames of slot 1 symbol 2 added to each port's expected frames | the frames of slot 3 arrive where slot 1 symbol 2 is expected, and every later frame is compared one symbol out of step (70 checks fail) |
| `cp_change_sync_step_split_b` | as for `cp_change_sync_step_b`, symbol 2 being the split symbol | as for `cp_change_sync_step_b` (70 checks fail) |

These cases have the following weaknesses.

- In `cp_change_sync_step` the slot that the step restarts sends nothing,
  because its message went into other banks. Its own mode is therefore not
  seen at the pins, and a timer that took CP_MODE at the slots it reaches by
  itself but not at a realignment would pass as well, with slot 3 in the new
  mode either way.
- The change always comes at scenario slot 2, once in each case, and no
  case writes CP_MODE inside the 2 µs in which either mode may apply, or
  changes the mode in two slots running.
- The late-weights cases hold the done event in every slot, so a fault that
  needs late weights in the last slot before the change alone, with timely
  weights after it, is not singled out.

## Realignment cases

These cases step `slot_sync` inside a symbol, so that the realignment splits
the symbol entering the front ends (Specification, Radio timer). They are
copies of `slot_sync_step` with another step and are kept in their own list
(`realign_cases` in `run.sh`), appended to the full set after the CP mode
change cases.

| Case | Copy of | Event | Frames per port | CI |
|---|---|---|---|---|
| `sync_step_split_a` | `slot_sync_step` | step 452.3 µs into slot 1, inside symbol 6 at the reader, after the slot's done event and in the second half of the slot | 112 | |
| `sync_step_split_sym0_b` | `slot_sync_step` on `top_recovery_b` | step 41.4 µs into slot 1, inside symbol 0 | 112, of which 28 of slot 4 optional | |
| `sync_step_split_b_ext` | `slot_sync_step` on `top_recovery_b` in extended CP | step 311.7 µs into slot 1, inside symbol 3, in the second half of the slot | 128, of which 24 of slot 4 optional | |

The generator derives the expected frames of every case with a step, these
three and the step cases above, from the rule of Interface (Counters). The
realign pulse reaches the front ends 6 datapath cycles after an edge on the
sample grid, one cycle before the slot start from which the read origin of
267 cycles is counted. A symbol of the cut slot is expected if the reader has passed its
last sample before that pulse, and the symbol then entering and every later
one are not. The restarted slot loses each symbol whose start comes while
the split symbol still enters. Variant A sends the symbols of the cut slot
only if its done event came before the edge. The generator takes that as
true for a step after the deadline (410 µs, 421 µs in extended CP) and as
false for one before the FFT output of the DMRS symbol is complete (364.7
µs, 352.7 µs). It stops on a step between the two, and on one within 8
cycles of a symbol's last sample or of a start of the restarted slot,
where the synchronizer's phase decides. A copy of the restarted slot's
message that control completes after the edge counts as late. In the first
half of a slot the restarted slot keeps the banks of the cut slot and is
missing, and in the second half it runs with its own tables.

| Case | Check |
|---|---|
| `sync_step_split_a` | Symbols 0, 1, 2, 4 and 5 of slot 1 must leave and symbol 6 must not. The timer steps its banks, so the restarted slot 2 runs with its tables, and it must send symbols 1, 2, 4, 5 and 6, because the front end drops its symbol 0. 100 µs into slot 3, COUNTER[16] must read 2, the two timer slots ahead of the scenario. The rest is checked as in `slot_sync_step`. |
| `sync_step_split_sym0_b` | Slot 1 must send nothing. The split symbol 0 is the first symbol of slot 1 to reach the combiners, so slot 1 counts as missing. IRQ_STATUS bit 7 is cleared 20 µs before the edge and must then read 0. 114.4 µs after the edge, after the split symbol's tag check and before that of the restarted slot, which comes when its second symbol enters the FFT, bit 7 must read 1 and COUNTER[16] and COUNTER[18] must read 3. 100 µs into slot 3 they must read 4, with the restarted slot. Both copies of the message for slot 2 complete after the edge and must count as late. |
| `sync_step_split_b_ext` | Symbols 0 to 2 of slot 1 must leave and symbols 3 to 5 must not. The restarted slot 2 runs with its tables and must send symbols 1 to 5, because the front end drops its symbol 0. COUNTER[16] and COUNTER[18] must read 2 100 µs into slot 3. |

Each case was seen to fail with a copy of the RTL in `RTL_OVERRIDE`, a
`frontend` that ignores `realign`:

| Case | Failure |
|---|---|
| `sync_step_split_a` | symbol 6 of slot 1 sent where slot 2 symbol 1 is expected (89 checks fail) |
| `sync_step_split_sym0_b` | symbol 0 of slot 1 sent, IRQ_STATUS bit 7 reads 0 and COUNTER[16] and COUNTER[18] read 2 and 3 in place of 3 and 4 (161 checks fail) |
| `sync_step_split_b_ext` | symbol 3 of slot 1 sent where slot 2 symbol 1 is expected (180 checks fail) |
| `cp_change_sync_step_split_b` | symbol 2 of slot 1 sent where slot 3 symbol 0 is expected (191 checks fail) |

These cases have the following weaknesses.

- Every step of these cases is a whole number of samples. Steps at the
  other phases to the grid are run by the sample grid cases below.
- The symbol before a split one waits in the FFT for the first symbol that
  the front end accepts after the split one (Specification, Latency), so it
  leaves later than the Specification's estimate for variant B. In
  `sync_step_split_sym0_b` symbol 6 of slot 0 left 176.99 µs after its last
  sample, and in `sync_step_split_b_ext` symbol 2 of slot 1 220.74 µs after
  it, both under 400 µs. The generator's own latency figure does not
  include this wait.
- The IRQ_STATUS read of `sync_step_split_sym0_b` relies on the FFT's
  output order. A combiner that checked the tag at the start of a symbol's
  input would still pass, since the restarted slot's first check comes
  71.4 µs after the split symbol's.

## Sample grid cases

These cases move `slot_sync` off the sample grid (Specification, Radio
timer) in both variants and both CP modes, and compare every frame with the
model. The timer must restart each cut slot on the grid cycle nearest its
edge, keep the edge's phase and realign no more until the next step. They
are kept in their own list (`grid_cases` in `run.sh`), appended to the full
set after the fault cases, the marker and wide wobble cases follow in
`marker_cases`, and the join margin cases in `marker_limit_cases`. Every message arrives 10 µs into the slot before its own, so
each is complete before a step cuts that slot.

| Case | Scenario | Edges | Frames per port | CI |
|---|---|---|---|---|
| `sync_phase_a` | `top_recovery_a`, 17 slots | four steps of the time base, each followed by three slots at its phase: phase +1 200.7 µs into slot 1, +2 300.0 µs into slot 5, −1 147.7 µs into slot 9 and 0 452.2 µs into slot 13 | 276 | |
| `sync_phase_a_ext` | `top_recovery_a`, 17 slots, extended CP | as `sync_phase_a`, with the third step 177.2 µs into slot 9 | 228 | |
| `sync_phase_b` | `top_recovery_b`, 17 slots | as `sync_phase_a` | 356 | |
| `sync_phase_b_ext` | `top_recovery_b`, 17 slots, extended CP | as `sync_phase_a_ext` | 304 | |
| `sync_wobble_a` | `top_recovery_a`, 8 slots | a step to phase +2 300.0 µs into slot 1, then from slot 3 on edges at +3, +2, +1, +2 and so on to the grid | 164 | |
| `sync_wobble_a_ext` | `top_recovery_a`, 8 slots, extended CP | as `sync_wobble_a` | 136 | |
| `sync_wobble_b` | `top_recovery_b`, 8 slots | as `sync_wobble_a` | 208 | |
| `sync_wobble_b_ext` | `top_recovery_b`, 8 slots, extended CP | as `sync_wobble_a` | 176 | |
| `sync_trial_452_a` | `top_recovery_a`, 5 slots | one step 452.2 µs into slot 1, which both transceivers follow | 112 | yes |
| `sync_trial_452_a_ext` | `top_recovery_a`, 5 slots, extended CP | as `sync_trial_452_a` | 92 | |
| `sync_trial_452_b` | `top_recovery_b`, 5 slots | as `sync_trial_452_a` | 132 | |
| `sync_trial_452_b_ext` | `top_recovery_b`, 5 slots, extended CP | as `sync_trial_452_a` | 112 | |
| `sync_trial_452_fixed_a` | `top_recovery_a`, 5 slots | the step of `sync_trial_452_a`, with both transceivers keeping their markers | 112 | |
| `sync_trial_452_fixed_a_ext` | `top_recovery_a`, 5 slots, extended CP | as `sync_trial_452_fixed_a` | 92 | |
| `sync_trial_452_fixed_b` | `top_recovery_b`, 5 slots | as `sync_trial_452_fixed_a` | 132 | |
| `sync_trial_452_fixed_b_ext` | `top_recovery_b`, 5 slots, extended CP | as `sync_trial_452_fixed_a` | 112 | |
| `sync_marker_early_a` | `top_recovery_a`, 5 slots | a step of 1,469.4375 samples 452.2 µs into slot 1, at phase −1, which both transceivers round up | 112 | |
| `sync_marker_late_a` | `top_recovery_a`, 5 slots | a step of 1,468.5625 samples 452.2 µs into slot 1, at phase +2, which both transceivers round down | 112 | yes |
| `sync_marker_early_b` | `top_recovery_b`, 5 slots | as `sync_marker_early_a` | 132 | |
| `sync_marker_late_b` | `top_recovery_b`, 5 slots | as `sync_marker_late_a` | 132 | |
| `sync_wobble_minus_one_a` | `top_recovery_a`, 8 slots | a step to phase −1 300.0 µs into slot 1, then from slot 3 on edges 2 cycles before, on and 2 cycles after the kept phase in turn | 164 | yes |
| `sync_wobble_minus_one_b_ext` | `top_recovery_b`, 8 slots, extended CP | as `sync_wobble_minus_one_a` | 176 | |
| `sync_wobble_zero_a_ext` | `top_recovery_a`, 8 slots, extended CP | as `sync_wobble_minus_one_a`, with the step to phase 0 | 136 | |
| `sync_wobble_zero_b` | `top_recovery_b`, 8 slots | as `sync_wobble_zero_a_ext` | 208 | |
| `sync_marker_limit_late_a` | `top_recovery_a`, 5 slots | as `sync_marker_late_a`, with both transceivers marking sample 15,304 of the slot before and both offsets at 8, link R at the lower limit of the join margin | 112 | |
| `sync_marker_limit_early_a` | `top_recovery_a`, 5 slots | as `sync_marker_early_a`, with both transceivers marking sample 61 and both offsets at 125, link L at the upper limit of the join margin | 112 | |
| `sync_marker_latency_late_a` | `top_recovery_a`, 5 slots | as `sync_marker_late_a`, with the marked samples 1.82 µs (link L) and 1.81 µs (link R) later at the pins, link R at the lower limit | 112 | |
| `sync_marker_latency_early_a` | `top_recovery_a`, 5 slots | as `sync_marker_early_a`, with the marked samples 1.99 µs earlier at the pins, link L at the upper limit | 112 | |

The four steps of a phase case cut the slot inside symbol 2 in the first
half, inside symbol 4 (symbol 3 in extended CP) in the second half, in the
cyclic prefix of symbol 2 in the first half, and inside the last symbol
after variant A's deadline. The first and third restarted slots are
therefore missing, and variant A sends symbols of a cut slot only at the
fourth step.

### Edges

`sync_grid.py` lays out every edge of a case, and the harness raises the
edges of `sync_edges.txt` in place of its own. The reference PLL model
starts its datapath clock 1 fs after each reference edge, so an edge on a
board boundary is taken by the clock edge 1 fs after it. A step placed at a
phase moves the edge by the whole number of cycles that gives the phase,
plus a quarter cycle, so the edge lies 2 ns before the clock edge that takes
it. An edge of a wobble case moves by one more or one less cycle, and one
of a wide wobble case by two. The trial step moves the edge by exactly 47.8
µs, which is 5,873.664 cycles, so the edge lies 0.336 of a cycle after the
clock edge before it. The early marker step places its edge three quarters
of a cycle before the clock edge that takes it (`fraction` of the step), so
that both marker steps lie a sixteenth of a sample from half a sample.

The generator then applies the timer's rule to every edge: an edge more
than 2 cycles from the boundary plus the kept phase restarts the slot on the
nearest grid cycle and keeps its phase. It stops if a placed step does not
realign the timer or if any other edge does. Transceivers that follow the
board skip the whole number of samples nearest to the step (`link_steps` in
`timeline.txt`), or round it up or down where the case sets
`link_rounding`, and a side stays joined only where that number equals the
timer's restart in samples. Otherwise both sides are expected lost at the
restarted slot's read time. A side then rejoins at the next slot's marker
if its fill at the join, moved by 4 words for each sample that the markers
come early, stays within 16 to 496 words. The generator takes that fill
from the reader probe (247 words on side L and 244 on side R in
`sync_trial_452_a`, with the transceiver delays of every case). A marker
that comes after its read time never rejoins, as in the fixed trial cases.
The expected frames of each step are derived as
in Realignment cases, with the cut slot's read times and the restarted
slot's counted from its grid cycle. For an edge at phase 0 that cycle is the
cycle that takes the edge.

| Check | When |
|---|---|
| TIMER_STATUS names the restarted slot, TIMER_LOAD the slot after it, and COUNTER[4] the steps so far | 100 µs into the restarted slot |
| COUNTER[4] has not moved | 100 µs into each of the two slots after the restarted one |
| COUNTER[16], and COUNTER[18] in variant B, count the two timer slots ahead of the scenario and every restarted slot of a first-half step | 100 µs into the second slot after each restart, and at the end |
| COUNTER[0] to COUNTER[4], the message counters and, where a side was lost, LINK_L_STATUS and LINK_R_STATUS | at the end |

### The 452.2 µs trial

The trial step moves the board's time base 47.8 µs forward, which is
1,468.416 samples. The timer takes the edge 5,873 cycles early, at phase
−1, and restarts the slot 5,872 cycles (1,468 samples) early. Transceivers
that follow the step skip 1,468 samples, so each marked sample meets the
read time of the restarted slot and the fill is unchanged. Both sides stay
joined, and COUNTER[0] to COUNTER[3] read 0, 1, 0 and 1.

When the transceivers keep their markers, the marked sample comes 1,468
samples after the read time of the restarted slot. Both sides are lost at
that read time because no marked word is read there, and the restarted slot
and every later one carry zeros with both lost bits set. A marked sample
that late is 13,892 samples ahead of the next read time, far beyond the 496
words that the join allows, so neither side rejoins. COUNTER[0] to
COUNTER[3] read 1, 1, 1 and 1, and LINK_L_STATUS and LINK_R_STATUS show
`marker_late` in a state other than joined. The latency of the symbols
after the loss is not measured, because their samples no longer leave the
transceivers at the times of their slots.

### Markers one sample off

The marker cases step the board's time base by a sixteenth of a sample less
or more than half a sample, and the transceivers round the step the other
way from the timer. In all four cases the timer restarts the slot 5,876
cycles (1,469 samples) early.

| Cases | Step | Taken | Transceivers skip | Marker |
|---|---|---|---|---|
| `sync_marker_early_a`, `sync_marker_early_b` | 1,469.4375 samples | 5,877 cycles early, phase −1 | 1,470 samples | one sample before its read time |
| `sync_marker_late_a`, `sync_marker_late_b` | 1,468.5625 samples | 5,874 cycles early, phase +2 | 1,468 samples | one sample after its read time |

The outcome follows from the Specification (Link FIFO and reader, Link
monitor). A joined reader takes one word every cycle, so the marked word
reaches it 4 cycles before or after the restarted slot's read time, and
each side is lost there for a marker out of place. Each side then trains
again and waits in state 3. The next slot's marker reaches the FIFO one
sample earlier or later against its read time than before the step, so the
fill at the join moves by 4 words from 247 and 244 words, far inside 16 to
496, and both sides rejoin at the read time of slot 3 with no register
write. The cases therefore expect COUNTER[0] to COUNTER[3] to read 1, 2, 1
and 2 at the end, COUNTER[4] 1, and LINK_L_STATUS and LINK_R_STATUS
exactly 0x0001FF14 (joined, clock present, no `marker_late`, every lane
aligned). The restarted slot 2 carries zeros with both lost bits set, and
in variant A it skips its covariance update, so COUNTER[18] reads 1. The
symbols 0 to 5 of slot 1, sent before the realignment, and every symbol of
slots 3 and 4 are as without the step.

All four cases pass. The reader probe of `sync_marker_late_a` prints, for
side L:

```
link reader TOP.tb_top.dut.u_link.side[0].link.core.reader.reader_probe: fault at 2104.338 us: marker out of place
link reader TOP.tb_top.dut.u_link.side[0].link.core.reader.reader_probe: join at 2604.329 us, fill 244 words
```

| Case | Checks | Fill at the rejoin, sides L and R |
|---|---|---|
| `sync_marker_early_a` | 153 passed | 252 and 248 words |
| `sync_marker_late_a` | 153 passed | 244 and 240 words |
| `sync_marker_early_b` | 341 passed | 252 and 248 words |
| `sync_marker_late_b` | 341 passed | 244 and 240 words |

In the early cases the loss comes 4 cycles (33 ns) before that of the late
cases, at 2104.305 µs. With the default LINK_x_OFFSET a marker one sample
off thus costs both sides one slot and moves the join margin by one sample.
A side would stay lost only with a late marker whose join level lies within
4 words of 16, or an early one within 4 words of 496. Link L of
`link_join_margin`, whose marked word comes 12 to 14 words ahead of its
read time, is such a side, but no case steps `slot_sync` with it.

### Join margin

A side whose join fill lies between 21 and 491 words must rejoin by itself
after its marker moves by one sample (Specification, Link FIFO and reader).
The join margin cases put one side exactly at a limit of that range and
then run the step of `sync_marker_late_a` or `sync_marker_early_a`. They are
checked as the marker cases, with COUNTER[0] to COUNTER[4], LINK_L_STATUS
and LINK_R_STATUS exactly and every frame against the model.

The limit cases reach the limit with LINK_x_OFFSET. Both transceivers mark
another sample than the first of each slot (`marked_sample` in
`gen_stimulus.py`) and send it where the other cases send sample 0, and
both offsets move by as many samples, so the data keep their place at the
data origin and the fill moves by 4 words a sample. The bring-up writes the
offsets and reads them back. The latency cases keep the offsets at 64 and
move the transceivers' marked samples against `slot_sync` instead, by whole
words (`lead_words`). In both late cases link R's marked sample comes one
word earlier than the offsets alone would give, so that it joins at 21
words.

| Case | Fill at the first join, L and R | Fill at the rejoin | Checks |
|---|---|---|---|
| `sync_marker_limit_late_a` | 23 and 21 words | 20 and 17 words | 153 passed |
| `sync_marker_limit_early_a` | 491 and 488 words | 496 and 492 words | 153 passed |
| `sync_marker_latency_late_a` | 23 and 21 words | 20 and 17 words | 153 passed |
| `sync_marker_latency_early_a` | 491 and 488 words | 496 and 492 words | 153 passed |

In all four cases both sides are lost at the restarted slot's read time and
rejoin at the next marker with no register write. COUNTER[0] to COUNTER[4]
read 1, 2, 1, 2 and 1 and both LINK_x_STATUS read 0x0001FF14 at the end. The
fill of link L moved by 5 words in the early cases and by 3 in the late
ones, which is the one-word jitter that the range allows for. In the early
cases link L joined again at exactly 496 words, the largest fill that the
join takes:

```
link reader TOP.tb_top.dut.u_link.side[0].link.core.reader.reader_probe: join at 2604.329 us, fill 496 words
link reader TOP.tb_top.dut.u_link.side[0].link.core.reader.reader_probe: join level 498 words
```

With an offset other than 64 a side joins off the first sample of its
slot. In `sync_marker_limit_late_a` the sides join 56 samples before slot
3, so the four frames of slot 2 symbol 6 carry both lost bits. In
`sync_marker_limit_early_a` they join at sample 61 of slot 3, in the cyclic
prefix of symbol 0, so that symbol carries both lost bits and slot 3 skips
its covariance update (COUNTER[18] reads 2). The checks above are those of
the release run of commit 1e9c681.

`plant_sync_faults.py` runs a reader whose join window starts at 18 words
on `sync_marker_latency_late_a` and one whose window ends at 495 words on
`sync_marker_latency_early_a`; see Seen to fail below.

### Wide wobble

After a step to phase −1 or 0, the wide wobble cases move each edge from
slot 3 on by 2 cycles before the kept phase, onto it, and 2 cycles after
it in turn, the widest move that is still on time. Each case must count
exactly one realignment in COUNTER[4], at the step, and nothing more in the
two slots after it or at the end, and every frame must match the model.
All four pass.

| Case | Checks |
|---|---|
| `sync_wobble_minus_one_a` | 218 passed |
| `sync_wobble_minus_one_b_ext` | 451 passed |
| `sync_wobble_zero_a_ext` | 183 passed |
| `sync_wobble_zero_b` | 531 passed |

Around phase −1 the edge 2 cycles before the kept phase lies 3 cycles
before the boundary, so a timer that judged edges against the boundary
alone would realign there. Around phase 0 the kept phase is the boundary,
so the same timer behaves exactly like the RTL and no case at phase 0 can
tell them apart. These cases instead catch a timer that judges every edge
with the window of phase +2, which takes an edge 1 or 2 cycles before the
boundary as a realignment.

### Seen to fail

With the release 1.1 `radio_timer` in `RTL_OVERRIDE`, every case stopped
at the first restart off the grid on the combiner's check that its
polarizations are in step, because the link readers' path count restarted
in the middle of a sample. Run on with `+verilator+error+limit+100000000`
in `TOP_ARGS`, they failed as follows. Each phase or wobble case also lost
and rejoined both sides, once per step off the grid.

| Case | Failure on the release 1.1 timer |
|---|---|
| `sync_phase_a` | 262 checks fail, both sides lost 4 times, the covariance update skipped twice |
| `sync_phase_a_ext` | 217 checks fail, as `sync_phase_a` |
| `sync_phase_b` | 156 checks fail, both sides lost 4 times |
| `sync_phase_b_ext` | 136 checks fail, as `sync_phase_b` |
| `sync_wobble_a` | 182 checks fail, both sides lost once |
| `sync_wobble_a_ext` | 152 checks fail, as `sync_wobble_a` |
| `sync_wobble_b` | 76 checks fail, as `sync_wobble_a` |
| `sync_wobble_b_ext` | 66 checks fail, as `sync_wobble_a` |
| `sync_trial_452_a` | 95 checks fail: symbol 5 of slot 1, whose input was complete, and every sent symbol of the restarted slot 2 differ from the model, both sides are lost and rejoin, and slot 2 skips its covariance update |
| `sync_trial_452_a_ext` | 80 checks fail, as `sync_trial_452_a` with symbol 4 of slot 1 corrupted |
| `sync_trial_452_b` | 74 checks fail, symbol 5 of slot 1 and the restarted slot 2 corrupted, both sides lost and rejoined |
| `sync_trial_452_b_ext` | 64 checks fail, as `sync_trial_452_b` with symbol 4 of slot 1 corrupted |
| `sync_trial_452_fixed_a` | 5 checks fail, symbol 5 of slot 1 corrupted |
| `sync_trial_452_fixed_a_ext` | 5 checks fail, symbol 4 of slot 1 corrupted |
| `sync_trial_452_fixed_b` | 10 checks fail, symbol 5 of slot 1 corrupted on both ports |
| `sync_trial_452_fixed_b_ext` | 10 checks fail, symbol 4 of slot 1 corrupted on both ports |

Two copies of the release 1.2 timer were also run in `RTL_OVERRIDE`:

| Copy | Case | Failure |
|---|---|---|
| restart rounded up to the next grid cycle | `sync_phase_a` | 307 checks fail |
| restart rounded up to the next grid cycle | `sync_wobble_b` | 418 checks fail, COUNTER[4] reads 2, 3 and 4 where 1 is expected, and the run ends at its time limit |
| edges judged against the boundary alone | `sync_wobble_b` | 226 checks fail, the edges at +3 realign, so COUNTER[4] reads 3 and both sides are lost twice |

`plant_sync_faults.py` copies the RTL with one fault into
`build/test_top/planted_sync/`, runs the named case on it through
`RTL_OVERRIDE`, three at a time unless `--jobs` says otherwise (at most
four), and fails unless each fault marked caught fails checks and the one
marked equivalent passes them all.

| Fault | Case | Outcome |
|---|---|---|
| edges judged against the boundary alone (every window that of phase 0) | `sync_wobble_minus_one_a` | caught, 164 checks fail: the edges 3 cycles before the boundary realign, COUNTER[4] reads 2, 3 and 5 where 1 is expected, and both sides are lost twice |
| the same | `sync_wobble_minus_one_b_ext` | caught, 318 checks fail, as above |
| every edge judged with the window of phase +2 | `sync_wobble_zero_a_ext` | caught, 139 checks fail: the edges 2 cycles before the boundary realign, COUNTER[4] reads 2 and 4, and both sides are lost three times |
| the same | `sync_wobble_zero_b` | caught, 368 checks fail, as above |
| edges judged against the boundary alone | `sync_wobble_zero_b` | equivalent, 531 checks pass |
| the reader keeps a joined side whose marker is out of place | `sync_marker_early_b` | caught, 204 checks fail: both sides stay joined, so COUNTER[0] to COUNTER[3] read 0, 1, 0 and 1, and the restarted slot's frames lack the lost bits |
| the same | `sync_marker_late_a` | caught, 90 checks fail, as above, and the samples of slot 3, one sample off, change its frames too |
| join window from 18 words | `sync_marker_latency_late_a` | caught, 61 checks fail: link R misses the join at slot 3 with 17 words and `marker_late` set, joins one slot later, and COUNTER[18] reads 2 against 1 |
| join window up to 495 words | `sync_marker_latency_early_a` | caught, 64 checks fail: link L misses every join from slot 3 on with 496 words, COUNTER[1] reads 1 against 2, COUNTER[18] 3 against 1 and LINK_L_STATUS 0x0001FF13, state 3 without `marker_late` |

Two edited copies of the folder of a marker case were also run on its
built simulator. With LINK_L_STATUS expected as 0x0001FF34 and COUNTER[3]
as 1 at the end, `sync_marker_early_a` failed those two checks and passed
153. The generator as it stood before these cases expected a side whose
marker comes late never to rejoin. With that expectation, which the
weakness below used to state, `sync_marker_late_a` failed 53 checks: both
joined counters read 2 against 1, COUNTER[18] 1 against 3, and both
LINK_x_STATUS 0x0001FF14 against `marker_late` in a state other than
joined.

### Weaknesses

- Every edge lies at a fixed fraction of a cycle from the clock edge that
  takes it. The synchronizer's choice of cycle for an edge close to a clock
  edge is not modelled, and a change of the PLL model's 1 fs lag moves the
  board's own edges onto the clock edge.
- The marker cases make both transceivers round alike. Sides that round
  differently and a marker more than one sample off are not run, and the
  generator stops on a step that would leave a join level it does not
  model. The join margin cases put a side at each limit of the join margin
  but none outside it, so no case shows a side that stays lost after a
  one-sample step.
- The generator takes the fills of 247 and 244 words from the RTL's own
  reader probe and moves them by the offsets and `lead_words`. The marker
  cases at the default delays would still pass with any fill between 20 and
  492 words, so only the join margin cases check the fill near a limit.
- Link L's fill of 247 words lies on a step of its synchronizer, so it reads
  one word more or less after a step of the markers. A change of the link
  clock's phase or wander can therefore move the join margin cases' fills
  by a word, which the generator does not see.
- In the fixed trial cases the sides stay lost to the end of the run, so
  neither the rejoin attempts nor software's recovery from them is checked.
- The wobble cases move the edges around phases +2, −1 and 0. Edges around
  +1 are moved by the unit test alone.
- Around phase 0 the kept phase is the boundary, so a timer that judges
  edges against the boundary alone is equivalent there, and the phase 0
  cases are seen to fail on a timer with the window of phase +2 instead.

## Message, receive and port 0 fault cases

These cases check the outcomes of Interface (Message acceptance, Failover,
Counters and Domain resets) for faulty DU traffic and for a port 0 that is
lost and comes back or never comes up. They are kept in their own list
(`fault_cases` in `run.sh`), appended to the full set after the realignment
cases, and `failover_back_ext` follows in a list of its own
(`failback_cases`). Every frame is compared with the model as in every
other case.

| Case | Scenario | Event | Frames |
|---|---|---|---|
| `message_faults` | `top_message_faults_a` | one faulty copy of the message on port 0 in each of slots 1 to 21, port 1's good copy 100 µs later | 528 |
| `message_faults_b` | `top_message_faults_a` in variant B | as `message_faults` | 616 per port |
| `rx_errors` | `top_recovery_a` | faulty frames between fragments 1 and 2 of each port's copy of the messages for slots 1 to 3 | 96 |
| `rx_errors_b` | `top_recovery_b` | as `rx_errors` | 112 per port |
| `failover_back` | `top_recovery_a` | port 0's link down from 150 µs into slot 1 to 50 µs into slot 2, FAILOVER_CTRL written 300 µs into slot 1 and 470 µs into slot 2 | 24 on port 0, 36 on port 1, 36 on port 0 |
| `failover_back_ext` | `top_recovery_a` in extended CP | as `failover_back`, with the second write 410 µs into slot 2 | 20 on port 0, 28 on port 1, 32 on port 0 |
| `failover_back_b` | `top_recovery_b` | as `failover_back`, which variant B ignores | 112 per port |
| `failover_power_on` | `top_recovery_a` | port 0's PHY reports link down from power-on | 96 on port 1 |
| `failover_power_on_no_rxc` | `top_recovery_a` | port 0's PHY drives no RXC from power-on | 96 on port 1 |
| `port0_down_power_on_b` | `top_recovery_b` | port 0's PHY reports link down from power-on | 112 per port |

### Message faults

Each slot of `top_message_faults_a` from slot 1 on has one fault in port 0's
copy of its message. Port 1's good copy comes 100 µs later, so every slot
keeps its tables and sends all its frames.

| Slot | Fault in port 0's copy | Outcome |
|---|---|---|
| 1 | last fragment 100 bytes shorter than its body length | fragment malformed, port 1's copy accepted |
| 2 | body length of the last fragment one byte less than the bytes it carries | message malformed, because its body is one byte short |
| 3 | 64 bytes after the body of the last fragment | ignored, port 0's copy accepted and port 1's a duplicate |
| 4 | every fragment of type 0x03 | four fragments of other type |
| 5 | a fragment of type 0x7F between fragments 1 and 2 | one fragment of other type, the assembly goes on and port 0's copy is accepted |
| 6 | first RB 100 in allocation 0 | message malformed |
| 7 | allocation 1 moved to RBs 70 to 105 | message malformed |
| 8 | target one slot before the current one | late |
| 9 | target the current slot | late |
| 10 | target two slots ahead | early |
| 11 | target 10,239 slots ahead | early |
| 12 | target 10,240 slots ahead | late |
| 13 | the whole copy sent twice | the first accepted, the second and port 1's copy duplicates |
| 14 | fragment 1 100 bytes shorter than its body length | fragment malformed, fragments 2 and 3 dropped because no message is being assembled |
| 15 | 17 allocations | message malformed |
| 16 | RB count 0 in allocation 0 | message malformed |
| 17 | allocation 1 moved onto RBs 50 to 85, over allocation 0 | message malformed |
| 18 | reserved byte 2 of allocation 1 not zero | message malformed |
| 19 | reserved body byte 1 not zero | message malformed |
| 20 | fragment 1 with index 4 of count 4 | fragment malformed, fragments 2 and 3 dropped |
| 21 | reserved header byte 6 of the last fragment not zero | fragment malformed |

The generator reads COUNTER[5] to COUNTER[15] 300 µs into every slot, once
both copies of the slot's message are in, and expects the model's outcomes up
to that slot. Each fault's outcome is therefore checked on its own. The last
read must agree with the model's totals, or the generator stops.

The two message cases simulate 12.4 ms each. With three cases running at once
on a machine loaded to about 28, they took 650 s and 599 s. The time-out of
`run.sh` was raised from 900 s to 2,400 s for them, because the release run
builds every case with line coverage on a busier machine. The other fault
cases took 132 to 230 s.

### Receive faults

Every faulty frame carries a fragment of type 2, which control drops and
counts as other type if the receive MAC passes the frame. The PHY model
raises RX_ER by driving RX_CTL low on the falling RXC edge of one byte.

| Step | Frame on each port | Outcome |
|---|---|---|
| 1 | 63 bytes with a good FCS | FCS error of the port |
| 1 | 1,518 bytes | passed, counted as other type |
| 1 | 1,519 bytes with a good FCS | FCS error of the port |
| 2 | EtherType 0x88B4 | wrong EtherType of the port |
| 2 | EtherType 0x88B4 and a bad FCS | FCS error only, the first outcome in the table's order |
| 3 | 64 bytes with RX_ER on byte 30 | FCS error of the port |

Interface (Message acceptance) drops a frame with RX_ER raised while RX_DV is
high and counts it as an FCS error of the port, and the case expects exactly
that in COUNTER[12] and COUNTER[13] from step 3 on. A copy of
`fronthaul_rx_mac` that leaves RX_ER out of its frame error fails 6 checks
of `rx_errors`.

### Failover back to port 0

`failover_back` and `failover_back_ext` compare the frames of both ports at
the end of the run. The first frame on port 1 is looked up by its header
among the model's frames, and the model's frames before it must be port 0's
first frames, the following ones port 1's frames and the rest port 0's later
frames, each port with its own sequence numbers. The cases also check the
following.

- The first frame on port 1 ends within 1 ms of the link down.
- FAILOVER_CTRL written while port 0 is lost is ignored. FAILOVER_STATUS
  reads 0x11 and PORT0_STATUS shows link 0 and lost 1.
- Port 0's loss clears within 0.5 µs of the return of its link, timed from
  the PHY model's in-band status to the fall of control's `lost[0]`
  (probe). 100 µs later PORT0_STATUS shows link 1 and lost 0, and
  FAILOVER_STATUS still reads 0x11.
- After the second write FAILOVER_STATUS reads 0x10, since the cause of the
  last failover is kept, and COUNTER[19] reads 1.
- The bounds of Interface (Failover) for the move back: channel 0 is on port
  0 within 34.2 µs of the write's last SCK edge (the port select's
  `selected_port`, probe), port 0's first frame starts within 10.9 µs of its
  first beat (`port_beat0.valid`, probe) and port 1's last frame starts
  within 91.2 µs of the write. The time from the write to port 0's first
  frame is printed but not checked, because it waits for the variant's next
  half band.
- No frame starts on port 0 from 1 ms after the loss until the write.

| Figure | `failover_back` | `failover_back_ext` | Bound |
|---|---|---|---|
| port 0's loss clears after the link returns | 0.081 µs | 0.081 µs | 0.5 µs |
| channel 0 on port 0 after the write | 1.98 µs | 4.41 µs | 34.2 µs |
| port 0's first frame after its first beat | 10.69 µs | 10.69 µs | 10.9 µs |
| port 0's first frame after the write | 12.67 µs | 34.32 µs | not checked |
| port 1's last frame after the write | 48.52 µs | 50.94 µs | 91.2 µs |

In `failover_back` the write comes while port 1 drains symbol 2 of timer
slot 4 and the variant is about to offer symbol 4, so port 0 starts after
one half band's assembly and both ports send at once for about 36 µs. A DU
that takes both ports together then receives the first frame of symbol 4
before the last frames of symbol 2, as Interface (Failover) states. In
`failover_back_ext` the variant offers its next half band 19.22 µs after
the switch, so port 0's first frame comes 29.91 µs after the switch. A write 470 µs into the
slot, as in normal CP, fell after the variant had offered its last half
band for a while, and port 0 then started 57.65 µs after the write, which
is why the extended-CP case writes at 410 µs.

`failover_back_b` runs the same events in variant B, where FAILOVER_STATUS
reads 0, COUNTER[19] 0 and IRQ_STATUS bit 5 stays clear, and both ports'
frames are bit exact throughout.

### Port 0 lost from power-on

In `failover_power_on` port 0's PHY reports link down from power-on while
its RXC runs. FAILOVER_STATUS must read 0 before PORT0_PHY releases the rx0
domain, because the in-band status is ignored until then, and 0x11 from the
first scenario slot on, with COUNTER[19] 1, IRQ_STATUS bit 5 set and
PORT0_STATUS 0x30 under 0x31 (link 0, RXC toggling, lost). In
`failover_power_on_no_rxc` port 0's PHY drives no RXC, and FAILOVER_STATUS
must read 0x21 and PORT0_STATUS 0x20 under 0x3F. In both, the DU sends
nothing on port 0, no frame may leave port 0 and every frame must leave
port 1. The failover time is not measured, since no frame is due before the
failover.

Without RXC the rx0 domain never leaves reset (Interface, Domain resets).
`failover_power_on_no_rxc` therefore expects RESET_STATUS 0x320 under 0x37C
after the bring-up, and 0x20 under 0x7F once both sides have joined and
again at the end of the run, with COUNTER[12], COUNTER[14] and COUNTER[24]
of rx0 reading 0 at both times. The reads complete like any other, so a
counter of a domain held in reset does not stall the QSPI read.

`port0_down_power_on_b` runs the link down from power-on in variant B,
which never fails over. FAILOVER_STATUS and COUNTER[19] read 0,
PORT0_STATUS 0x10 under 0x31 and IRQ_STATUS bit 5 stays clear.

Each case was seen to fail on a bad input, either an expectation edited in
its generated folder and run on the built simulator, or a copy of the RTL in
`RTL_OVERRIDE`:

| Case | Bad input | Failure |
|---|---|---|
| `message_faults` | COUNTER[9] of the slot 1 read expected 0 | register 0x224 reads 1 (1 check fails) |
| `message_faults_b` | COUNTER[7] of the slot 12 read expected 2 | register 0x21C reads 3 (1 check fails) |
| `rx_errors` | COUNTER[12] of the step 1 read expected 1 | register 0x230 reads 2 (1 check fails) |
| `rx_errors_b` | COUNTER[15] of the step 2 read expected 0 | register 0x23C reads 1 (1 check fails) |
| `failover_back` | `failback_switch_limit_us` 1.0, `failback_assembly_limit_us` 10.0, `failback_drain_limit_us` 40.0 and `port0_clear_limit_us` 0.05 in `timeline.txt` | each of the four bounds fails once, with 1.98, 10.69, 48.52 and 0.081 µs (4 checks fail) |
| `failover_back` | `control` that takes FAILOVER_CTRL while port 0 is lost | the first write moves the output back and port 0 fails over again at once, so COUNTER[19] reads 2 (1 check fails, every frame matches) |
| `failover_back_b` | COUNTER[19] expected 1 at the end | register 0x24C reads 0 (1 check fails) |
| `failover_power_on` | FAILOVER_STATUS expected 0x21 | register 0x140 reads 0x11 (1 check fails) |
| `failover_power_on_no_rxc` | FAILOVER_STATUS expected 0x11 | register 0x140 reads 0x21 (1 check fails) |
| `failover_power_on_no_rxc` | RESET_STATUS expected 0x00 under 0x7F and COUNTER[12] expected 1 in the reads after the join | register 0x014 reads 0x320 and register 0x230 reads 0 (2 checks fail) |
| `port0_down_power_on_b` | PORT0_STATUS expected lost (0x30 under 0x31) | register 0x114 reads 0x1C (1 check fails) |

These cases have the following weaknesses.

- The per-slot reads assume that control has judged both copies of a slot's
  message 300 µs into the slot. A slower control fails on the counts, not on
  an outcome.
- The model judges the copies of a message in the order of their scheduled
  start and port, not of their completion. For these faults either order
  gives the same counts.
- Every faulty copy is on port 0 and comes before port 1's good copy. No
  case sends a faulty copy after a good one, or faults on both ports.
- A move back taken while port 0 is lost is undone at once by a new
  failover, so it shows in COUNTER[19] alone.
- The move back is run once in each CP mode. Its switch, assembly and end
  of port 0's loss are timed on internal probes, so a build without probes
  reports them as not run. Port 0's loss clears on the return of its link in
  both cases, and the clearing by a good frame after 750 µs of silence is
  not run. The 45.1 µs figure of Interface for the time from the write to
  port 0's first frame is derived from the checked bounds, not checked.
- The power-on cases keep port 0 down for the whole run, so a port 0 that
  comes up late in the bring-up, and a move back after a power-on failover,
  are not run.

## Counter reads across a stop of RXC

A clock that stops after its domain has left reset leaves the domain out of
reset, and only rx0 and rx1 can be left so (Interface, Domain resets). A
counter read of the domain then times out to 0 after 32 control cycles, and
its request stays in the crossing until an RXC edge takes it. Control marks
the bank as owing that copy. While the mark is set, a read of the bank
returns 0 at once and sends no request, and the copy that arrives next is
dropped and clears the mark. These cases stop RXC of port 0 across three
counter reads of rx0 and check every read. They are kept in their own list
(`late_copy_cases` in `run.sh`), appended to the full set.

| Case | Scenario | Event | Frames | CI |
|---|---|---|---|---|
| `rx0_clock_stop_reads` | `top_recovery_a` | frames of 63 and 1,519 bytes and one of a wrong EtherType on port 0 in slot 0, RXC of port 0 stopped for 7.84 µs from 255.02 µs into slot 2 | 96 | yes |
| `rx0_clock_stop_reads_b` | `top_recovery_b` | as `rx0_clock_stop_reads` | 112 per port | `ci_b` |

The faulty frames sit behind fragment 1 of port 0's copy of the message for
slot 1, as in `rx_errors`, so COUNTER[12] counts 2 and COUNTER[14] 1 before
RXC stops. COUNTER[24] stays 0. The reads start 250 µs into slot 2, one
after another in the QSPI program.

| Read | Register | RXC | Expected | Release 1.2 RTL |
|---|---|---|---|---|
| 1 | COUNTER[12] | running | 2 | 2 |
| 2 | COUNTER[12] | stopped 20 ns after its fetch edge | 0 after the time-out, the bank owes the copy | 0 after the time-out |
| 3 | COUNTER[14] | stopped | 0 at once, no request | 0 after a time-out |
| 4 | COUNTER[24] | back 60 ns after its fetch edge | 0 at once, the copy arrives within 32 cycles of the read and is dropped | 0x00000002, the copy of read 2 |
| 5 to 7 | COUNTER[14], [12], [24] | running | 1, 2 and 0 | 1, 2 and 0 |

The timing follows from the QSPI program. A read takes 3.9 µs, and control
fetches the register at the rising SCK edge 1.1 µs after CS_N falls, takes
the read 2 or 3 control cycles later and raises the crossing's request 2
cycles after that. RXC therefore stops before the request of read 2 and
returns just after read 4 is taken. The harness watches control's read
request and the copies of the rx0 bank (probes), and requires the first copy
after RXC returns to reach control within 32 control cycles (520.8 ns) of
the request of read 4, so that a read that had sent its own request would
have taken it. In both variants the copy came 130.2 ns after that request
and 112.0 ns after RXC returned.

The stop lasts 7.84 µs. Variant A calls RXC missing after 492 control cycles
(8.008 µs) without a change of the RXC presence bit, which changes every 8
RXC cycles, so a stop shorter than about 7.94 µs never fails over.
FAILOVER_STATUS, COUNTER[19] and the lost bit of PORT0_STATUS must read 0 at
the end, and every frame must be bit exact.

Both cases pass on the RTL of the checkout (`rx0_clock_stop_reads` 134
checks, `rx0_clock_stop_reads_b` 292), each simulating about 3.4 ms in about
40 s. Each was seen to fail on a bad input:

| Case | Bad input | Failure |
|---|---|---|
| `rx0_clock_stop_reads` | the release 1.2 RTL (commit dc25aad) with VERSION expected as 0x102 | register 0x260 reads 0x00000002 in read 4 (1 check fails) |
| `rx0_clock_stop_reads_b` | the same | the same (1 check fails) |
| `rx0_clock_stop_reads` | `control` in `RTL_OVERRIDE` whose mark lasts for one read only | register 0x260 reads 0x00000002 in read 4 (1 check fails) |
| `rx0_clock_stop_reads_b` | the return of RXC moved 540 ns later in `timeline.txt` | late rx0 copy 667.3 ns after the request of the read of 0x260, not within 520.8 ns (1 check fails) |
| `rx0_clock_stop_reads` | the stop moved to 75 µs into slot 2 | the generator stops, a port 0 frame meets the RXC stop |
| `rx0_clock_stop_reads` | the frame of a wrong EtherType left out | the generator stops, COUNTER[12] and COUNTER[14] need counts of their own |

The control unit test covers the same mark with RXC stopped on rx0 alone:
the time-out, reads answered at once with no request, the late copy dropped
while a read of the bank is in progress, the mark cleared by the copy and by
an rx0 reset, and rx1's counters read normally meanwhile. Its planted
faults are listed in `tests/unit/control/plant_faults.py`.

These cases have the following weaknesses.

- The timing rests on the QSPI program's pace and control's fetch path.
  RXC stops 45 to 61 ns before the request of read 2, and the stop leaves
  about 100 ns before variant A fails over. A change in either moves a read
  across the stop, which fails the case on a read value, on the failover
  reads or on the late copy check.
- Only port 0 and one arrival of the copy, early in the wait of read 4, are
  run. The copy arriving at the end of the wait, and a read taken in the
  cycles after the copy has cleared the mark while the crossing's request
  side is still busy, are not run.
- COUNTER[24] reads 0 throughout, so read 4 tells the late copy from its own
  counter only through COUNTER[12]'s count of 2.
- A read also fetches the next word (Interface, Register access), so a read
  of COUNTER[13] or COUNTER[23] while RXC of port 0 is stopped times out on
  a fetch of COUNTER[14] or COUNTER[24] that the controller never sees, and
  leaves the bank owing a copy. No case runs it.

## Link health cases

In these cases the transceiver model places every lane's eye against the
tap of its DELAYF, so that training finds a different tap and run on each
lane, and it corrupts chosen frame-lane words. The cases read LINK_L_EYE[n],
LINK_R_EYE[n], COUNTER[29] and COUNTER[30] (Interface, Link health) and
compare every frame with the model as in every other case. They are kept in
their own list (`link_cases` in `run.sh`), appended to the full set.

| Case | Scenario | Event | Frames | CI |
|---|---|---|---|---|
| `link_eyes` | `top_short_a` | lanes of `LANES_A`, 6 frame-lane errors on side L and 3 on side R | 24 | yes |
| `link_frame_errors` | `top_recovery_a` | lanes of `LANES_A`, link L clock stopped for 5 µs in the cyclic prefix of symbol 1 of slot 1, 34 frame-lane errors on side L in slots 0 to 3 | 96 | |
| `link_reset_first_read` | `top_recovery_a` | lanes of `LANES_A`, SOFT_RESET link_l in the cyclic prefix of symbol 1 of slot 1, 14 frame-lane errors on side L and 10 on side R | 96 | |
| `link_eyes_b` | `top_short_b` | lanes of `LANES_B`, 2 frame-lane errors on side L and 7 on side R | 28 per port | |
| `link_frame_error_burst` | `top_short_a` | lanes of `LANES_A`, runs of 2, 3 and 8 bad frame-lane words on side L and of 2 on side R | 24 | |

### Lane model

Each lane has a skew and an eye width at the balls, set per case and per
side in `link_health.py`. A probe bound into every DELAYF model
(`link_checks.sv`) reports each tap change to the harness. At the clock edge
in the middle of every bit, the model adds the lane's skew and 25 ps per tap
and takes the bit that the delayed lane presents. The sample is good when
the edge lies within half the eye width of that bit's centre. Otherwise the
model takes that bit or its nearer neighbour at random, as a sample in a
transition would. A tap that moves the sampling point past a bit boundary
therefore also delays the lane by a whole bit, which the word alignment and
the deskew absorb. The DELAYF model's own eye windows are opened to every
tap in these cases, so only the lane model decides. Every other case keeps
ideal lanes and the DELAYF windows of `gen_stimulus.py`.

The generator computes the expectation with the same rule. For each of the
128 taps it takes the distance of skew + 25 ps · tap from the nearest
multiple of the bit time (2,034.5 ps), marks the tap good if that distance
is at most half the eye, and finds the runs of good taps. The register must
show the widest run exactly and its middle tap, either of the two middle
taps for a run of even length, since the Interface gives no rounding. The
generator also checks that a run that touches neither end holds ⌊W / 25 ps⌋
or one more taps for an eye of W ps, and that every lane lands within 4 bits
of the frame lane after its tap (Interface, Transceiver links).

The tolerance is this half tap of rounding and nothing more, for these
reasons:

- The harness and the generator apply one rule to the same figures. The
  generator refuses a lane with any tap within 1 ps of an eye edge, so the
  two cannot place a tap on different sides. The transceiver's 0.4 ppm moves
  the sampling point by under 0.01 ps over the 128 taps.
- A tap outside the eye fails the 56-cycle compare of step 5 except with a
  chance of about 2^-100, because the training word has 8 transitions per
  word and each one is drawn afresh.
- The generator refuses two runs of equal width, for which the Interface
  names no choice.

At the end of each run the harness also requires every DELAYF to sit on the
tap that the case expects, so a lane reported on one tap and moved to
another fails.

The device's tap is about 25 ps and varies, and a real eye edge is blurred
by jitter, so on a board a run can differ by a tap or so at each edge. The
model has neither effect, and the figure that the Hand-off's LVDS board
qualification judges includes that margin.

| Lane | L skew (ps) | L eye (ps) | L run | L tap | R skew (ps) | R eye (ps) | R run | R tap |
|---|---|---|---|---|---|---|---|---|
| 0 | 120 | 1,300 | 52 | 76 or 77 | 2,895 | 1,080 | 43 | 47 |
| 1 | 480 | 1,150 | 46 | 62 or 63 | 2,415 | 1,470 | 59 | 66 |
| 2 | 915 | 1,420 | 57 | 45 | 1,985 | 940 | 38 | 83 or 84 |
| 3 | 800 | 505 | 20 | 49 or 50 | 1,495 | 1,260 | 50 | 102 or 103 |
| 4 | 1,640 | 980 | 39 | 97 | 1,120 | 1,390 | 56 | 36 or 37 |
| 5 | 2,215 | 1,230 | 49 | 74 | 765 | 1,020 | 41 | 51 |
| 6 | 2,640 | 870 | 35 | 57 | 335 | 1,190 | 47 | 68 |
| 7 | 3,055 | 1,340 | 54 | 40 or 41 | 45 | 910 | 36 | 79 or 80 |
| 8 | 1,770 | 1,510 | 61 | 92 | 2,270 | 1,330 | 53 | 72 |

The table gives `LANES_A`. `LANES_B` has its narrow lane on lane 5 of side L
(510 ps, 20 taps) and lane 7 of side R (530 ps, 21 taps). In both sets
several lanes take their widest run on the second eye of the delay line,
which delays the lane by one more bit (lane 8 of side L at tap 92, for
example).

### Checks

A frame-lane error is an XOR mask on one sample's frame-lane word, never on
the marked sample and never giving 0xFF00 or 0xFFF0. An error counts if its
side is joined when the reader passes the sample, which the generator takes
from the model's loss and rejoin. It keeps every error at least 100 samples
from a loss and keeps every counted error from 20 µs before a counter read
is queued to 100 µs after it, since the Interface leaves free whether an
event next to the copy is included.

| Case | Check |
|---|---|
| `link_eyes` | 250 µs into slot 0 and at the end, COUNTER[29] and [30] must read the errors passed so far, and all 18 eye registers the model's runs and taps. |
| `link_frame_errors` | As `link_eyes` 250 µs into each of slots 0, 2 and 3 and at the end, and 300 µs into slot 1, when side L has trained again and waits for its marker. 78 µs into slot 1, during the outage and the rejoin sequence, COUNTER[29] must still read the 13 errors before the loss, every side L eye register 0 and every side R one its trained value. Of side L's 34 errors, 6 lie after the loss in slot 1 and must not count, and one at sample 5 of slot 2 is written before the read time of the join and must count. Side R's counter must stay 0. |
| `link_reset_first_read` | A read of LINK_L_EYE[3] is started after the write that clears SOFT_RESET link_l and the status read, and its fetch edge (the rising SCK edge of cycle 5, Register access) is held until 1 ns after the link L domain leaves reset. It must read 0, and so must all nine side L eye registers read next, while both counters keep the 9 and 5 errors counted before the reset. The harness fails the read if the edge came later than 1 ns after the release. The eyes and counters are read again as in `link_frame_errors` after the rejoin. |
| `link_eyes_b` | As `link_eyes` in variant B with `LANES_B`, both ports bit exact. |
| `link_frame_error_burst` | Every bad word must count and both sides must stay joined, since a frame-lane mismatch alone never drops a side. |

### Results

With the link health RTL, all five cases pass, `link_frame_error_burst`
since the writer change described below. Each passing case left every frame
bit exact. The same harness on an export of the RTL before link health, with
VERSION expected as 0x101, failed every case, because every eye register
and both counters read 0 and the first bad frame-lane word stopped the FIFO
writer, so each side with an error was lost.

| Case | Link health RTL | RTL before link health | Simulation |
|---|---|---|---|
| `link_eyes` | 43 passed | 13 passed, 56 failed | 24 s |
| `link_frame_errors` | 133 passed | 13 passed, 210 failed | 45 s |
| `link_reset_first_read` | 137 passed | 20 passed, 209 failed | 48 s |
| `link_eyes_b` | 81 passed | 11 passed, 94 failed | 21 s |
| `link_frame_error_burst` | 13 passed, 38 failed, and 43 passed after the writer change | 13 passed, 56 failed | 23 s |

`link_frame_error_burst` failed on that RTL, because the deskew stage then
stopped the FIFO writer at any second bad sample in a row, so both sides
were lost at their first run of two and COUNTER[29] and [30] read 0 against
13 and 2. The writer now stops only at two frame words in a row that are
0xFF00 rotated, as a shifted word boundary gives them (Interface, Counters),
and the case passes with 43 checks.

`plant_link_faults.py` copies the RTL with one fault into
`build/test_top/planted_link/`, runs the named case on it through
`RTL_OVERRIDE`, three at a time, and fails unless every case fails.

| Fault | Case | Failure |
|---|---|---|
| Reader counts a flagged sample whether or not it is passed | `link_frame_errors` | not caught, 133 passed |
| Reader counts every path word of a flagged sample | `link_eyes` | COUNTER[29] reads 20 for 5 (4 checks fail) |
| COUNTER[29] and [30] swapped in control | `link_eyes` | 4 checks fail |
| Control answers an untrained side's eye read with the last valid value | `link_frame_errors` | every side L eye register read in the outage keeps its value (9 checks fail) |
| The same | `link_reset_first_read` | the read fetched at the release returns 0x80140031, and so do the nine after it (10 checks fail) |
| `eye_valid` set by the link reset | `link_reset_first_read` | the nine side L eye registers read after the release show valid (9 checks fail) |
| Run reported one tap long | `link_eyes_b` | all 18 eye registers (18 checks fail) |
| Tap reported one above the middle | `link_eyes_b` | 11 checks fail, the lanes of even runs whose RTL tap was the lower middle pass |

These cases have the following weaknesses.

- The first fault is not caught. A flagged sample reaches the reader's head
  without being passed only in the cycles between a loss and the FIFO's
  reset, which only a burst of two bad words gives, and then only within
  one cycle. No case forces that timing, so the fault is equivalent in
  every case run.
- The read held to the release returns 0 with the `eye_valid` fault as
  well, because the eye read-back crossing is not yet open then and control
  answers 0 without asking the link domain. The held read checks control's
  answer while the crossing reopens, and the reads after it check the link
  domain's own state.
- The held read needs the link domain to leave reset at least 8 µs after the
  write that sets SOFT_RESET link_l, which step 1 of the rejoin gives. A
  faster release fails the case as not held.
- Only side L is reset in `link_reset_first_read`, and only one eye
  register is fetched at the release.
- The lane model has no jitter and no drift, so every run is exact and an
  eye never moves during traffic. A lane that drifts out of its eye is not
  run.
- No error is placed on a marked sample, next to a counter read or within
  100 samples of a loss, so the free outcomes there are not exercised.
- The cases read LINK_R_EYE at 0x1C0, where Interface (Registers) places
  it.

## Power meter cases

These cases request snapshots, clears, filter shifts and thresholds of the
power meter in mid-traffic (Interface, Path power and overload) and check
every snapshot word and every METER_STATUS read against the model's meter.
They are kept in their own list (`meter_cases` in `run.sh`), appended to the
full set. Every frame is compared with the model as in every other case.

| Case | Scenario | Event | Reads checked | CI |
|---|---|---|---|---|
| `meter_path_down_a` | `top_meter_path_down_a` | path 6 20 dB down, a snapshot at k = 0, METER_FILTER set to 4, three snapshots at k = 4 | 158 | yes |
| `meter_clipping_a` | `top_meter_clipping_a` | path 0 15 dB up into the rails, path 5 12 dB up and clipped at 20,000, METER_THRESHOLD set to 20,000, 0 and 0x8000 between four snapshots | 158 | |
| `meter_side_lost_a` | `top_meter_path_down_a` | link R clock stopped for 0.5 µs in the cyclic prefix of symbol 3 of slot 1, rejoin at slot 2, k = 2, six snapshots and a clear | 225 | |
| `meter_reset_a` | `top_meter_path_down_a`, 5 slots, messages at 10 µs | SOFT_RESET datapath from 160 to 180 µs into slot 1, a snapshot written back to back after the write that clears it, k = 3 | 276 | |
| `meter_boundary_a` | `top_meter_path_down_a` | snapshot writes whose last SCK edge is 1.6 µs and 0.4 µs before a symbol end, k = 1 | 127 | |
| `meter_filter_change_a` | `top_meter_path_down_a` | METER_FILTER set to 7, 1, 3 and 0 between five snapshots, a clear before the k = 3 write | 207 | |
| `meter_ext_a` | `top_meter_path_down_a` in extended CP | k = 5, then 0 and 6, METER_THRESHOLD 0x4000, a snapshot with a clear | 209 | |
| `meter_path_down_b` | `top_meter_path_down_b` | as `meter_path_down_a` | 158 | `ci_b` |
| `meter_ext_b` | `top_meter_path_down_b` in extended CP | as `meter_ext_a` | 209 | |

### Schedule

`meter_plan.py` holds the cases. Each step is a write placed a given time
after the end of a symbol of a scenario slot. A symbol ends when its last
useful sample enters the front end, which the generator takes as the link
read time of its slot plus the symbol's last sample plus one
(Specification, Sample grid and Link FIFO and reader). A threshold takes
effect at a symbol start, 2,048 samples earlier. A snapshot or clear write is
followed by a poll of METER_STATUS until pending is 0, a read of METER_STATUS
and, for a snapshot, reads of the 18 words (`read_meter` lines, which the
harness reads without checking). A filter or threshold write is read back
like any register.

Every case first writes its filter shift and a snapshot with a clear 436.7
and 454.7 µs into the slot before the first scenario slot, so that the
clear is carried out at the end of that slot's last symbol. The symbols
before it carry zeros and are measured from whenever the sides joined,
which the model does not know, so that snapshot's words are not read.

The generator refuses a write that has a symbol boundary within 0.5 µs of
its 2 µs window, except in a boundary case, where one boundary must lie at
least 0.25 µs inside the window. It then walks the QSPI program at its own
pace (3.1 µs per write, 3.9 µs per read, polls ending 1 µs after the
expected symbol end) and stops unless every meter write starts exactly at
its planned time with the program idle for 5 µs before it.

In `meter_reset_a` the sides are taken to rejoin at the read time of the
slot that the timer restarts. The rejoin steps 1 to 7 take at most 125.1 µs
(Specification, Rejoin sequence), and the generator stops unless the
datapath leaves reset at least that long before that read time. The reader
probe shows both sides joining there (2152.148 µs, 2.148 µs after the edge).

### Check

In a case with a meter plan the harness writes `meter_log.txt`, with the
last rising SCK edge of every write, the fetch edge of every read with its
value, and every change of the datapath reset. `check_meter.py` then replays
one `SideMeter` per side of the model over every symbol from the warm-up
clear on, with each symbol's energy and overload counts at every threshold
that the case uses, taken from the scenario's samples and checked against
the chain's `record['meter']`, and the chain's measured flags. The replay
uses the times of the run, not of the plan:

- a write is carried out at the first symbol end at least 2 µs after its
  last SCK edge, or at a symbol end inside those 2 µs, and a threshold at a
  symbol start in the same way;
- the check fails if a boundary lies within 0.25 µs of either end of a
  write's window, if a write that is not a boundary case has a boundary
  inside its window, or if a boundary write has other than one;
- each boundary write is replayed with both candidates, every combination
  of them is run, and the case passes only if one combination matches every
  read and each boundary write's two candidates give different reads;
- a datapath reset from the log resets both meters, and no symbol may end
  within 0.25 µs of it;
- METER_STATUS must show pending from the write until the request's symbol
  end and the number raised once per request, and either value is taken
  within 0.2 µs after the write and 1 µs after the symbol end;
- a word read within 1 µs after a copy may return the word from before it,
  and a word that depends on a symbol of unknown measurement fails.

The closing line adds the meter reads to the harness's own counts. It also
fails if the log is missing, if the writes differ from the plan in address,
value or number, or if fewer word or status reads were made than planned.

### Results

All nine cases pass, each simulating 2.9 ms (3.9 ms for `meter_reset_a`)
in 33 to 51 s after a build of about 33 s, with three cases running at once.
`meter_path_down_a` and `meter_path_down_b` took 69 s and about 70 s from
the generator to the closing line, so they run in CI.

Both boundary writes of `meter_boundary_a` were carried out at the symbol
end inside their window, 1.6 µs and 0.4 µs after the write, and the check
tells the two candidates apart by the symbol counts:

```
meter meter_boundary_a: snapshot written 1.600 us before the end of timer slot 2 symbol 4, carried out at that symbol end
meter meter_boundary_a: snapshot written 0.400 us before the end of timer slot 3 symbol 1, carried out at that symbol end
```

In `meter_side_lost_a` METER_SYMBOLS_R reads 0 and PATH_POWER[4] to [7]
keep their values in the snapshot taken while side R is lost, and after the
rejoin side R counts 3 symbols. In `meter_clipping_a` PATH_OVERLOAD[0] reads
2,045 at the default threshold (the samples at 32,767 and −32,768 of 3
symbols), and with the threshold at 0 every path counts 2,048 samples per
symbol.

### Seen to fail

Each check was seen to fail with a copy of `frontend_meter` in
`RTL_OVERRIDE`, a copy of `check_meter.py`, or an edited `meter_plan.json`
run against the log of a passing run:

| Case | Bad input | Failure |
|---|---|---|
| `meter_clipping_a` | `frontend_meter` comparing the magnitude with `>` instead of `>=` | PATH_OVERLOAD[0] reads 0x3DD for 0x7FD, and 5 overload reads fail |
| `meter_side_lost_a` | `frontend_meter` that measures symbols of a lost side | METER_SYMBOLS_R reads 3 for 0 during the loss, 14 reads fail |
| `meter_filter_change_a` | `frontend_meter` that never loads the state on the first symbol after a clear | 32 reads fail, PATH_POWER[0] reading 0x650885 for 0x241F426 |
| `meter_reset_a` | `frontend_meter` whose restart after a reset leaves the snapshot words | the words read after the reset keep the last snapshot, METER_SYMBOLS_L reads 3 for 0 (10 reads fail) |
| `meter_path_down_a` | `check_meter.py` that carries every write out one symbol end late | 56 reads fail, 46 of them words |
| `meter_boundary_a` | the same | 54 reads fail |
| `meter_path_down_a` | the energy of path 6 in the symbol of the k = 0 snapshot raised by 2,048 in `meter_plan.json` | PATH_POWER[6] reads 0x59A9C for 0x59A9D (1 read fails) |

Every frame matched the model in the four RTL runs.

### Weaknesses

- Neither boundary write was carried out at the next symbol end, so that
  branch of the replay has matched no run. The request reaches the front
  ends less than about 0.5 µs after the write, and a write closer to the
  symbol end than 0.25 µs is refused because the symbol end is derived, not
  measured.
- Requests never meet one another, a datapath reset, or a stopped timer
  before they are carried out, because each request is polled to its end
  before the next write. Those rows of Interface are not run.
- Only the request written after the datapath reset meets the restart rule,
  and the snapshot taken before any measured symbol after a reset, which
  must read 0 in every word, is not run. The zeroed words are read while
  that request is pending instead.
- The snapshot words of the warm-up snapshot, and reads made while a copy
  is in progress, are not checked.
- The overload counts and symbol counts never come near saturation, which
  the meter's unit test covers.
- A realignment that cuts a symbol (bank3 3) is not run with the meter.

## Mid-slot setting and join cases

These cases write a setting part way through a slot, or join a side off the
first sample of its slot, and expect the slot boundaries that Interface
(Registers, Link states) gives. They are kept in their own list
(`mid_slot_cases` in `run.sh`), appended to the full set, and every frame
is compared with the model as in every other case.

| Case | Scenario | Event | Frames per port | CI |
|---|---|---|---|---|
| `join_in_last_symbol_a` | `top_recovery_a` | LINK_L_OFFSET set to 31, then SOFT_RESET link_l in the cyclic prefix of symbol 1 of slot 1, rejoin 33 samples before slot 2 | 96 | |
| `join_in_last_symbol_b` | `top_recovery_b` | as `join_in_last_symbol_a` | 112 | |
| `join_in_first_cp_a` | `top_recovery_a` | LINK_L_OFFSET set to 90, then SOFT_RESET link_l as above, rejoin at sample 26 of slot 2, in the cyclic prefix of symbol 0 | 96 | |
| `join_in_first_cp_b` | `top_recovery_b` | as `join_in_first_cp_a` | 112 | |
| `path_gain_change_a` | `top_recovery_a`, 6 slots | PATH_GAIN[0] to [7] written 20 µs into slot 1 and 200 µs into slot 3, new gains from slots 2 and 4 | 144 | |
| `path_gain_change_b` | `top_recovery_b`, 6 slots | as `path_gain_change_a` | 168 | |
| `smoothing_change_a` | `top_recovery_a`, 5 slots | SMOOTHING set from 3 to 1 by a write that ends 372.7 µs into slot 2, while the solver takes that slot's records | 120 | |

### Joins off the first sample

LINK_x_OFFSET takes effect at the side's next join, so the join cases write
LINK_L_OFFSET and read it back 20 µs before the soft reset of link L, which
is placed as in `reset_link_l`. The side trains again and joins at the
marker of the next slot. A side whose offset is 64 + k delivers its samples
k samples after the data origin (Specification, Link FIFO and reader), so
with the transceivers still marking sample 0 of each slot the side joins k
samples off the slot's first sample, and from then on every sample of the
side reaches the front end k samples late. The generator gives the model's
rejoin event that sample and the offset (`offset` of a `link_loss` event).
The model then takes the side's samples from the transceiver's run of slots
k samples back, and marks the lost bit and the covariance skip of every
sample that the side missed (Interface, Link states).

| Case | Offset | Join | Join fill | Expected at the join |
|---|---|---|---|---|
| `join_in_last_symbol_a`, `_b` | 31 | sample 15,327 of slot 1, 33 samples before slot 2 | 115 words | lost bit of side L on every frame of slot 1 symbol 6 |
| `join_in_first_cp_a`, `_b` | 90 | sample 26 of slot 2 | 351 words | lost bit on every frame of slot 2 symbol 0, and in variant A the covariance bit on every frame of slot 2, whose update is skipped |

The cases read COUNTER[0] to COUNTER[3] (1, 2, 1 and 2 in every case),
COUNTER[18] in variant A (1, and 2 in `join_in_first_cp_a`), LINK_L_OFFSET
and LINK_L_STATUS, which must read exactly 0x0001FF14, at the end. The reader
probe shows the fills that the offsets give, 132 words below and 104 words
above the 247 words of offset 64:

```
link reader TOP.tb_top.dut.u_link.side[0].link.core.reader.reader_probe: join at 2151.074 us, fill 115 words
link reader TOP.tb_top.dut.u_link.side[0].link.core.reader.reader_probe: join at 2152.995 us, fill 351 words
```

### Settings written in mid-slot

PATH_GAIN takes effect at the start of a slot and SMOOTHING at the first
covariance record of a slot that the solver takes, each at the first such
boundary at least 2 µs after the write (Interface, Registers). The scenario
lists each change as `gain_changes` or `smoothing_changes`, and the model
applies each slot's own gains at its front end and its own shift from its
first record. The generator writes the new values part way through the slot
before the one that takes them and reads them back. The gain cases write
0x1000 to 0x6400 (0x1000 + 0xC00·g) and then 0x7000 to 0x3100
(0x7000 − 0x900·g), so that every path changes to a value of its own. The
smoothing case changes the shift in slot 3, after two slots that smoothed
every allocated RB with the shift of 3, since the same allocations and
weights come in every slot.

The harness checks the time of each of these writes. The generator lists
them in `timed_writes` of the timeline, and the last SCK edge of exactly one
write to each address must fall inside its window: 50 µs from the start of
the eight gain writes, and 368 to 378 µs into the slot for SMOOTHING. In
the runs below the gain writes ended 22.7 to 44.4 µs and 202.7 to 224.4 µs
into their slots, and the SMOOTHING write 372.7 µs into slot 2.

### Results on the RTL of commit 1bde060

Every case fails there, as it must until the RTL follows the rules above.
Each run took 98 to 119 s from the generator to the closing line, with up
to four cases at once and a build of 37 to 43 s in the first run of each
variant, and 42 to 75 s of that was simulation.

| Case | Checks | Failure |
|---|---|---|
| `join_in_last_symbol_a` | 132 passed, 5 failed | the four frames of slot 1 symbol 6 leave with status 0x04 against 0x05, and their symbol's latency check fails with them. Every other byte of every frame matches. |
| `join_in_last_symbol_b` | 285 passed, 10 failed | the four frames of slot 1 symbol 6 on each port leave with status 0x00 against 0x01 |
| `join_in_first_cp_a` | 77 passed, 61 failed | slot 2 leaves with status 0x00 against 0x05 on symbol 0 and 0x04 on the others, its frames carry the weights of an updated covariance, every frame of slot 3 differs, and COUNTER[18] reads 1 against 2 |
| `join_in_first_cp_b` | 285 passed, 10 failed | the four frames of slot 2 symbol 0 on each port leave with status 0x00 against 0x01 |
| `path_gain_change_a` | 59 passed, 150 failed | every frame from slot 1 on differs, in 1,265 to 1,286 of the 1,387 payload bytes in symbol 0 of slot 1 |
| `path_gain_change_b` | 327 passed, 120 failed | every frame of slot 1 and of slot 3 from symbol 2 on differs, on both ports, and every other frame matches |
| `smoothing_change_a` | 74 passed, 90 failed | every frame from slot 2 on differs. In every frame of slot 2, RBs 2 to 38 match and most RBs from 39 on differ. |

In variant A a slot whose DMRS symbol is taken with other gains or
smoothing changes its covariance, so every later slot differs as well. In
variant B the failing symbols are exactly those that entered the front end
after each gain write, which places the RTL's change inside the slot of the
write.

The frames of every case on this RTL were also compared with a model made to
follow the faulty behaviour. With each symbol's lost bits and the covariance
skip taken from the link state at the symbol's last sample, the four join
cases pass every check (137, 295, 137 and 295 checks) on the built
simulator, their folders generated again with that model. With the new shift
applied from the record of RB 39 of slot 2, every frame of
`smoothing_change_a` matches the RTL, and the case passes its 164 checks on
the built simulator. With the change at RB 38 or RB 40 instead, 36 frames
differ. For the gain cases the model took each path's new gain from the
first sample whose beat of that path passes the link reader at least 52 ns
after the write's last SCK edge, and path 7's first write one sample
earlier, since it arrives within 3 ns of a sample boundary. Every frame of
both cases then matches the RTL, and they pass their 209 and 447 checks on
the built simulator. The switch samples were found by trying delays in steps
of 4 ns and, for the paths of port 1, moves of one sample, so the fit shows
only that the RTL takes each gain at a sample inside the slot of the write.

### Weaknesses

- In the join cases the side is lost by its soft reset in the slot before
  the join, so `join_in_last_symbol_a` and `_b` would also pass on an RTL
  that keeps a side's lost bit from a loss to the end of the slot, whatever
  the join does.
- Only link L joins off the first sample, once per case, and link R stays
  at offset 64. Offsets that put the join in another symbol, and a join in
  extended CP, are not run.
- The soft reset is placed in a cyclic prefix, where the sample at which the
  side is dropped does not change any frame, rather than 20 µs into the
  slot, where the model would need that sample exactly.
- No write comes within 2 µs of the boundary that must take it, so the
  window in which either value may apply is not run. The SMOOTHING write
  lands once, between the records of RBs 38 and 39 in this RTL, and a write
  just before a slot's first record is not run.
