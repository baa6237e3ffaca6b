Interface timing
================

Every external interface of the FPGA has a timing budget here. Each budget
sets the FPGA's own figures against the figures of the device at the other
end and gives the margin left. The two fast interfaces are captured in the
I/O cells: the transceiver links in IDDRX2F cells on their edge clocks, and
the RGMII receive ports in IDDRX1F cells on their receive clocks. The RGMII
transmit ports are launched from ODDRX1F cells. Every other interface is slow
and is sampled or driven by fabric flip-flops on the 61.44 MHz control clock.

External figures are assumed and are marked as such. They come from RGMII
v2.0 for the PHYs in RGMII-ID mode, from IEEE 802.3 clause 22 for MDIO, and
from Interface for the transceivers, the board controller and the board.

Where the figures come from
---------------------------

nextpnr takes no input or output delay and does not time a path that starts
or ends at a pad. What it does give is the routed delay of every net to each
of its sinks. ``syn/io_timing.py`` reads those delays from a routed run and
prints them per interface. The figures below come from the routed run of
variant A on seed 1 from the netlist of commit 3643829, which does not yet
hold the receive delay cells of RGMII receive. The delayed receive path comes
from a place and route of the RGMII I/O module alone on the same pins. The
release run on the locked shell is compared with them under Release run at
the end.

nextpnr gives a global clock net no delay at all, so the insertion delay of
the primary clock tree from a DCCA to any cell is not known from the tools.
The timing database of Project Trellis for speed grade 8, which nextpnr uses,
gives the delays inside the I/O cells. The device data sheet's rows for the
clockings used here (generic DDR inputs on SCLK from a PCLK pin, centred and
aligned, and the edge-clock rows) could not be found, so no figure below
rests on them. A budget that needs the clock tree's insertion delay is
therefore open.

.. list-table:: FPGA figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - LVCMOS25 input buffer, pad to PADDI
     - 0.826 to 0.876 ns
     - Trellis timing database
   * - LVCMOS25 output buffer, PADDO to pad
     - 1.736 to 1.766 ns
     - Trellis timing database, slew setting not stated
   * - LVDS input buffer, pad to PADDI
     - 0.437 ns
     - Trellis timing database
   * - IDDRX1F setup and hold of DI at CLK
     - 0.305 ns, 0.197 ns
     - Trellis timing database
   * - IDDRX2F setup and hold of DI at ECLK
     - 0.284 ns, 0.098 ns
     - Trellis timing database
   * - ODDRX1F, CLK to output
     - 0.739 to 0.743 ns
     - Trellis timing database
   * - Fabric flip-flop clock to Q, setup, hold
     - 0.33 to 0.40 ns, 0 ns, 0.23 ns
     - Trellis timing database
   * - Delay line step
     - about 25 ps, 128 steps
     - device figure, as in Specification (Link training)
   * - DELAYG setting SCLK_CENTERED
     - 39 steps
     - nextpnr's table of DEL_MODE values
   * - Clock tree insertion, DCCA or edge clock buffer to a cell
     - not known
     - nextpnr gives 0 ps, the Trellis database has no figure

Running the check
-----------------

Give the script the folder of a routed run, which must hold the report and
the routed netlist that nextpnr wrote with ``--report``,
``--detailed-timing-report`` and ``--write``::

    python3 syn/io_timing.py build/syn/a/seed1

The script loads the routed netlist into nextpnr, which restores its
placement and routing, and asks nextpnr for the routed delay of every I/O
net to each sink. It takes about two minutes. For each interface it prints
the data path from each pad to its capture cell, the clock path from the
clock pad through every buffer to the same cell, and their difference. For
the slow interfaces it prints each pad's net to or from its fabric cell.

The report's per-net figures are not used for the budgets, because the
report gives the arrival time at each sink, which holds the driving cell's
delay as well as the net's. The script compares the two where the report has
the net and fails if the arrival is the smaller. It also fails when the
report lacks its ``fmax`` or ``detailed_net_timings`` section, when the
routed netlist is missing or cannot be loaded, and when a port, a net, an
I/O cell or a clock path is not found or a net is not routed. It was seen to
fail on a copy of the report without its ``detailed_net_timings`` section
and on a routed netlist that holds only the RGMII receive pins.

Transceiver links
-----------------

