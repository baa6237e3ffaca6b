Design review
=============

Every row below is a fault that was shown with a concrete failing case,
together with the fix, or the reason why there is none, and the test or run
that covers it. Rows 1 to 9 come from the review of the architecture, rows
10 to 15 from a later reading of the plan, rows 16 to 23 were found while
the specification was written, and rows 24 on come from a review of variant
B and its use of the shell, made from the requirements and the documents.
Rows 34 to 46 are contradictions and gaps in the documents, and rows 47 and
48 were found by the tests written for that review. Rows 49 to 53 come from
a review of the plan for locking the shell and for the release, and row 54
was found by the first placement of the final shell. Rows 60 to 63 come from
a review of the plan for realignment at any phase, link health and placement
against the locked shell, rows 64 to 68 from a review of the plan for a
golden image in the flash and for image identity, rows 69 to 71 from a
review of the plan for the per-path power meter, and rows 72 to 78 from
runs of release 1.4 at its pins and a reading of where each setting of
Interface (Registers) is taken. A test marked as planned does not exist yet
and is listed under the name it will have. Top-level tests run with
``tests/top/run.sh``, unit tests with ``tests/unit/<unit>/run.sh``. Model tests are named by file and
function under ``tests/model``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A transceiver link loses its clock 200 µs into a slot. The link domain
       has no PLL lock that could notice, the link FIFO runs dry 4.2 µs
       later, and the combiner either stalls the good side or uses stale
       words. When the clock returns, nothing restarts the edge clock or
       realigns the lanes, so the side never rejoins, and the half-zero DMRS
       pollutes the smoothed covariance for about 1/α slots.
     - high
     - A link monitor on the datapath clock declares the side lost (no edge
       for 1 µs, FIFO empty or full, marker out of place), holds it in
       reset and reads it as zeros while the timer-paced reader carries on.
       Hardware restarts ECLKSYNCB and CLKDIVF, trains, aligns and joins at
       a slot marker. A slot with a drop or join skips the covariance
       update. See Specification, Link monitor and Rejoin sequence.
     - Top-level test ``link_clock_loss`` (a 5 µs stop of one forwarded
       clock in mid-slot, rejoin with no register access, every fully
       joined slot bit exact) and the link unit test.
   * - 2
     - The datapath is reset alone after an odd number of slots. The
       solver's done toggle reads 1 and the equalizer's copy resets to 0, so
       the equalizer sees a false edge, uses the last slot's weights and
       stays a slot out of step. A link reset alone leaves the FIFO's read
       pointer at 300 and its write pointer at 0, so 212 stale words are
       read. A tx reset alone sends a stale frame again with a valid FCS.
     - high
     - Each crossing is one unit, cleared from either side and reopened only
       after a two-way handshake. Events carry their slot number instead of
       toggle parity. See Specification, Resets.
     - Top-level reset cases of every domain in both variants (link L and
       R, datapath, solver, tx, rx0, rx1, and control through the board
       reset and the reference lock), each with a transfer on the domain's
       own ports in its first cycle after the reset, and the guards of
       ``tests/top/reset_checks.sv`` on every shared crossing and the QSPI
       slave. The unit tests' reset cases access each port in the first
       cycle.
   * - 3
     - The message for slot 10 completes 20 µs into slot 9 and the one for
       slot 11 starts 400 µs into slot 10, so port 0 is legally silent for
       880 µs and a one-slot silence timeout moves variant A to port 1 for
       good. A timeout above the longest legal gap (990 µs) makes the switch
       take about 1,018 µs, more than a subframe. A PHY that keeps RXC
       running and reports link down late trips neither other detector.
     - high
     - The DU completes the message for slot s within the first 200 µs of
       slot s − 1 (an assumed DU figure), which caps legal silence at
       700 µs. The silence limit is 750 µs, and the PHY's fast link-down and
       in-band status are used. The worst switch takes 806.1 µs. See
       Specification, Failover.
     - Top-level tests ``failover_silent``, ``failover_link_down`` and
       ``message_worst_case_schedule``.
   * - 4
     - All five symbol regions are full at 360 µs. If the weights are late
       (a solver reset during its run, or DMRS references missing while the
       allocation map is good), the equalizer waits for the next slot,
       symbol 6 overwrites the unread symbol 0, and a plain ring hands symbol
       5 the region of symbol 0 while it is still being read.
     - high
     - Regions come from a free list and are returned by the estimator or
       equalizer, with an assertion that a region is free at every symbol
       start. The equalizer deadline (410 µs, 421 µs in extended CP) drops
       and counts a slot without weights. Tags are written only after the
       whole message is good.
     - Top-level tests ``solver_reset_mid_slot`` and ``message_bad_fcs``,
       and the variant-A unit cases ``deadline_drop`` and ``extended_cp``.
       Model case ``tests/cases/message_faults.toml``.
   * - 5
     - The extended CP change adds about 1,070 LUTs to shell units 2 and 9.
       A new synthesis renumbers Yosys's ``$abc$`` cell names across the
       whole run, so a placement file keyed by cell name matches almost
       nothing and the new LUTs find no room. The lock was also to be taken
       from variant A alone.
     - medium
     - Each shell unit is synthesized separately with stable names, units 2
       and 9 keep at least 15 % spare sites, only a changed unit is placed
       again inside its rectangle, and the lock is taken once both variants
       close on it.
     - ``runs/shell_lock.md``: the lock taken from variant A seed 3 once
       both variants had closed without it, the name stability run, and
       both images placed and routed from the lock; the release run
       (``runs/release_1.0.md``) places seeds 1 to 4 of both from it. The
       extended CP build with the unchanged units' sites compared with the
       lock belongs to the later release.
   * - 6
     - An assertion that two updates of one RB are at least 46,080 solver
       cycles apart fails on legal traffic. With 100 RBs in slot s (RB 99
       taken at cycle 1,593) and only RB 99 in slot s + 1 (taken at cycle
       900) they are 45,387 cycles apart, and about 42,000 across a change
       to extended CP.
     - medium
     - The assertion checks the real hazard, two records of one RB within
       the pipeline depth plus 16 cycles. The specification derives the
       least spacing from the moment the DMRS symbol's FFT output completes
       (44,976 solver cycles across a change to extended CP).
     - Hazard assertion of the solver core, run in the solver unit test
       with the full-then-single-RB schedule in one CP mode and across a
       change to extended CP, and with a single RB 42,768 cycles apart, and
       seen to fire once on a forced back-to-back record.
   * - 7
     - nextpnr holds a region only to its bounding box, so a shell region
       shaped as a frame around the variant covers the whole die. Shell
       cells drift into the centre during global placement and are pushed
       out by the legalizer, which tears the FFT and combiner nets, and that
       placement would then be frozen.
     - medium
     - One rectangle per shell unit and one for the variant, which needs
       about 18,200 LUTs, 55 EBR and 58 multipliers (row 46 gives what the
       rectangle of Floorplan holds). The FFTs and combiners are planned
       around the DSP and EBR rows outside it.
     - Run record ``runs/pnr_variant_a.md``: first full placement of
       variant A with the floorplan, its picture and the per-clock
       figures; ``runs/shell_lock.md``: the final floorplan with a rectangle
       per link receiver, both images on the locked shell, their pictures
       and the region fill.
   * - 8
     - Banks chosen as slot mod 3 break at every frame wrap, because a frame
       has 20 slots. The message for slot 0 arrives in slot 19 and lands in
       bank 0, which slot 18 is still using, so two slots in every 10 ms
       frame lose symbols.
     - high
     - The radio timer keeps modulo-3 and modulo-2 bank counters that travel
       with the data, and control writes slot s into the bank that slot
       s − 3 released.
     - ``test_control.py::test_frame_wrap_banks``, model case
       ``tests/cases/frame_wrap_changing_allocations.toml``, top-level test
       ``frame_wrap_a`` and the combiner unit test's frame-wrap case.
   * - 9
     - The front end was given one complex multiply per cycle per side. The
       path changes every cycle, so the factor g·exp(−jπn/2048) has to be
       formed every cycle too, which takes six real multiplies per side,
       not four.
     - medium
     - A complex rotation and a real-by-complex gain per side, six
       multipliers, inside the unit's estimate.
     - ``test_frontend.py::test_shift_gain_matches_definition`` (a
       different gain on every path). Front-end unit test with a different
       gain on all eight paths, and the multiplier count of the per-unit
       synthesis (12 for both sides, ``runs/pnr_variant_a.md``).
   * - 10
     - An RB's column weights change from slot s to slot s + 1. The smoothed
       R still describes the ports as they were combined in slot s, so the
       weights of the following slots are computed against the wrong
       covariance for about 1/α slots (8 at the reset shift of 3).
     - medium
     - The weight signature restarts an RB's smoothing from R_new whenever
       the allocation's beam 0 weights change (Datapath arithmetic,
       Covariance smoothing).
     - ``test_solver.py::test_smoothing_table``
   * - 11
     - A crossing's routed delay is bounded by one destination period. A
       FIFO written on rx0 (8 ns) and read on control (16.3 ns) may then see
       a gray-pointer bit arrive up to 16.3 ns late while the writer moves
       the pointer every 8 ns, so the reader can capture bits of two
       different pointer values, a value that never existed.
     - high
     - The routed delay of every gray-pointer bit, in both directions, is
       bounded below the shorter of the two clock periods. Clock and reset
       plan carries the bound.
     - ``syn/check_crossings.py``, run by the flow after routing: every
       gray-pointer bit is within its bound, and every crossing of the
       image matches a row of the crossing list, on all four seeds of both
       images (least gray-pointer slack 6.084 ns, seed 3 of variant B).
   * - 12
     - In variant A the DU sent its messages only on port 0. After port 0
       fails the messages have no defined path, so every later slot is
       unallocated and traffic stops although the output has moved to port
       1.
     - high
     - The DU sends every message on both ports in variant A. Each port
       assembles its own copy, the first good copy fills the bank and the
       other is counted as a duplicate.
     - ``test_control.py::test_both_ports_first_good_copy``, the control
       unit test and the top-level test ``message_bad_fcs`` (port 1's copy
       used when port 0's has a bad fragment).
   * - 13
     - A link clock stops for 0.5 µs. The 1 µs edge timeout never fires, the
       FIFO neither empties nor fills, and every later sample arrives
       displaced by 15.36 sample periods until the next slot marker, up to
       500 µs later. The DMRS symbol in between enters the covariance with
       no skip.
     - high
     - The monitor also declares the side lost on a path-0 flag out of step
       with the reader and on a fill 4 or more words from its join level.
       The 0.5 µs outage is then declared within 10 cycles, before any
       displaced word leaves the FIFO (Specification, Short clock loss).
     - Top-level test ``link_short_loss`` and the link unit test's 0.5 µs
       stop.
   * - 14
     - The solver is reset while it works through slot s. The records in
       flight are lost, the later ones are processed and the slot's done
       event is still sent, so the RBs whose records were lost keep the
       weights that slot s − 2 left in the same bank.
     - high
     - When the record crossing is reset during a slot, the estimator
       discards the slot's remaining records, the last flag never arrives
       and no done event is sent, so the deadline drops the slot.
     - Top-level test ``solver_reset_mid_slot`` and the solver unit test's
       reset cases.
   * - 15
     - The DU stops sending messages. A tag holds only a slot number, and
       the slot number and ``bank3`` repeat every 60 slots, so 30 ms later
       the old tables match again and a slot with no message is processed
       with stale allocations and weights.
     - medium
     - At the start of slot s − 1 control clears the tags of the banks that
       slot s will use, whether or not a message arrives.
     - ``test_control.py::test_silent_slots_invalidate``
   * - 16
     - By the architecture's own timeline (one stored frame of 11.4 µs, then
       45.6 µs on the wire), weights that arrive at the 415 µs deadline make
       symbol 0 leave at 472.0 µs, after its limit of 471.9 µs.
     - medium
     - The deadline moves 5 µs earlier, to 410 µs (421 µs in extended CP,
       timer cycles 50,381 and 51,733), and the framer assembles a half band
       in 10.6 µs, so symbol 0 leaves by 466.5 µs (Specification, Derived
       sizes and margins).
     - Top-level test ``late_weights``: the done event is held until
       409.5 µs into every slot, and symbol 0 leaves 465.8 µs into its slot
       (393.9 µs after its last sample) against the 466.5 µs derived.
   * - 17
     - The DU sends a 100-RB message as four full fragments back to back, at
       1,496 payload bytes per 12.3 µs. A receive path that passes one byte
       every two rx cycles to control has drained about 1,500 of the 4,490
       bytes when the fourth fragment starts, so the 4 KB ring has 1,110
       bytes free, less than the 1,506 it needs, and the fourth fragment is
       dropped on both ports. The slot runs unallocated.
     - high
     - The receive ring grows to 8 KB per port, which holds every fragment
       of the largest message (5,890 body bytes, 48 bytes of fragment
       headers and 2 length bytes per fragment) even if control takes
       nothing while it arrives (Specification, Receive).
     - Top-level test ``message_back_to_back``: the largest message as
       four back-to-back fragments on both ports in every slot, with no
       fragment dropped for lack of ring space.
   * - 18
     - Side R is lost for 10 ms. Only the slot of the drop and the slot of
       the join skip the update, so in the 18 slots between them R converges
       to the covariance of the ports combined without the side's two
       columns. After the join that difference remains, and at the reset
       shift of 3 it takes 18 slots (9 ms) to fall below a tenth.
     - medium
     - ``skip_cov`` is set for every slot in which a side is not joined for
       at least one sample up to the end of the DMRS symbol, not only for
       the slots of the drop and the join, so the smoothed state keeps the
       covariance of both sides and needs no recovery (Datapath arithmetic,
       Covariance smoothing).
     - Top-level test ``link_long_loss``: side R lost for 10 ms, every
       slot bit exact, and the SINR of the four slots after the join within
       0.005 dB of a double-precision receiver whose update is skipped in
       every slot of the loss. The fault is caught by the bit-exact
       comparison, because with it the SINR after the join moves by only
       0.14 dB.
   * - 19
     - You reset the datapath alone while traffic runs. The timer restarts
       from TIMER_LOAD at the first ``slot_sync`` edge after the release, and
       an edge within 2 µs of the release may or may not count. Unless
       TIMER_LOAD holds the numbers of exactly that slot, every later slot
       number is off, every DU message is judged early or late and every
       slot runs unallocated until the next datapath reset.
     - medium
     - Control advances TIMER_LOAD by one slot at every ``slot_sync``
       edge, on its own clock, so the register always holds the next slot
       and the timer takes the right numbers after a datapath reset alone
       (Interface, TIMER_LOAD).
     - Top-level test ``reset_datapath`` and the control unit test's
       TIMER_LOAD case.
   * - 20
     - The transceiver clock's phase wanders by 2 words (16 ns) against the
       reference. The measured fill jitters by one word and the join level
       carries the same error, so a fill 4 words from the join level is seen
       on a healthy link, and the side drops and rejoins, losing up to two
       slots.
     - low
     - None in logic, because a wider band would let a short outage
       through. A wander below one word is stated as an assumed figure of
       the transceiver and board (Specification, Link monitor).
     - Top-level test ``link_clock_wander``: both link clocks wander by one
       word (8.14 ns peak to peak), and neither side drops.
   * - 21
     - A side joins with its marked word only 2 words ahead of the read
       time, which "before its read time" allows. A later outage is
       declared up to 10 cycles after it begins, but the reader reaches the
       first missing word after 2, so 8 cycles of displaced words reach the
       front end without a lost bit.
     - medium
     - A join needs at least 16 words in the FIFO at the read time
       (Specification, Link FIFO and reader).
     - Top-level test ``link_join_margin``: side L's marked word arrives
       12 to 14 words ahead of its read time and never joins, and side R
       joins with 18 words and loses its clock for 0.5 µs with every frame
       bit exact.
   * - 22
     - Side L drops at 250 µs, inside the DMRS symbol of normal CP. The tags
       of symbols 0 to 2 were formed before the drop, so a framer that took
       the covariance bit from each symbol's own tag would report the update
       as done in symbols 0 to 2 and as skipped in symbols 4 to 6 of the
       same slot.
     - low
     - The equalizer sets the covariance bit of every frame of the slot from
       the DMRS symbol's ``skip_cov``.
     - Top-level test ``link_clock_loss``: side L drops at 250 µs, and the
       status byte of every frame of the slot and of the next is checked.
   * - 23
     - A message completes 3 µs before the start of slot s and is accepted.
       Copying the largest message into the tables takes about 26 µs, so a
       tag check at the timer's slot start would find the tags not yet
       written and run slot s unallocated.
     - low
     - Each consumer checks its tags when the slot's symbol 0 reaches the
       combiner, at least 70 µs after the timer's slot start.
     - ``test_control.py::test_window`` (a message 499.9 µs into slot
       s − 1) and top-level test ``message_at_boundary`` (the largest
       message accepted 3.1 µs before the boundary, slot s bit exact).
   * - 24
     - Channel 1's framer holds ``ready`` low from the last beat of symbol k
       to cycle 10,000, so symbol k + 2 finds its bank unread at cycle 8,769
       and is discarded, and COUNTER[17] reads 1. Interface sets IRQ bit 8
       for a reorder overrun, but the only variant events are those of
       variant A, which variant B never asserts, so by the documents bit 8
       is never set and ``irq_n`` stays high.
     - medium
     - None in logic. The RTL already sets bit 8 from a poll: control reads
       status index 0 every 256 control cycles and sets the bit when the
       count changes, in both variants. Interface (Interrupts) and Internal
       streams now state it, with its bound of 6 µs.
     - Control unit case ``IRQ_STATUS bit 8 is set within 6 us of a change
       of variant status index 0``, seen to fail when the bit is set on
       every poll. Variant-B unit case ``long stall on channel 1: symbols
       without a free bank are lost whole and counted``. Top-level test
       ``b_reorder_overrun`` (channel 1's framer ready held low for 90 µs,
       the symbol after next missing on both ports and every other frame bit
       exact, COUNTER[17] reads 1 and IRQ_STATUS bit 8 is set after the
       overrun).
   * - 25
     - Slot 3 uses bank 0. A datapath reset lands after the shell combiner
       has sent slot 3's tag into its handshake, but before the beam 1
       combiner, which sees the write 2 control cycles later, has sent it. The timer restarts at slot 3 with bank 0, beam 0 fails its check
       and beam 1 passes, so all 7 symbols carry beats on beam 1 only and
       are dropped. Status index 2 rises by 7, but no counter or interrupt
       shows it at the registers, and Interface never gives the drop rule.
     - medium
     - COUNTER[28] at 0x270 reads status index 2 in variant B and 0 in
       variant A (control's counter map). Interface gives the drop rule and
       a row of Concurrent requests for a tag write that meets a datapath
       reset, whose order is free.
     - Control unit case ``COUNTER[28] reads variant status index 2 in
       variant B and 0 in variant A``, seen to fail when the counter is read
       in variant A too. Variant-B unit case ``tag checks that disagree: no
       beats, every symbol counted``. Top-level test ``b_beam_disagree``
       (the datapath reset between the two combiners' takes of one tag, the
       slot sends nothing, COUNTER[16], COUNTER[18] and COUNTER[28] read 1, 0
       and 7, the next slots bit exact).
   * - 26
     - In the case of row 25 an assertion that "checks that the beams agree
       in subcarrier, RB and tag" would fire on an outcome that
       Specification (Variant B) calls legal.
     - low
     - The RTL assertion already compared subcarrier, RB and tag only in
       cycles in which both beams carry a beat, which happens only when both
       tag checks passed, so row 25's outcome does not fire it. It now also
       checks every beat of beam 1 against its symbol's tag, and it fires
       at the end of a symbol in which both beams carried beats but
       differed.
     - The assertions of the beam reorder, run in every variant-B unit case,
       and a forced run in which one allocated RB was cleared in the beam 1
       map only, with both tags valid: the new assertion fired on each of
       the slot's 7 symbols.
   * - 27
     - Port 0's cable is pulled at the start of slot s. The DU sends variant
       B's messages on port 0 only, so from slot s + 1 both tag checks fail,
       port 1 sends nothing although its link is up, and COUNTER[16], [18]
       and IRQ bit 7 count 2,000 slots per second. Interface (Failover) says
       that the other port is not affected and then that neither port sends
       frames.
     - medium
     - The DU sends every message on both ports in both variants. Control
       already assembles both ports and takes the first good copy in either
       variant. Interface (DU message format, Message acceptance, Failover)
       and Specification (Per-slot tables) now say so, and the contradiction
       is removed.
     - Control unit case ``message on both ports, the first good copy wins,
       the other is a duplicate``. Top-level test ``port_link_down_b``
       (port 0 down, later messages on port 1). Top-level test
       ``b_port0_link_down`` (port 0 down for 5 ms with every message on
       both ports, both ports bit exact, one duplicate for each slot whose
       two copies arrive).
   * - 28
     - The message for slot 3 (bank 0) is accepted 5 µs into slot 2, and its
       copy of 1,672 writes takes 27.2 µs. SOFT_RESET.datapath is held from
       10 to 13 µs. If the table writes were dropped during the reset, as
       the clock plan's crossing list said, and control wrote the tags at
       the end, the timer restarting at slot 3 with bank 0 would run slot 3
       with entries left from slot 0, and nothing would count it.
     - medium
     - None in logic. The table memories are written on the control clock,
       so a datapath reset drops no entry, and control writes the tags only
       while the timer runs in the arrival or target slot, which the reset
       stops. The copy ends without tags and slot 3 counts as missing. A tag
       in the handshake at a datapath reset is lost, and only a tag still
       queued is handed over afterwards. Specification (Per-slot tables),
       Internal streams (Table write bus), Interface (Concurrent requests)
       and the crossing list now say so.
     - Control unit case ``datapath reset during a table copy: every entry
       written, no tags, slot missing`` (the largest message, 1,525 of its
       1,672 writes during the reset), seen to fail when control writes the
       tags regardless of the timer. Top-level test
       ``reset_datapath_during_copy`` (the largest message accepted 5 µs
       into the slot before its own, the datapath reset from 10.1 to 13.2
       µs with 191 table writes during it, the slot missing and counted in
       COUNTER[16], the later slots bit exact), seen to fail when control
       writes the tags regardless of the timer, with or without the
       combiners dropping writes during the reset.
   * - 29
     - The board's time base steps 300 µs forward, so the edge that starts
       board slot 6 comes 200 µs into timer slot 5. The timer restarts slot
       5 while control advances TIMER_LOAD to 7, so every later message is
       judged early and dropped. After a single glitch at 200 µs, TIMER_LOAD
       has advanced twice, so the next datapath reset starts the timer a
       slot ahead and every message is late.
     - medium
     - At every realignment the timer takes its frame and slot from
       TIMER_LOAD, as at its start, and it steps its bank counters only for
       an edge in the second half of a slot, so no bank is reused early
       (radio timer). Timer and control then always agree. A glitch still
       moves both one slot ahead of the board, and Interface (Counters)
       tells you to write TIMER_LOAD and reset the datapath.
     - Timer unit case ``realignment numbers the slot from TIMER_LOAD, banks
       stepped only in the second half``, which fails on the previous RTL.
       Top-level tests ``slot_sync_step`` (a 300 µs step 200 µs into a slot,
       the restarted slot missing, TIMER_STATUS and TIMER_LOAD on the
       board's numbers, the next slot bit exact) and ``slot_sync_glitch``
       (one extra edge, timer and control a slot ahead and every message
       late until TIMER_LOAD is written), each followed by a datapath reset
       and bit exact slots after it, and each seen to fail on the previous
       timer.
   * - 30
     - The framer takes 12 beats in 13 cycles, so its ``ready`` is low one
       cycle in 13. With valid, data and ready each registered on both sides
       of the boundary, a beat launched before ready falls would reach the
       framer while ready is low, and no document gives a skid depth, so a
       beat would be lost in every RB.
     - medium
     - None in logic. A beat crosses in each cycle in which valid and ready
       are both high. Valid leaves a variant register and ready the register
       of a two-beat skid buffer on the shell side, whose second entry takes
       the one beat that arrives after the framer's ready falls. Internal
       streams (Variant boundary) now states the rule and the depth.
     - Top-level tests ``short_b`` and ``three_slots_b``, bit exact at the
       framer's pace. Fronthaul unit case ``ready round trip through the
       skid buffer: no beat lost or repeated at the framer's pace and with
       the frame FIFO full`` (a registered source, the skid buffer and the
       framer, every beat checked where the framer takes it), seen to fail
       when the skid buffer's second entry is never filled.
   * - 31
     - The latency budget gives the equalizer and framer 1,237 cycles
       (10.1 µs), but a half band of 1,200 beats at 12 in 13 takes 1,300
       cycles, so a correct framer fails the budget. The same 10.1 µs
       appears in the frame FIFO's derivation and in the failover time.
     - low
     - The budget is 1,340 cycles (10.9 µs), 1,300 for the beats and 40 for
       the pipelines. The times at which symbols leave, the frame FIFO's
       derivation and the worst failover (806.1 µs, still inside 1 ms) are
       recomputed (Specification, Latency and Sizes and margins).
     - Top-level test ``late_weights`` (symbol 0 leaves 465.8 µs into its
       slot against 466.5 µs). The equalizer and framer check of every
       variant-A top-level case (at most 1,337 cycles), seen to fail with
       the budget lowered to 1,336 cycles.
   * - 32
     - The latency budget gives the combiner and buffer write 16 cycles,
       while Specification (Variant B) gives the combiner alone 17 cycles,
       and the two boundary registers come after it.
     - low
     - One combiner latency of 17 cycles, from the FFT beat of path 3 to the
       port beat. The budget from FFT beat to buffer write is 21 cycles (17,
       2 boundary registers and at most 2 in the buffer's write path), and
       the reorder buffer's edge delay of 17 follows because the FFT and
       port streams pass the same boundary registers.
     - The beam reorder's assertions ``beat outside a symbol`` and ``symbol
       opened before the last one closed``, run in every variant-B unit
       case. The combiner and buffer write checks of every top-level case
       (17 and 21 cycles in variant A, 17 and 20 in variant B), seen to
       fail with the budgets lowered to 16 and 20 cycles.
   * - 33
     - Channel 1 stalls from cycle 1 to 14,000 after the last beat of symbol
       k. Symbol k + 2 is discarded. For k + 3 "take the banks in turn
       again" allows two readings: if banks alternate, k + 3 meets bank 1,
       still busy, and COUNTER[17] reads 2, and if a discarded symbol takes
       no turn, k + 3 meets the free bank 0 and COUNTER[17] reads 1.
     - low
     - None in logic. The RTL already gives a discarded symbol no bank, so
       the next symbol is offered the same bank. Specification (Reorder
       overrun) now says so, with this case worked through.
     - Variant-B unit case ``a discarded symbol takes no bank turn: a
       14,000-cycle stall loses symbol 2 only``, seen to fail when a
       discarded symbol takes a turn.
   * - 34
     - Specification gives the reorder timing twice: a symbol "read in
       20 µs" with its bank "needed again 76 µs after the symbol completed"
       under Buffer depths, and 2,600 cycles (21.2 µs) and 8,769 cycles
       (71.4 µs), never less than 8,193 cycles (66.7 µs), under Variant B.
     - low
     - Buffer depths now quotes the figures of Variant B, which follow from
       the FFT's 8,243 beats in flight.
     - Variant-B unit case ``half band 0 not sent, two frame times of stall
       before each half band`` (no symbol lost at the longest legal stall).
   * - 35
     - Specification (Resources) plans variant B at 104 EBR with a combiner
       of 2 EBR, while the text gives the beam 1 combiner 4 EBR "as the
       shell combiner does" and the whole image B 120 EBR.
     - low
     - The combiner row plans 4 EBR, as its synthesis gives, the planned
       totals become 117 (A) and 106 (B), and the text explains the 14 EBR
       by which the synthesized FFTs and fronthaul exceed the plan.
     - Run record ``runs/pnr_variant_a.md`` (combiner 4 EBR, FFTs 60,
       fronthaul 16).
   * - 36
     - Internal streams calls the variant events strobes for the shell's
       counters and interrupts, and also says that control reads status
       indices 0 and 1 as COUNTER[17] and COUNTER[18], so the source of
       these counters in variant A is unclear.
     - low
     - None in logic. The image leaves the events unconnected and reads
       both counters through the status read-back in both variants. The
       boundary table now says so.
     - Control unit case ``every counter counts its events`` (COUNTER[17]
       and COUNTER[18] from the status read-back).
   * - 37
     - Interface checks a slot's tags "when it starts" (Message acceptance,
       Concurrent requests), but Internal streams and Specification check
       them when symbol 0 reaches the combiner, at least 70 µs later. A
       message whose tags are written 3 µs after the boundary passes by one
       and fails by the other.
     - low
     - None in logic. Interface now gives the check at symbol 0, as the RTL
       makes it.
     - ``test_control.py::test_window`` and top-level test
       ``message_at_boundary``.
   * - 38
     - Specification (Transmit) holds ``ready`` low while the frame FIFO has
       no room, but Interface (Counters) drops a frame "when the FIFO has no
       room for it".
     - low
     - None in logic. The framer drops frames only while the frame FIFO's
       crossing is closed by a reset, together with the frames it holds
       then. Interface now says so.
     - Fronthaul unit cases ``frame FIFO full: ready low, nothing lost,
       12-byte gaps`` and ``transmit reset: six frames dropped whole and
       counted, two sent``.
   * - 39
     - Interface (Failover) names only COUNTER[16] for variant B slots
       without a message, and COUNTER[18] ("slots whose beam 1 tag check
       failed") does not say whether such slots count.
     - low
     - None in logic. The beam 1 combiner counts every slot whose check
       fails, so slots without a message count in both. Interface now says
       so.
     - Variant-B unit case ``status read-back of every index, tag failures
       counted from the datapath reset`` (slots without a tag counted).
   * - 40
     - Specification (Reorder overrun) leaves open whether a symbol without
       beats that meets an unread bank is counted, and which way a first
       edge goes when it meets the bank's last read in the same cycle.
       Concurrent requests has no row for it.
     - low
     - None in logic. A symbol without beats takes no bank and is never
       counted, and an edge in the cycle of the last read finds the bank
       busy and is discarded. Specification and a row of Concurrent
       requests now say so.
     - Variant-B unit case ``overrun edges: an edge in the cycle of the
       last read is discarded and counted, one a cycle later is kept, a
       symbol without beats at an unread bank is not counted``, seen to fail
       when a discarded symbol without beats is counted, when the bank is
       free in the cycle of its last read and when it stays busy one cycle
       longer.
   * - 41
     - Specification (Variant B) says that the RBs with beats are the
       allocated RBs, but not how the read-out learns which RBs of a sent
       half band to send as zeros.
     - low
     - None in logic. The buffer notes per bank the RBs in which beam 0
       wrote beats, and the read-out sends zeros for the others of a sent
       half band. Specification now says so.
     - Variant-B unit case ``half band 1 unallocated and not sent, zeros for
       unallocated RBs``.
   * - 42
     - Specification says that "no symbol is ever sent in part", but after a
       datapath or tx reset the DU can receive 1 to 3 of a symbol's 4
       frames, and Interface does not say whether a cut or dropped frame
       uses a sequence number.
     - low
     - None in logic. An overrun never cuts a symbol, a reset can. A frame
       takes its sequence number when it starts on the wire, so a cut frame
       uses one and a dropped frame none. Specification and Interface
       (Output frame format) now say so.
     - Fronthaul unit case ``datapath reset: frame cut with TX_ER, first
       band after dropped, traffic resumes`` (the frame after the cut one
       carries the next number).
   * - 43
     - Interface does not give the value read in variant B of
       PORTx_STATUS.lost, FAILOVER_STATUS.cause, COUNTER[19] and header
       status bit 2, which it marks as variant A only.
     - low
     - None in logic. Each reads 0 in variant B, because control and the
       framer gate them with the variant. Interface now says so.
     - Fronthaul unit case ``upper half band only, variant B`` (header bit
       2 of a symbol with ``skip_cov`` set). Top-level test
       ``b_port0_link_down`` (PORT0_STATUS.lost, FAILOVER_STATUS and
       COUNTER[19] read 0 while port 0 has been down for 1.5 ms).
   * - 44
     - Interface lets the marked sample reach the link FIFO anywhere "before
       its read time and at most 127 samples earlier" (LINK_x_OFFSET, Link
       states, ``marker_late``), but Specification joins only with 16 to
       496 words in the FIFO and sets ``marker_late`` below 16 words too. A
       marker 2 samples early never joins.
     - low
     - None in logic. Interface now gives the window of 4 to 124 samples
       before the read time, as Specification and the RTL have it.
     - Top-level test ``link_join_margin`` (12 to 14 words never join, 18
       words join).
   * - 45
     - Interface reads the PHY's in-band speed but does not say what the
       FPGA sends at 10 or 100 Mb/s. TXC is fixed at 125 MHz, and variant
       B's load would be 638 % of a 100 Mb/s port.
     - low
     - The FPGA runs at 1000 Mb/s full duplex only and does not act on the
       speed. Interface (RGMII) now says so and requires both PHYs to
       advertise only 1000 Mb/s full duplex.
     - None, because the rule binds the board's software and no FPGA test
       can check it.
   * - 46
     - Row 7 gives the variant rectangle as about 18,200 LUTs, 55 EBR and 58
       multipliers, but the rectangle of Floorplan (x 30 to 96, y 25 to 70)
       holds 22,512 LUTs, 58 EBR and 58 multipliers.
     - low
     - Row 7 now gives its figures as what the variant needs. The rectangle
       holds 1.7 times variant A's LUTs and EBR but only 1.29 times its 45
       multipliers, short of the 1.3 of the architecture. The rectangles
       are locked, so this is not changed here.
     - The floorplan's pre-place report in the place-and-route flow
       (``floorplan: variant ... mult 45/ 58``).
   * - 47
     - Port 1's copy of the message for slot 3 completes before a datapath
       reset but waits behind port 0's table copy. Control forgot the slot
       already taken while the timer was stopped, so port 1's copy, judged
       during the reset, was accepted again and its tables written a second
       time, where Interface (Message acceptance) makes it a duplicate.
     - medium
     - Control keeps its record of the slot already taken through a
       datapath reset.
     - Top-level tests ``b_beam_disagree`` (messages accepted 4, duplicates
       4) and ``reset_datapath_during_copy``.
   * - 48
     - The board's time base steps 300 µs forward, so a realignment cuts
       slot s before its deadline cycle. The equalizer's deadline for slot s
       never comes, its symbols keep their regions, and the buffer runs out
       of regions two slots later (``no free region for frame 0 slot 3
       symbol 2``).
     - high
     - A slot cut before its deadline meets it at the next slot start, where
       it is dropped and counted if its done event has not arrived
       (Specification, Equalizer and deadline).
     - Top-level tests ``slot_sync_step`` and ``slot_sync_glitch``.
   * - 49
     - Variant B is placed from a lock kept per shell unit, but the
       shell-side boundary registers, both output skid buffers, the failover
       switch and the slot sync and reset synchronizers sit in the image top
       level, which is synthesized once per image, has no rectangle and is
       compared by no check. In B some of them sit inside the variant
       rectangle, and any change of the top level renames them.
     - high
     - Every cell of the top level except the variant moves into a shell
       unit with its own synthesis, region and lock entries (clock and
       reset, timer block, control block, port select, and the boundary
       copies of the FFTs and the combiner). The shell comparison fails on
       any cell that is neither shell nor variant, and the floorplan stops
       a run on a fabric cell in no region.
     - ``syn/check_shell.py`` in CI on both images, seen to fail on the
       netlists before the change (1,000 glue cells in each image), and the
       lock check on both images (``runs/shell_lock.md``).
   * - 50
     - The lock is written from a routed image but checked against the
       synthesized netlists. nextpnr's packer splits CCU2C and DPR16X4 cells,
       adds carry feed cells numbered across the whole image and adds global
       buffers, so the entries name nothing there. Two syntheses in one
       build folder reuse the cached unit netlists, so a name-stability test
       compares a netlist with itself.
     - high
     - The lock is keyed by the packed netlist's names (nextpnr pack only,
       written out), with each carry feed cell named after the chain cell it
       joins. Name stability is shown from an empty unit cache, and again
       after a one-constant change to another unit.
     - Lock check of both packed images in CI (``make shell-check``), and
       the stability run in ``runs/shell_lock.md``.
   * - 51
     - The RGMII receive budget was planned after the lock, but RXC reaches
       the IDDRX1F cells through a PCLK pin and a global clock with no delay
       element, so the clock's insertion delay goes uncompensated. A fix
       changes locked I/O cells and settings, and the lock and both closures
       would be done again.
     - high
     - Every I/O budget, and each I/O change it calls for, comes before the
       lock. RXD and RX_CTL pass a DELAYG in the SCLK_CENTERED mode.
       Where nextpnr gives no figure, the budget rests on the cell figures
       for exactly the clocking used, marked as such.
     - Interface timing, written before the lock, and the I/O settings that
       the lock holds (``runs/shell_lock.md``).
   * - 52
     - The release run placed each image on its committed seed only, so
       release 1.0 would have no four-seed result from a clean checkout.
     - high
     - The release run places and routes seeds 1 to 4 of both images on the
       locked shell, with the lock check, the crossing check and the timing
       summary on every seed.
     - Release run record ``runs/release_1.0.md``.
   * - 53
     - A clean release run (every unit synthesized, eight nextpnr runs of 15
       to 35 minutes, about 50 top-level cases, two full frames, coverage,
       two netlist runs and two Icarus runs) was never timed against a
       working session, and Icarus cannot run the C++ harness, so a whole
       top-level case in a four-state simulator could take hours. A run cut
       off gives no release figure.
     - medium
     - Each stage is timed first, place and route runs beside the
       simulations, coverage comes from one instrumented pass, and the
       Icarus run covers a short window after each reset with its own
       stimulus. Stages are resumable, each result stamped with the commit
       and content it came from.
     - Release run record ``runs/release_1.0.md``, with each stage's time.
   * - 54
     - A control flip-flop that registers a link receiver's status is fed
       straight by a LUT of the link unit. The packer puts the two into one
       slice, but the LUT is constrained to the link rectangle and the
       flip-flop to control's, so the pair has no legal site. The static
       placer's strict legaliser then searches without end, and HeAP gives
       up on the LUT (``Unable to find legal placement``).
     - high
     - The floorplan moves a flip-flop fed straight by another shell
       region's LUT into that LUT's region (five flip-flops of control and
       the timer), and stops the run on such a pair across the variant
       boundary.
     - Every place and route of both images (``runs/shell_lock.md``).
   * - 55
     - Control's rectangle also holds 40 locked cells of units that stay
       locked (34 of the clock and reset unit, five QSPI and MDIO tristate
       inverters, one timer flip-flop) over 22 tiles. With control released,
       the placer fills those tiles, and the move of the locked cells before
       routing evicts control's carry chains and distributed RAMs, so only
       about 1 % of runs would pass.
     - high
     - The clock and reset unit is released with control, since it shares
       control's rectangle. The locked cells left inside a released
       rectangle are bound before placement. The release path is run on the
       unchanged RTL before any change is placed.
     - ``runs/release_path.md``: front end, control, timer and clock and
       reset unit released on the unchanged RTL, seeds 1 to 4 of both
       images, every clock met with hold, crossing and lock checks passed.
   * - 56
     - Four control flip-flops fed straight by LUTs of other regions are
       placed in the link and fronthaul rectangles by the pairing rule, but
       the routed lock check judged a released cell by its name prefix, so
       it would fail on every seed once control is released.
     - medium
     - The floorplan writes each cell's region, the pairing rule included,
       and both the placement script and the routed lock check judge a
       released cell by that assignment.
     - ``runs/release_path.md`` (the lock check reports the paired cells and
       passes on all eight runs), and planted-fault row 30, which narrows
       control's rectangle by one column and is caught.
   * - 57
     - The plan counted the radio timer under control, but the lock keeps it
       as a unit of its own with its own rectangle and lock file. Releasing
       only the front end and control stops the run before placement if the
       timer's netlist changes.
     - low
     - The release names the lock units it frees (front end, control, timer,
       clock and reset unit), and every lock unit whose netlist changes is
       released. ``syn/lock_write.py --units`` rewrites only the named units
       and fails if any other unit's sites or pin settings differ from the
       lock.
     - ``runs/release_path.md`` lists the released lock units.
       ``runs/release_1.1.md`` gives the re-placement on the release 1.1
       netlists and the lock rewrite, whose diff names only the four
       released units.
   * - 58
     - A ``slot_sync`` step lands inside symbol 2 of a variant B slot. The
       front end completes that symbol with samples of the restarted slot,
       and variant B sends it as symbol 2 of the cut slot with status 0, so
       the DU takes samples of two slots for one symbol. Variant A does the
       same for a step inside symbol 6 after the slot's done event.
     - medium
     - The front end sets ``bank3`` to 3 on a symbol that a realignment
       splits. No table bank has that number, so every combiner treats the
       symbol as unallocated and no frame is sent for it (Specification,
       Radio timer; Interface, Counters).
     - Front end unit test (realign while a symbol enters, with planted
       faults) and top-level tests ``cp_change_sync_step_split_b``,
       ``sync_step_split_a``, ``sync_step_split_sym0_b`` and
       ``sync_step_split_b_ext``.
   * - 59
     - A ``slot_sync`` step that is not a whole number of samples, 452.2 µs
       into a slot. The realignment restarts the link readers' path count in
       the middle of a sample, the symbol then leaving the FFT is corrupted
       although its input was complete, the combiner's polarization check
       fires and both sides are lost.
     - medium
     - The radio timer restarts the slot on the sample grid cycle nearest
       the edge, so the path count never breaks inside a sample (row 60,
       Specification, Radio timer).
     - Top-level tests ``sync_trial_452_a``, ``sync_trial_452_a_ext``,
       ``sync_trial_452_b`` and ``sync_trial_452_b_ext`` (the trial step with
       the transceivers following) and ``sync_trial_452_fixed_a`` and its
       three companions (without them), each seen to fail on the release 1.1
       timer.
   * - 60
     - A board whose ``slot_sync`` edges are all taken one cycle after a grid
       cycle. A restart rounded up to the next grid cycle puts every later
       edge three cycles before the timer's boundary, outside the two-cycle
       tolerance, so every slot realigns, COUNTER[4] rises by 2,000 a second
       and the split-symbol rule drops the last symbol of every slot. Judging
       the tolerance at the restart cycle instead moves the read time by
       four cycles against unmoved markers and loses both sides.
     - high
     - A realignment loads the slot counter with the edge's phase to the
       grid (-1 to +2 cycles) and keeps it, and every later edge is judged
       against the boundary plus that phase with the two-cycle tolerance.
       The timer's strobes come a fixed 3 cycles after the slot cycle they
       belong to, so a slot that begins before its edge is taken still has
       every strobe on the grid (Specification, Radio timer).
     - Timer unit test, with the grid proof and planted faults for a restart
       at the edge, a restart rounded up and later edges judged without the
       kept phase. Top-level tests ``sync_phase_a``, ``sync_phase_a_ext``,
       ``sync_phase_b``, ``sync_phase_b_ext`` (a step at each of the four
       phases, exactly one realignment each) and ``sync_wobble_a``,
       ``sync_wobble_a_ext``, ``sync_wobble_b``, ``sync_wobble_b_ext`` (edges
       moving by a cycle around one phase, no realignment after the first).
   * - 61
     - A frame-lane mismatch counter in the link domain is cleared whenever
       the monitor holds that domain in reset, so one lost side erases hours
       of counts, and an ungated check counts about 2,800 training words at
       every rejoin.
     - medium
     - The deskew stage flags a bad frame-lane word in the ``frame_bad`` bit
       of the link FIFO word, and the reader counts flagged samples that it
       passes while the side is joined, in COUNTER[29] and COUNTER[30] of
       the datapath domain (Interface, Counters). A side stays joined
       through any run of bad samples. Only two frame words in a row that are
       0xFF00 rotated, as a shifted word boundary gives, stop the writer so
       that the side is lost.
     - Link unit test and top-level tests ``link_frame_errors``,
       ``link_frame_error_burst`` (runs of two to eight bad samples) and
       ``link_reset_first_read``.
   * - 62
     - Lane 3 trains with a 20-tap run and the frame lane with 60. A common
       drift of 300 ps puts lane 3 out of its eye and path 1 Q takes bit
       errors, while no loss condition fires and the frame-lane counter
       stays at 0. A side joined since a warm power-up still reports its
       warm eye at both temperature ends, so a qualification that reads
       the eyes passes the board.
     - medium
     - Each side reports the chosen tap and widest run of every lane in
       LINK_L_EYE and LINK_R_EYE. The Hand-off's LVDS qualification step
       retrains each side at each end of the temperature range and judges
       all nine runs against 40 taps (Specification, Link health). The
       documents state that the check during traffic covers the frame lane
       only.
     - Hand-off, LVDS board qualification. Top-level tests ``link_eyes`` and
       ``link_eyes_b``, whose transceiver model gives each lane its own skew
       and eye width.
   * - 63
     - No flow on record meets a bar on router1's tail. With the shell moved
       after placement, variant A seed 4 spent 62 % of router1 on its last
       174 arcs and variant B seed 4 80 % on its last 231. With the shell
       bound before placement, variant B seed 1 did not place and variant B
       seed 4 spent 47.7 % on its last 251 arcs, a tail that the move cannot
       explain.
     - medium
     - Both traced to their causes (``runs/placement_flow.md``). The static
       placer left pairs of the variant's block RAMs stacked on one site
       against the bound shell, so the variant's blocks now take their sites
       from a first placement with the shell free. The packer paired the
       constant drivers with link R flip-flops, which put the ground net's
       only driver in the die's top right corner, so the drivers now move
       into the variant rectangle before routing. Every seed is placed with
       the whole shell bound. No bar is set on the tail.
     - The release run's per-seed nextpnr and router1 times and router1's
       share on its last 1 % of arcs (``runs/release_1.2.md``), and
       ``python3 release/check_resume.py``, which fails unless the summary
       gives that share.
   * - 64
     - Packed with ecpmulti, the working image's boot address is the golden
       image's, because ecpmulti chains every image to the next. At a
       variant B site a PROGRAMN pulse after an error then loads the golden
       variant A, and the board records a fallback that did not happen.
       ecpmulti also drops ``--compress``, so three images take about 6.7 MB.
     - high
     - ``syn/flash.py`` assembles the flash file from ecppack's own output:
       the working image at 0, the golden image at 0x1E0000, both compressed
       with boot address 0, and the jump command to the golden image in the
       last page of a 32 Mbit flash. The sizes are derived in the Hand-off
       from the compressed images and marked as assumed board figures.
     - The flash check, which reads each image back out of the file
       (``python3 syn/flash.py check``, release stages ``flash-a`` and
       ``flash-b``), and its CI run on a small image of the project's own
       (``tests/flash/run.py``), seen to fail on a golden image off its
       boundary, a boot address other than 0 and a missing or wrong jump
       command. Planted-fault row 31. The Hand-off's golden image fallback
       steps, which no board has run.
   * - 65
     - The SED block compares each check with an expected CRC that the
       bitstream must load. ecppack writes filler where that command goes
       and nextpnr writes no SEDGA settings, so on a board every check ends
       in an error and the board reloads the unit each check period.
     - high
     - Soft error detection is not built. No expected CRC can be written or
       checked with the named tools.
     - Hand-off, Configuration upsets, and the known issues, which state
       that configuration upsets are not detected and why.
   * - 66
     - With a one-bit tag, a read of COUNTER[12] times out while RXC is
       stopped, a read of COUNTER[14] is never sent and returns 0, and a
       third read with the first read's tag waits when RXC returns and takes
       COUNTER[12]'s late copy as its own. After a timeout more than one
       read can be made before the late copy arrives.
     - medium
     - After a timeout the bank is marked as owing one copy. Its reads return
       0 at once and send no request, the next copy is dropped and clears
       the mark, and a reset on either side of the crossing clears it too. A
       request and its index are held until the crossing takes it, so a
       read that meets a handshake that RXC stopped while it was closing is
       sent when RXC returns instead of lost.
     - Top-level tests ``rx0_clock_stop_reads`` and
       ``rx0_clock_stop_reads_b``, which fail on the release 1.2 RTL. Control
       unit test, with planted faults for the mark in
       ``tests/unit/control/plant_faults.py``.
   * - 67
     - CI packs both images without routing, so it has no bitstream in which
       to check a configuration bit, and routing one seed takes 12 to 35
       minutes.
     - medium
     - No SED bits are checked, because soft error detection is not built
       (row 65). The build word and the flash layout are checked on every
       routed image in the release run, and the flash script's check runs in
       CI on a small image of the project's own that routes in seconds.
     - ``tests/flash/run.py`` (``make flash-check``) with its planted
       faults, and planted-fault row 31 in the CI subset.
   * - 68
     - At a variant A site the golden and the working image are the same
       release of A, with the same ID, VERSION and USERCODE. A cut-short
       write leaves the golden image running, the board reads what a good
       boot gives and never rewrites the broken image, and the Hand-off's
       cut-short write step can neither pass nor fail.
     - medium
     - A build word in a block RAM of control, read as BUILD, holds the
       commit and a golden bit. The flow writes it into each routed image
       with ecpbram, so the golden image keeps the working image's netlist
       and placement, and the USERCODE carries the same value.
     - The release run's identity stages, which read the build word back
       from both bitstreams of every seed and from both images of each flash
       file. The patch step's own read-back, seen to fail on a skipped
       patch and a wrong golden bit (``tests/flash/run.py``). Top-level
       tests ``short_a`` and ``short_b`` read BUILD. The Hand-off's
       cut-short write step judges the boot by BUILD.
   * - 69
     - A path at −70 dBFS (symbol mean 214.7) rises by 2 dB to 340 with
       k = 7 and the filter state at the mean's integer step. (340 − 214) >> 7
       is 0, so the reading never moves, and with noise it is still 1.5 dB
       low after 10,000 symbols. The only accuracy bar was at k = 0, where a
       bit-exact model cannot fail.
     - medium
     - The filter state keeps the mean's 11 fraction bits and 7 more, 18 in
       all, which covers k more for every k (Datapath arithmetic, Power
       meter). The model has a bar at k = 7 for a steady input at −70 dBFS
       and for a 2 dB step from it, within 0.1 dB of the double-precision
       filter after 8·2\ :sup:`k` symbols.
     - The power bars of ``python3 -m ulc.report`` and their model test,
       seen to fail on a state with no extra fraction bits
       (``runs/model_targets.md``). The meter's unit test, with a planted
       fault that drops the extra bits.
   * - 70
     - A path that reaches the overload threshold on every sample counts
       28.7 million samples a second, so a 32-bit count that wraps does so
       in about 150 s, and a controller that reads every 15 minutes cannot
       tell no wrap from six.
     - low
     - The overload count runs from one snapshot to the next and saturates
       at 2\ :sup:`32` − 1. Interface (Path power and overload) gives the
       longest interval between snapshots without saturation, 149 s.
     - Top-level test ``meter_clipping_a``, with every count checked against
       the model. The meter's unit test, with a saturating count and a
       planted fault that lets it wrap.
   * - 71
     - The right front end's rectangle holds 6 EBR, 4 of them for the
       rotation table, and its 15 % spare leaves one more. Square tables
       need at least two dual-port EBR per side, or about 56 for a direct
       table, and both front ends share one netlist, so the floorplan script
       would stop the run.
     - low
     - The squares are pipelined LUT squarers, with no block RAM and no
       multiplier. The filter states, counts and snapshot words are held in
       distributed RAM in each front end.
     - The front end's fill table in the release record, within the
       floorplan script's spare. The squarer checked against every
       magnitude from 0 to 32,768.
   * - 72
     - With LINK_L_OFFSET 31, link L rejoins 33 samples before the end of a
       slot's last symbol, and that symbol's frames leave without lost bit
       L although all but 33 of its samples are zeros. With offset 90 the
       join falls in the cyclic prefix of symbol 0, whose frames leave
       without it, and variant A updates that slot's covariance. The lost
       bits and ``skip_cov`` were taken from the link state at a symbol's
       last sample.
     - high
     - The front end gathers each side's flag over every sample since the
       symbol before ended, the cyclic prefix included, and ``skip_cov`` over
       the slot from its first sample.
     - Top-level tests ``join_in_last_symbol_a``, ``_b``,
       ``join_in_first_cp_a``, ``_b``, ``sync_marker_limit_late_a`` and
       ``sync_marker_limit_early_a``. The front end's unit test, with planted
       faults.
   * - 73
     - PATH_GAIN written 20 µs into a slot changes the gains of the symbol in
       progress. In variant A every data symbol of that slot then differs
       from the model, because its weights come from the DMRS symbol.
     - medium
     - The front end takes the gains at the timer's slot start and applies
       them from the next symbol that starts.
     - Top-level tests ``path_gain_change_a`` and ``_b``. The front end's unit
       test.
   * - 74
     - SMOOTHING written while the solver takes a slot's records smooths the
       RBs before the write with one shift and those after with the other.
     - medium
     - The solver takes the shift with a slot's first record only.
     - Top-level test ``smoothing_change_a``. The solver's unit test.
   * - 75
     - A LINK_x_OFFSET that reaches the reader one cycle after a read time
       lets the side join at the old read time and check its markers
       against the new one, so it is lost at the next slot.
     - medium
     - The reader keeps the read time that a join is judged on until the
       join freezes it.
     - The link unit test, with writes 1 cycle before and 1 and 2 cycles
       after a read time.
   * - 76
     - LINK_x_SPI_CONFIG written during a transaction changes its bit count
       or its SCLK rate part way through, and the transceiver latches
       another command.
     - medium
     - The SPI master holds the length and the divider for the whole
       transaction.
     - The link unit test, with writes before CS_N falls and 1 µs into a
       transaction.
   * - 77
     - A MAC address or EtherType written while a frame's header is on the
       wire mixes old and new bytes, and the FCS covers the mixed header.
     - medium
     - The transmit MAC takes the addresses and the EtherType with the
       frame's header.
     - The fronthaul unit test.
   * - 78
     - A receive EtherType written during a received frame judges that frame
       by the new value, so a frame of the old type is dropped.
     - low
     - The receive MAC judges a frame by the EtherType set when it started.
     - The fronthaul unit test.
