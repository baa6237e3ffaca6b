Clock and reset plan
====================

The design runs in eight clock domains. Two PLLs make the internal clocks
from the board's 30.72 MHz reference and 25 MHz oscillator. Each transceiver
link brings its own clock, and each PHY brings its receive clock. The pad and
edge clocks of the two links clock only the IDDRX2F cells and a small
presence counter per side. All domains are treated as asynchronous to each
other, even those that share a PLL, so every signal that passes between two
of them goes through one of the crossings listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Net
     - Frequency
     - Period
     - Source
     - Used by
   * - datapath
     - ``clk_datapath``
     - 122.88 MHz
     - 8.14 ns
     - reference PLL, CLKOP
     - front end, FFTs, combiners, estimator, symbol buffer and equalizer,
       second beam, framers, radio timer, link monitors and link FIFO readers
   * - solver
     - ``clk_solver``
     - 92.16 MHz
     - 10.85 ns
     - reference PLL, CLKOS
     - covariance smoothing and MMSE solver (variant A)
   * - control
     - ``clk_control``
     - 61.44 MHz
     - 16.28 ns
     - reference PLL, CLKOS2
     - registers, message parser, table writes, QSPI, SPI and MDIO
   * - tx
     - ``clk_tx``
     - 125 MHz
     - 8.00 ns
     - oscillator PLL, CLKOP
     - both transmit MACs and RGMII outputs
   * - link L, link R
     - ``u_link.side[0].link.link_clk``, ``u_link.side[1].link.link_clk``
     - 122.88 MHz
     - 8.14 ns
     - forwarded clock through ECLKSYNCB and CLKDIVF
     - IDDRX2F word side, lane alignment, link FIFO writer
   * - edge L, edge R
     - bank 6 and bank 2 ECLK
     - 245.76 MHz
     - 4.07 ns
     - forwarded clock through ECLKSYNCB
     - IDDRX2F bit side only
   * - rx0, rx1
     - RXC of each port
     - 125 MHz
     - 8.00 ns
     - PHY receive clock on PCLKT0_0 and PCLKT1_0
     - receive MACs

The constraint file gives each named net a FREQUENCY. The internal clocks are
nets of the RTL top level. The link clocks come out of the CLKDIVF cells
inside the link unit, so they are named by their path in the joined netlist.
The forwarded clocks and the receive clocks are constrained at their ports.
The flow checks every name of the constraint file against the joined netlist
before placement (see Checking the names below).

PLLs
----

Both PLLs are EHXPLLL cells with CLKOP as feedback, so the VCO runs at the
PFD frequency times CLKFB_DIV times CLKOP_DIV. Every value below is within
the limits of the ECP5 and ECP5-5G Family Data Sheet (section sysCLOCK PLL
Timing), which are 8 to 400 MHz at the input, 3.125 to 400 MHz at the phase
detector, 400 to 800 MHz for the VCO and 3.125 to 400 MHz at an output.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reference PLL
     - Oscillator PLL
   * - Input pin
     - ``ref_clk`` on LLC_GPLL0T_IN, 30.72 MHz
     - ``osc_clk`` on ULC_GPLL1T_IN, 25 MHz
   * - PLL site
     - lower left
     - upper left
   * - CLKI_DIV, phase detector
     - 1, 30.72 MHz
     - 1, 25 MHz
   * - FEEDBK_PATH, CLKFB_DIV
     - CLKOP, 4
     - CLKOP, 5
   * - VCO
     - 737.28 MHz
     - 625 MHz
   * - CLKOP_DIV, CLKOP
     - 6, 122.88 MHz (datapath)
     - 5, 125 MHz (tx)
   * - CLKOS_DIV, CLKOS
     - 8, 92.16 MHz (solver)
     - not used
   * - CLKOS2_DIV, CLKOS2
     - 12, 61.44 MHz (control)
     - not used
   * - CPHASE, FPHASE
     - DIV − 1 and 0 on every output
     - DIV − 1 and 0