Each lane runs at 491.52 Mb/s, a unit interval of 2.035 ns. The forwarded
245.76 MHz clock enters on the side's PCLK pin and drives the bank's
ECLKSYNCB, whose edge clock samples every lane in its IDDRX2F on both edges.
CLKDIVF divides it to the 122.88 MHz link clock, which takes four bits per
lane and cycle. Each lane passes a DELAYF of 128 steps on its way to the
IDDRX2F.

The static difference between the clock and data paths does not enter the
budget, because training measures each lane's eye through the same paths.
The sequencer steps all nine delay lines together through the 128 settings,
marks a setting good when the sampled training word shows no error, and moves
each lane to the middle of its widest run of good settings (Specification,
Link training). 128 steps of about 25 ps cover 3.2 ns, more than one unit
interval, so every lane shows at least one eye edge.

.. list-table:: Link figures, run of variant A seed 1
   :header-rows: 1

   * - Path
     - Delay
   * - Clock pad to ECLKSYNCB
     - 0.250 ns
   * - ECLKSYNCB to edge clock buffer
     - 0.100 ns
   * - Edge clock buffer to each IDDRX2F
     - 0 ns (not modelled)
   * - Data pad to the delay line, and delay line to IDDRX2F
     - 0.050 ns and 0.100 ns, all 18 lanes
   * - IDDRX2F sampling aperture (setup plus hold)
     - 0.382 ns

A lane is accepted only with a run of at least 16 good settings, so right
after training the sampling point has at least 8 steps (about 0.2 ns) of
good settings on each side. That is the margin, and the design meets it by
construction on every lane that trains. The settings are not adjusted again
until the side rejoins, so the margin must also cover the drift of the eye
with temperature and voltage after training, for which no figure exists.
This is not checked.

For a lane to train at all, the eye at the balls must be at least the 16
steps plus the aperture, about 0.78 ns or 0.38 of a unit interval, after the
transceiver's and the board's jitter. This is a requirement on the
transceiver and the board that the documents do not yet state, and it is
marked here as an assumed figure. Interface (Transceiver links) assumes that
every lane arrives within 4 bit times of the frame lane, which the word
alignment absorbs.

RGMII receive
-------------

Each PHY runs in RGMII-ID mode, so it delays RXC inside the PHY and the clock
arrives at the balls centred in the RXD and RX_CTL eye. RXC enters on the
port's PCLK pin and drives a DCCA and a global clock, which clocks the five
IDDRX1F cells of the port. The data goes from its pad straight into its I/O
cell. Nothing in the clock path compensates the insertion delay of the global
clock, so without a delay on the data the capture point moves late by the
whole insertion delay.

Each RXD and RX_CTL input therefore passes through a DELAYG set to
SCLK_CENTERED, the setting for a clock that is centred at the pins and
reaches the capture cells through a PCLK pin and a primary clock. The
Trellis database holds only the 7-bit DEL_VALUE for this cell, and nextpnr
maps the mode to 39 steps. Yosys writes the cell's default DEL_VALUE of 0 into
the netlist and nextpnr then takes the value over the mode, so the RTL sets
DEL_VALUE to 39 as well. Every receive I/O cell of the test design on the
RGMII pins holds DEL_VALUE 39 in its routed netlist and its bitstream. Changing the value later changes one setting of an I/O cell
that keeps its site and its nets.

.. list-table:: RGMII-ID figures at the balls, assumed (RGMII v2.0)
   :header-rows: 1

   * - Figure
     - Value
   * - RXC period
     - 8 ns, duty cycle 45 % to 55 %
   * - Data setup before each RXC edge (TsetupR)
     - at least 1.0 ns
   * - Data hold after each RXC edge (TholdR)
     - at least 1.0 ns

Let C be the clock's delay from the RXC pad (after its input buffer) to the
IDDRX1F, and D the data's delay from its pad to the same cell. The input
buffers of clock and data are of one type and differ by at most 0.05 ns.
Setup holds while 1.0 + (C − D) − 0.305 − 0.05 ≥ 0 and hold holds while
1.0 − (C − D) − 0.197 − 0.05 ≥ 0, so the capture has a window when C − D
lies between −0.645 ns and +0.753 ns.

.. list-table:: RGMII receive window, run of variant A seed 1
   :header-rows: 1

   * - Quantity
     - Without the delay
     - With SCLK_CENTERED
   * - D, pad to IDDRX1F
     - 0.050 ns
     - 0.050 + 0.975 + 0.100 = 1.125 ns (test design)
   * - C needed for a window
     - at most 0.80 ns
     - 0.48 ns to 1.88 ns
   * - C from nextpnr
     - 0.250 ns to the DCCA, 0 ns beyond
     - 0.250 ns to the DCCA, 0 ns beyond

The figure that decides the window, the global clock's insertion delay from
the DCCA to the top-bank I/O cells, is not known, so the budget of both
ports is open. If the clock tree had no delay, as nextpnr models it, the
delayed capture would miss setup by 0.23 ns. The tree of a device of this
size has a delay of its own, which is why the vendor's setting for exactly
this clocking adds 39 steps, but the figure that would show a margin is not
at hand. To close the budget, take the data sheet's setup and hold for a
generic DDR input on SCLK, centred at the pins, with the SCLK_CENTERED
delay, and set them against the 1.0 ns of RGMII-ID. The step count can then
be adjusted without moving any cell.

The ECP5 and ECP5-5G High-Speed I/O Interface technical note (FPGA-TN-02035
1.3, and its earlier issue TN1265 1.1), in its section on timing the generic
DDR receive interfaces (5.13.2), refers the setup and hold of a centred
receive to the External Switching Characteristics section of the ECP5 and
ECP5-5G Family Data Sheet. Its only worked example of a centred receive is
the GDDRX2 interface on the edge clock, which is not the clocking used here.
The data sheet's row for a GDDRX1 receive, centred, with the clock on a PCLK
pin, was looked for in the stored reference material with the queries below
and was not found, so the budget stays open.

.. list-table:: Searches for the GDDRX1 centred receive figures
   :header-rows: 1

   * - Query
     - Collections
     - What came back
   * - GDDRX1 centered receive setup hold PCLK
     - documentation, web pages
     - setup and hold tables of other vendors' devices, no ECP5 page
   * - tSU_GDDRX1_centered
     - documentation, web pages
     - nothing related
   * - ECP5 external switching characteristics generic DDR
     - documentation, web pages
     - the technical note above (TN1265 1.1, first page, and its pages on
       receive and transmit constraints), no data sheet table
   * - TN1265
     - documentation, web pages
     - nothing related
   * - Generic DDRX1 inputs with clock and data centered at pin using PCLK
       pin for clock input setup hold
     - documentation, web pages
     - other vendors' DDR input pages
   * - ECP5 high-speed I/O receive centered interface INPUT_SETUP
       tSU_GDDRX1 tHO_GDDRX1 preference
     - web pages
     - the technical note's pages on the receive aligned and transmit
       interfaces (FPGA-TN-02035 1.3, 5.13.2.2 and 5.13.3.1)
   * - GDDRX1_RX.SCLK.Centered data setup before CLK data hold after CLK
       ECP5 family data sheet
     - web pages
     - the same technical note pages
   * - ECP5 and ECP5-5G Family Data Sheet external switching
       characteristics tSU_GDDRX1_centered tHO_GDDRX1_centered fMAX_GDDRX1
       250 MHz
     - web pages
     - the same technical note pages and a retyped summary of the data
       sheet without its timing tables
   * - ECP5 receive centered interface GDDRX1 setup hold SCLK PCLK
       technical note
     - documentation
     - other vendors' pages
   * - Receive Centered Interface clock centered to data INPUT_SETUP PORT
       datain tSU_GDDRX1/X2 HOLD tHO_GDDRX1/X2 CLKPORT
     - web pages
     - the technical note's page with the GDDRX2 example
   * - ECP5 high-speed I/O GDDRX1_RX.SCLK.Centered interface PCLK pin
       DELAYG SCLK_CENTERED IDDRX1F
     - web pages
     - the same technical note pages
   * - DS1044 ECP5 family data sheet generic DDR input setup hold centered
       GDDRX1 SCLK PCLK pin table
     - web pages
     - the same technical note pages
   * - FPGA-DS-02012 ECP5 sysI/O external switching characteristics
       generic DDRX1 inputs centered
     - documentation
     - the ECP5 and ECP5-5G sysI/O Usage Guide (FPGA-TN-02032 1.3), first
       page only, and other vendors' pages

RGMII transmit
--------------

TXC, TX_CTL and TXD leave from ODDRX1F cells on the tx clock, and TXC comes
from an ODDRX1F with D0 = 1 and D1 = 0, so all six outputs of a port are
edge aligned. The PHY adds the clock delay in RGMII-ID mode and expects TXC
within ±0.5 ns of the data at its balls (TskewT of RGMII v2.0, assumed).