Project Trellis's ``ecppll`` picks a 491.52 MHz VCO for the reference PLL
when it is asked for 122.88 and 61.44 MHz, and it cannot then reach
92.16 MHz. The settings above are therefore set by hand. The VCO must be a
common multiple of all three outputs, and 737.28 MHz is the only one inside
the VCO range.

Link clocks
-----------

The forwarded 245.76 MHz clock of each side enters on PCLKT6_0 or PCLKT2_0
and drives the bank's ECLKSYNCB. Its output is the edge clock, which clocks
the bit side of every IDDRX2F of the side. A CLKDIVF with DIV 2.0 divides the
edge clock to the 122.88 MHz link clock, which clocks the word side of the
IDDRX2F cells and the link logic. Each IDDRX2F delivers 4 bits of its lane
per link clock cycle. Each lane has a DELAYF ahead of its IDDRX2F. The
ALIGNWD inputs of the IDDRX2F cells and the CLKDIVF are tied low, and the
word alignment is a bit slip in the fabric that selects one of the 16 bit
positions of each lane.

Clock presence
~~~~~~~~~~~~~~

The link monitor sees the link clock through a 2-bit presence counter on the
link clock. Its top bit is the toggle flop of Specification (Link monitor),
and it changes every second link clock cycle, which is every 16.28 ns or a
period of 32.55 ns. The monitor samples the bit on the datapath clock through
a two-flop synchronizer and a third flop for the edge compare, so every
change is seen. A flop that toggled on every link cycle would change once per
datapath period, and since both clocks run at 122.88 MHz, the samples could
fall on the same side of every change for long runs. The counter has an
initial value and no reset, so it keeps counting while the link domain is
held in reset and it is never unknown in a four-state simulation. Each RXC
drives a 4-bit presence counter of the same kind, whose top bit changes
every 64 ns and is sampled on the control clock.

The monitor counts the datapath cycles since the last change of the bit and
declares the clock missing when the count reaches 123 (1 µs). The last
change of the top bit comes at the last link clock edge or one link cycle
before it. Sampling, the synchronizer and the compare then take three or
four datapath cycles, so the clock is declared missing 124 to 127 datapath
cycles (1.01 µs to 1.03 µs) after the last link clock edge.

Because the counter runs on the divided clock, it also stops while the
ECLKSYNCB is stopped during the restart below. The count is not suspended
during the restart. The planned stop lasts 24 datapath cycles, and with up
to two link cycles on either side of it the top bit stays still for less
than 30 cycles. That is well below 123, so the restart never looks like a
lost clock. If the forwarded clock is lost during the restart, you see the
loss declared like any other, at most 127 cycles after the last link clock
edge. That edge comes no later than the loss itself, so the side returns to
state 0 within 1.03 µs of the loss, and sooner when the loss falls inside
the stop.

Restart sequence
~~~~~~~~~~~~~~~~

The monitor enters the clock state once the top bit has changed in each of
16 consecutive 1 µs windows. It then restarts the edge clock and the divider
from registers on the datapath clock, because the link clock cannot be
trusted yet. The link domain is held in reset throughout. The cycles are
datapath cycles from the start of the clock state.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - ECLKSYNCB STOP is asserted.
   * - 8
     - CLKDIVF RST is asserted while the edge clock is stopped.
   * - 16
     - RST is released while the edge clock is still stopped, so every
       divider of the side starts from the same state.
   * - 24
     - STOP is released and the link clock runs again.
   * - 88
     - The link domain reset is released. It leaves reset synchronously on
       the link clock, and the side enters the training state.

The sequence takes 88 cycles (0.72 µs). If the clock is declared missing at
any point, the side returns to state 0 and the sequence starts again from
the 16 windows. The sequence also runs again, without the windows, when the
lane alignment fails or when a waiting side misses four read times in a row.
Training and alignment follow as in Interface (Link states).