.. list-table:: RGMII transmit figures, run of variant A seed 1
   :header-rows: 1

   * - Path
     - Each of the six outputs of a port
   * - tx PLL to the ODDRX1F through the global clock
     - 0.150 ns
   * - ODDRX1F to its pad
     - 0.100 ns
   * - ODDRX1F and output buffer
     - 0.739 to 0.743 ns and 1.736 to 1.766 ns

The routed paths of the six outputs are identical, and the cell delays differ
by at most 0.03 ns, which leaves 0.47 ns of the ±0.5 ns for the clock tree's
skew across the six I/O cells of the port and for the board. The tree's
skew is not known, so this margin holds only for the figures that exist.

Board controller QSPI
---------------------

SCK, CS_N and IO are sampled on the control clock (16.28 ns) through
two-flop synchronizers of equal length, and a nibble is taken from the IO
sample of the control edge at which SCK is first seen high. The IO value is
therefore sampled between the hold time before and one control period after
SCK's rising edge, offset by the difference of their input paths.

.. list-table:: QSPI routed nets, run of variant A seed 1
   :header-rows: 1

   * - Net
     - Delay
   * - ``qspi_sck`` pad to its synchronizer
     - 5.030 ns
   * - ``qspi_cs_n`` pad to its synchronizer
     - 5.340 ns
   * - ``qspi_io[3:0]`` pads to their synchronizers
     - 4.072 to 5.679 ns
   * - IO output registers to the pads
     - 5.013 to 5.492 ns
   * - IO output enable to the pads
     - 0.185 to 0.954 ns

.. list-table:: QSPI budget
   :header-rows: 1

   * - Check
     - Need
     - Interface figure
     - Margin
   * - IO and CS_N stable before an SCK rise
     - 0.93 ns
     - 20 ns
     - 19.1 ns
   * - IO and CS_N stable after an SCK rise
     - 17.5 ns
     - 40 ns
     - 22.5 ns
   * - IO valid at the ball after an SCK fall
     - 62.4 ns
     - 65 ns (80 ns less the assumed 15 ns of board)
     - 2.6 ns

The output time counts 5.9 ns to the synchronizer, three control periods of
detection and register (48.8 ns), the flip-flop, 5.5 ns of routing and the
output buffer. The output buffer's figure in the Trellis database does not
state its slew rate, and the IO pins use the slow setting, so this 2.6 ns
margin is not confirmed.

The highest SCK that this sampling supports follows from the read. The
controller samples IO at SCK's rising edge, so the low phase must last the
62.4 ns plus the board's 15 ns plus the controller's own setup time. With no
setup time that is 77.4 ns, or 6.4 MHz with equal phases. The 5 MHz limit and
the 100 ns phases of Interface (Board controller) leave 22.6 ns for the
controller's setup time.

Transceiver SPI
---------------

Each SPI master drives SCLK, CS_N and MOSI from flip-flops on the control
clock and samples MISO directly, without a synchronizer, at the control edge
that raises SCLK. SCLK is 61.44 MHz / (2·(divider + 1)), so a half period is
(divider + 1) control periods. MOSI changes with the falling SCLK, so the
transceiver has a full half period of setup and hold.

.. list-table:: Transceiver SPI routed nets, run of variant A seed 1
   :header-rows: 1

   * - Net
     - Link L
     - Link R
   * - SCLK register to its pad
     - 6.268 ns
     - 2.071 ns
   * - MOSI register to its pad
     - 6.297 ns
     - 2.284 ns
   * - CS_N register to its pad
     - 6.052 ns
     - 2.094 ns
   * - MISO pad to its first cell (a LUT)
     - 6.137 ns
     - 1.994 ns