RGMII clocks
------------

The tx clock drives the ODDRX1F cells of both ports. TXC comes from an
ODDRX1F with D0 = 1 and D1 = 0, so it leaves edge aligned with TXD and
TX_CTL, and the PHY adds the clock delay. Each RXC enters on a PCLK pin and
drives its own global clock, which clocks the IDDRX1F cells of RXD and RX_CTL.
The PHY adds the receive delay, so clock and data arrive centred at the pins.
Each RXD and RX_CTL input passes a DELAYG in the SCLK_CENTERED mode before its
IDDRX1F, to balance the insertion delay of the RXC global clock (Interface
timing, RGMII receive).

Resets
------

Every domain has its own reset, which is asserted asynchronously and
released synchronously by a two-flop synchronizer on the domain's own clock.
The reset is asserted while any of its sources is active.

.. list-table::
   :header-rows: 1

   * - Domain
     - Board reset
     - PLL lock
     - Register bit
     - Other sources
   * - control
     - ``rst_n``
     - reference PLL
     - none
     - none
   * - datapath
     - ``rst_n``
     - reference PLL
     - SOFT_RESET.datapath, set at reset
     - control reset
   * - solver
     - ``rst_n``
     - reference PLL
     - SOFT_RESET.solver
     - control reset
   * - tx
     - ``rst_n``
     - oscillator PLL
     - SOFT_RESET.tx
     - control reset
   * - link L, link R
     - ``rst_n``
     - reference PLL
     - SOFT_RESET.link_l, SOFT_RESET.link_r
     - control reset, datapath reset, and every link state other than
       training, waiting and joined
   * - rx0, rx1
     - ``rst_n``
     - none
     - SOFT_RESET.rx0, SOFT_RESET.rx1
     - control reset, PHY held in reset by PORTx_PHY

A register bit comes from a control flop, so it is free of glitches. A link
domain and an rx domain release their reset only once their clock runs. The
link state machine waits for the clock, and an rx domain's release is
clocked by RXC itself. A missing RXC does not reset the rx domain, and it
is acted on only by the failover logic in control. The control domain
holds the registers, so it has no soft reset, and every other domain is held
in reset while control is.

A domain in reset drops its side of every crossing. Each crossing is one
unit with a reset input from each side, and the reset of either side clears
both ends. Both ends then stay not ready until each side has seen the other
leave reset, which takes a two-way handshake through the crossing's own
synchronizers. A producer whose crossing is not ready drops what it offers,
and a consumer sees no data, so no stale word or half-finished event passes.
Events carry their slot number, never a bare toggle, so a reset on one side
cannot put the other side one slot out of step. A two-flop synchronizer of a
single level is reset with its destination only, because a level carries no
event that a reset could cut in half.

Clock crossings
---------------

Every crossing of the design uses one of these mechanisms:

- gray-pointer FIFO, with two-flop synchronizers on the gray-coded pointers
  and a dual-clock EBR or distributed RAM;
- handshake, which is a request and an acknowledge, each a level through a
  two-flop synchronizer, with a data word that is held stable from before
  the request until the acknowledge returns (a quasi-static word);
- two-flop synchronizer on a single bit that is a level or the top bit of a
  free-running counter;
- asynchronous reset assertion, with synchronous release in the destination.

A gray pointer is safe only if every bit reaches the destination's first
flop before the pointer can change again, so no sample can see a value that
the pointer never held. The routed delay of every gray-pointer bit, in both
directions, must therefore stay below the shorter of the two clock periods.
Every other crossing net must stay below one destination period. Each net
runs from a flop of the source straight to the first synchronizer flop, with
no logic between.

The FIFOs, handshakes and reset synchronizers are instances of the shared
modules ``async_fifo``, ``handshake_sync`` and ``reset_sync``. A setting
crossing (``setting_sync`` and control's ``control_setting_sync``) is a
handshake that sends its word again whenever it changes. The two-flop
synchronizers and the write count of the link FIFO are built in their units,
and the routed check knows each of them by its register. The last column
gives the instances of each row as paths in the joined netlist, where ``*``
stands for any part of the path. The routed check reads this column, so you
must add a row or a path here for every new crossing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Contents
     - Mechanism
     - On a reset of either side
     - Bound
     - Instances
   * - link L, link R
     - datapath
     - link FIFO, 512 words of ``link_word_t``
     - gray-pointer FIFO, EBR
     - both ends cleared, side reads zeros
     - 8.14 ns
     - ``*.core.fifo``
   * - link L, link R
     - datapath
     - write count for the fill level of the link FIFO
     - gray-coded count, two-flop synchronizer
     - count cleared on both sides with the FIFO
     - 8.14 ns
     - ``*.reader.write_sync``
   * - link L, link R
     - datapath
     - clock presence for the link monitor
     - top bit of the presence counter, two-flop synchronizer
     - the counter has no reset
     - 8.14 ns
     - ``*.monitor.presence_sync``
   * - datapath, control
     - link L, link R
     - link domain reset and the writer's FIFO clear
     - asynchronous assertion, synchronous release
     - asserted
     - none
     - ``*.core.link_reset``, ``*.core.write_reset``
   * - link L, link R
     - datapath
     - FIFO clear of the link reader
     - asynchronous assertion, synchronous release
     - asserted
     - none
     - ``*.core.read_reset``
   * - datapath
     - edge L, edge R
     - ECLKSYNCB STOP and CLKDIVF RST
     - asynchronous inputs of the clock cells, RST changed only while STOP
       holds the edge clock (Restart sequence)
     - not applicable
     - none
     - none
   * - datapath
     - link L, link R
     - start of alignment and its end, as two levels
     - two-flop synchronizer on each level
     - the link domain is held in reset
     - 8.14 ns
     - ``*.deskew.align_sync``, ``*.deskew.run_sync``
   * - link L, link R
     - datapath
     - aligned flag with the lane flags
     - handshake, quasi-static word
     - flags read as not aligned
     - 8.14 ns
     - ``*.monitor.alignment_crossing.crossing``
   * - control
     - link L, link R
     - lane number of a LINK_x_EYE read
     - handshake per read, quasi-static lane number
     - read returns 0
     - 8.14 ns
     - ``*.eye.request_crossing``
   * - link L, link R
     - control
     - valid, run and tap of the lane asked for
     - handshake per read, quasi-static copy
     - read returns 0
     - 16.28 ns
     - ``*.eye.reply_crossing``
   * - datapath
     - control
     - training request with its on or off choice, to the SPI master
     - handshake, quasi-static word
     - request reads low, sent again after the reset
     - 16.28 ns
     - ``*.spi.request_crossing.crossing``
   * - control
     - datapath
     - done level of the SPI master, to the monitor
     - handshake, quasi-static word
     - done reads low, sent again after the reset
     - 8.14 ns
     - ``*.spi.done_crossing.crossing``
   * - control
     - datapath
     - SOFT_RESET link bits, for the monitor
     - two-flop synchronizer
     - not applicable
     - 8.14 ns
     - ``*.monitor.soft_sync``
   * - datapath
     - solver
     - estimator records
     - gray-pointer FIFO
     - both ends cleared, records lost
     - 8.14 ns
     - ``*.record_fifo``
   * - solver
     - datapath
     - weights and bias shifts of each RB
     - dual-clock EBR, read only after the done event
     - RAM kept, done event lost
     - none
     - none
   * - solver
     - datapath
     - done event with its slot number
     - gray-pointer FIFO, four entries
     - both ends cleared, event dropped, the equalizer deadline applies
     - 8.14 ns
     - ``*.done_fifo``
   * - datapath
     - tx
     - frame store and frame tokens, per port
     - dual-clock EBR for the store, gray-pointer FIFO for the tokens
     - both ends cleared, frame on the wire cut with TX_ER
     - 8.00 ns
     - ``*.token_fifo``
   * - tx
     - datapath
     - frame store slots released, per port
     - gray-pointer FIFO
     - both ends cleared
     - 8.00 ns
     - ``*.release_fifo``
   * - rx0, rx1
     - control
     - received DU fragments
     - gray-pointer FIFO
     - both ends cleared, assembly abandoned
     - 8.00 ns
     - ``*.message_fifo``
   * - rx0, rx1
     - control
     - in-band link status for the silence timer
     - handshake, quasi-static word
     - status reads link down
     - 16.28 ns
     - ``*.status_crossing.crossing``
   * - rx0, rx1
     - control
     - RXC presence
     - top bit of the presence counter, two-flop synchronizer
     - the counter has no reset
     - 16.28 ns
     - ``*.presence_sync``
   * - control
     - datapath
     - allocation maps, weights, signatures and DMRS references
     - dual-clock EBR, each bank read only after its tag
     - written on the control clock even while the datapath is in reset
     - none
     - none
   * - control
     - datapath
     - slot tags of the table banks, one bank at a time
     - handshake, quasi-static word
     - tags read as missing
     - 8.14 ns
     - ``*.tag_crossing``
   * - control
     - datapath
     - path gains, link offsets, CP mode, timer load values, failover port,
       meter filter shift and overload threshold
     - handshake, quasi-static word
     - previous value kept by control, sent again after the reset
     - 8.14 ns
     - ``*.datapath_settings.crossing``
   * - control
     - solver
     - smoothing shift
     - handshake, quasi-static word
     - sent again after the reset
     - 10.85 ns
     - ``*.shift_crossing.crossing``
   * - control
     - tx
     - MAC addresses and EtherType
     - handshake, quasi-static word
     - sent again after the reset
     - 8.00 ns
     - ``*.tx_settings.crossing``
   * - control
     - rx0, rx1
     - EtherType
     - handshake, quasi-static word
     - sent again after the reset
     - 8.00 ns
     - ``*.ethertype_crossing.crossing``
   * - datapath
     - control
     - slot start with frame, slot and bank numbers, and link status
     - handshake, quasi-static word
     - timer reads as stopped
     - 16.28 ns
     - ``*.dp_status_crossing.crossing``
   * - control
     - datapath, tx, rx0, rx1
     - counter and status read requests
     - handshake per read, quasi-static address
     - read returns 0
     - 8.00 ns
     - ``*_counters.request_crossing``, ``*.status.request_crossing``
   * - datapath, tx, rx0, rx1
     - control
     - counter copies and status words
     - handshake per read, quasi-static copy
     - read returns 0
     - 16.28 ns
     - ``*_counters.reply_crossing``, ``*.status.reply_crossing``
   * - control
     - datapath
     - power meter snapshot and clear requests
     - handshake, quasi-static word
     - request kept by control, sent again after the reset
     - 8.14 ns
     - ``*.meter_bank.command_crossing``
   * - datapath
     - control
     - power meter request carried out by both front ends
     - handshake, quasi-static word
     - answer dropped, the request sent again
     - 16.28 ns
     - ``*.meter_bank.done_crossing``
   * - control
     - datapath
     - power meter snapshot word read requests
     - handshake per read, quasi-static address
     - read returns 0
     - 8.14 ns
     - ``*.meter_bank.request_crossing``
   * - datapath
     - control
     - power meter snapshot words
     - handshake per read, quasi-static copy
     - read returns 0
     - 16.28 ns
     - ``*.meter_bank.reply_crossing``
   * - datapath, tx, rx0, rx1
     - control
     - interrupt events and good-frame events
     - handshake, quasi-static flags
     - pending event dropped
     - 16.28 ns
     - ``*_counters.flags_crossing``
   * - control
     - every other domain
     - soft reset bits and control reset
     - asynchronous assertion, synchronous release
     - not applicable
     - none
     - ``*.datapath_sync``, ``*.solver_sync``, ``*.tx_sync``, ``*.rx0_sync``,
       ``*.rx1_sync``
   * - every domain
     - control
     - reset state of each domain and lost flags of both links, for
       RESET_STATUS
     - two-flop synchronizer on each bit, each bit a flop of its domain
     - not applicable
     - 16.28 ns
     - ``*.in_reset_sync``
   * - both PLLs
     - every domain they clock
     - lock
     - asynchronous assertion, synchronous release, and a two-flop synchronizer
       into control for RESET_STATUS
     - not applicable
     - none, an asynchronous level with no launch clock that only releases
       or asserts resets and sets a status bit, so no delay bound applies
     - ``*.lock_sync``
   * - ``slot_sync`` pin
     - datapath, control
     - slot sync
     - two-flop synchronizer
     - not applicable
     - 8.14 ns
     - ``*slot_sync_stages``
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io`` pins
     - control
     - QSPI slave, sampled with equal synchronizers on all six inputs
     - two-flop synchronizers
     - not applicable
     - 16.28 ns
     - ``*.sck_sync``, ``*.cs_sync``, ``*.io_sync``

The eye of each lane is kept in the link domain, in the deskew stage's own
registers, because the link reset that ends its valid time is that domain's
reset and clears them with no further logic. Control reads it like a
counter, with a handshake per read. The lane number crosses to the link
clock, and the three fields of that lane cross back as one word taken at one
link clock edge, so a read is always coherent. A link reset clears both ends
of both handshakes, and control answers a read with 0 at once while they are
not up again, so a read in the first cycle after a link reset returns 0. A
read while the link clock is missing gets no answer and returns 0 after 32
control cycles. The frame-lane check needs no crossing of its own, because
its flag travels in the link FIFO word and is counted on the datapath clock.

Three interfaces need no crossing. The transceiver SPI and MDIO masters make
SCLK and MDC from the control clock and sample MISO and MDIO in the control
domain, so their timing is the round trip given in Interface. The variant
boundary is registered on both sides in one clock per signal. The table
writes and the status read-back run on the control clock, and the streams on
the datapath clock.

The QSPI inputs need the bound for a further reason. The controller holds
IO from 20 ns before to 40 ns after each rising edge of SCK, and the FPGA
takes IO in the control cycle in which it sees SCK rise. With every pad to
first flop delay below 16.28 ns, the difference between the SCK and IO delays
stays inside that window.

Quasi-static words
~~~~~~~~~~~~~~~~~~

Every word of more than one bit that is sampled in another domain crosses
in a ``handshake_sync``. Its source loads the held word only while both the
request and the synchronized acknowledge are low, and the destination copies
it after it has seen the request, so the word is still from the request
until the acknowledge has fallen again. A simulation check in
``handshake_sync`` reports an error if the held word changes in that time,
in every unit testbench and in the top-level testbench. The link FIFO's write
count is gray coded, and a simulation check in ``link_core`` reports any
step that changes more than one bit.

The table banks and the solver's weights RAM are words in dual-clock RAM.
They rely on the order of tag writes and done events described in
Specification. For the combiner's table RAMs, ``tests/netlist/combiner``
runs the combiner's RTL and netlist side by side with a checker that fails
when a valid beat takes a word that a write met, and the same checker can
be bound into top-level cases (``tests/netlist/README.md``). The estimator's
reference reads are gated so that none meets a write. No simulation check
watches the solver's weights RAM.

Checking the bounds
-------------------

The bounds are checked on a routed design by ``syn/check_crossings.py``. It
reads two files of the same run: the JSON report that nextpnr writes with
``--report`` and ``--detailed-timing-report``, and the synthesized netlist
JSON that nextpnr read with ``--json``. The report gives the routed delay from
every net's driver to each of its sinks, and the netlist gives the cells, the
clock of every flop and the register names. The script fails when more than
1 % of the report's flops are missing from the netlist, because the two files
then come from different runs. The image flow runs it after every place and
route. For seed 1 of variant A you can run it yourself with:

.. code-block:: sh

   python3 syn/check_crossings.py build/syn/a/seed1/report.json \
     build/syn/a/image.json --lpf constraints/ulc.lpf

The clock periods come from the FREQUENCY lines of the constraint file,
whose names the script resolves in the netlist as nextpnr does, by any name
of the net. You give the frequency of any other clock net, such as a port
clock of an out-of-context run, with ``--clock NET=MHZ``. A crossing net
whose clock has no period fails, and so does a FREQUENCY whose name is not
in the netlist.

The script finds every instance of ``async_fifo``, ``handshake_sync`` and
``reset_sync`` by the names of its synchronizer registers. For each crossing
net of an instance it checks that the net runs from a source flop straight
to the first synchronizer flop, and that its routed delay stays below the
bound. The bound is the shorter of the two periods for a gray-pointer bit and
one destination period for a handshake level or a quasi-static word. A
reset assertion that reaches an instance from another domain is listed with
its longest delay and is not bounded.

The synchronizers and the gray count built outside these modules are
declared in the script by the end of their register path and the size of
their first stage. The first stage must be fed straight from a flop of
another clock, a pin or a PLL output, within one destination period, and the
gray count within the shorter period. nextpnr reports no delay from a PLL's
LOCK output, so the lock synchronizer is checked only for being fed straight
by the PLL and is listed as not timed. With ``--lpf`` every declared crossing
must be found. Out of context a synchronizer fed by an input port has no
routed arrival, so it is listed as not checked and is left to the full
image. ``--synchronizer`` adds a first stage by its dotted register path,
with ``[0]`` for the first half of a two-stage array.

The script then traces the data, clock enable and reset inputs of every
other flop back through logic. A flop that is reached from a flop of another
clock fails as a crossing outside the crossing modules.

Finally every crossing found must match one row of the crossing list above
by its Instances column, where the longest matching path decides. The row's
Mechanism must name the crossing's mechanism, and the row's Bound must equal
the smallest bound that the script applies to the row's gray pointers,
quasi-static words or synchronizers. A crossing that matches no row fails.
A row that matches nothing in the netlist is reported, which is expected for
the variant A rows in variant B.

``--expect`` names an instance that must be found, and ``--table`` names the
Markdown table for the run record, which is otherwise ``crossings.md`` beside
the report. The script prints one line per kind of crossing with its least
slack and exits with 1 on any failure, on a report without
``detailed_net_timings`` or with an entry it cannot parse, and on a netlist
with no crossing instance.

The check passes on variant A placed and routed on seeds 1 and 2, with 53
crossing instances and 18 declared crossings. The least slack of each kind
is given below. The two PLL lock bits are not timed, and the reset
assertions are listed without a bound. The check has not been run on a
routed variant B image.

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Least slack, seed 1
     - Least slack, seed 2
   * - gray pointer
     - 138
     - 6.413 ns
     - 6.566 ns
   * - handshake level
     - 144
     - 5.932 ns
     - 6.233 ns
   * - quasi-static word
     - 761
     - 5.658 ns
     - 5.493 ns
   * - two-flop synchronizer
     - 27
     - 3.583 ns (``slot_sync`` pad to its first flop)
     - 3.545 ns (the same)

Checking the names
------------------

nextpnr only warns about a FREQUENCY, LOCATE or IOBUF line whose name is not
in the design, and then ignores it. ``syn/check_constraints.py`` therefore
reads the constraint file and the joined netlist before placement, and fails
on any line that it cannot parse, on a LOCATE or IOBUF whose port is not a
port of the top level, and on a FREQUENCY whose port or net is not in the
netlist. The image flow runs it before every nextpnr run of both variants.