MISO must be back at its flip-flop within the half period. The FPGA's part of
that loop on link L is at least 15.5 ns (clock to Q, SCLK's routing and
output buffer, MISO's input buffer and routing to its LUT), without the LUT
and the last net, which the script does not yet follow. At the reset
divider of 3 the half period is 65.1 ns, which leaves at most 49.6 ns for the
transceiver's clock-to-output delay and the board's round trip.
Interface (Transceiver SPI and MDIO) gives the same 49.6 ns limit, so the
budget is met at the reset divider. With divider 1 only about
17 ns remain, and divider 0 does not work. Link R's loop is about 7.1 ns.

MDIO
----

MDC runs at 1.92 MHz, 32 control periods per bit with MDC low for the first
16. The FPGA changes MDIO at the start of a bit and raises MDC 16 periods
later. It samples MDIO through a two-flop synchronizer at the control edge
that raises MDC for the next bit. IEEE 802.3 clause 22 asks for 10 ns of
setup and hold at the PHY and lets the PHY drive read data 0 to 300 ns after
the rising MDC (assumed figures of the PHY).

.. list-table:: MDIO budget, run of variant A seed 1
   :header-rows: 1

   * - Check
     - Figures
     - Margin
   * - Setup at the PHY
     - 260.4 ns, less 0.57 ns between the MDIO (6.806 ns) and MDC (6.237 ns) routes
     - 249.8 ns
   * - Hold at the PHY
     - 260.4 ns until the next change
     - 250.4 ns
   * - Read data before the FPGA's sample
     - MDC to its ball 8.4 ns, 300 ns of the PHY, ball to synchronizer 6.5 ns, against 520.8 ns
     - 205.9 ns less the board's round trip

Slot sync and resets
--------------------

``slot_sync`` is asynchronous and passes synchronizers on the datapath and
control clocks, 4.514 ns and 4.739 ns from its pad. A pulse of at least 50 ns
(Interface, Slot sync and board reset) is seen by both, because a pulse is
certain to be sampled once it covers one control period plus the hold time,
16.5 ns. The margin is 33.5 ns. Each edge is placed to within one datapath
cycle, and the routing adds a fixed 4.5 ns.

``rst_n`` is asynchronous. It reaches the reset logic of every domain in
3.940 ns and is released by each domain's own synchronizer, so it has no
timing budget. The reset outputs to the transceivers and PHYs are driven by
register logic that changes only on register writes and on ``rst_n``, so
they have no timing budget either.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Margin
     - State
   * - Transceiver links
     - at least 0.2 ns on each side after training
     - met at training, drift afterwards not checked
   * - RGMII receive, both ports
     - not known
     - open, the clock tree's insertion delay is not known
   * - RGMII transmit, both ports
     - 0.47 ns of ±0.5 ns before clock tree skew
     - open for the clock tree's skew
   * - QSPI slave
     - 2.3 ns on IO output time in the release run (2.6 ns above), 19.1 ns
       and 22.5 ns on input
     - met, output slew not confirmed
   * - Transceiver SPI
     - 49.6 ns for the transceiver and board at the reset divider
     - met at the reset divider, Interface gives the same limit
   * - MDIO
     - 205.9 ns less the board
     - met
   * - Slot sync
     - 33.5 ns of pulse width
     - met

Release run
-----------

The release 1.3 run placed both images on the locked shell
(``runs/release_1.3.md``), and ``syn/io_timing.py`` read seed 1 of each. The
I/O cells, DELAYF and DELAYG cells and clock buffers have fixed sites, so
every figure of the link and RGMII tables above is the same there. The nets
between the pads and the fabric changed with the placement, and control,
which holds the QSPI and SPI registers, was placed again in this release:

.. list-table:: Fabric nets of the release 1.3 run, seed 1
   :header-rows: 1

   * - Net
     - Variant A
     - Variant B
     - Run above
   * - ``qspi_sck`` pad to its synchronizer
     - 4.727 ns
     - 4.164 ns
     - 5.030 ns
   * - IO output registers to the pads, longest
     - 5.738 ns
     - 5.474 ns
     - 5.492 ns
   * - Link L SCLK register to its pad
     - 3.778 ns
     - 3.778 ns
     - 6.268 ns
   * - Link L MISO pad to its first cell
     - 3.694 ns
     - 3.340 ns
     - 6.137 ns

The QSPI output time becomes 62.3 ns in variant A and 61.5 ns in variant B,
which leaves 2.7 ns and 3.5 ns of the 65 ns, with the same caveat on the
output slew. The link L loop of the transceiver SPI is about 5 ns shorter
than above, because the link receiver sits next to its pins, so the 49.6 ns
left at the reset divider is the smaller figure and stands.

What was run and what was not
-----------------------------

The tables come from one routed run of variant A, and Release run compares
seed 1 of both images placed on the locked shell in the release 1.3 run. The
other seeds were not read. The receive
delay cells were checked with a small test design on the RGMII pins, where
nextpnr packed all ten and the bitstream carries DEL_VALUE 39 on each, and in
the full image of variant A, where the packer placed all ten. The fronthaul
unit testbench passes with the DELAYG model of ``rtl/sim/ecp5_delay.sv``,
which passes its input through unchanged. Nothing was measured on a board,
and no clock tree figure was available, so the RGMII budgets remain open.
