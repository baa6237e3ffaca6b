Interface
=========

The FPGA sits between two RF transceivers, which deliver eight receive paths
over LVDS, and the DU, which it reaches through two RGMII Ethernet PHYs. A
board controller configures it over QSPI, the board supplies a 30.72 MHz
reference, a 25 MHz oscillator and a slot sync pulse, and the FPGA drives the
resets of the transceivers and PHYs. Both variants have exactly the same
ports, pins and registers. Where a register or counter has no meaning in one
variant, this is stated beside it.

Ports
-----

Every port is listed below. A port is named in lower case as it appears in
the top-level RTL and in the constraint file. For a bus, the balls are given
from bit 0 upward. Every LVDS input is a true differential pair whose
complement ball carries the negative leg and has no port of its own. The
complement balls and the reasons for each choice are in Pin and bank plan.
All I/O banks in use run at 2.5 V. Output drive is the device default,
because nextpnr-ecp5 can set DRIVE only on 3.3 V pins.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - Ball
     - Bank
     - Standard
     - Termination, drive
     - Clock
   * - ``link_l_clk``
     - in
     - H2
     - 6
     - LVDS
     - 100 Ω on chip
     - edge L, forwarded 245.76 MHz
   * - ``link_l_frame``
     - in
     - J4
     - 6
     - LVDS
     - 100 Ω on chip
     - edge L
   * - ``link_l_data[7:0]``
     - in
     - J3, K2, H1, K4, L4, M4, N4, N3
     - 6
     - LVDS
     - 100 Ω on chip
     - edge L
   * - ``link_r_clk``
     - in
     - J20
     - 2
     - LVDS
     - 100 Ω on chip
     - edge R, forwarded 245.76 MHz
   * - ``link_r_frame``
     - in
     - J19
     - 2
     - LVDS
     - 100 Ω on chip
     - edge R
   * - ``link_r_data[7:0]``
     - in
     - G19, J18, E20, F20, C20, D20, H18, J17
     - 2
     - LVDS
     - 100 Ω on chip
     - edge R
   * - ``trx_l_sclk``
     - out
     - C4
     - 7
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_l_mosi``
     - out
     - B4
     - 7
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_l_miso``
     - in
     - A3
     - 7
     - LVCMOS25
     - pull-down
     - control
   * - ``trx_l_cs_n``
     - out
     - B3
     - 7
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_l_rst_n``
     - out
     - E4
     - 7
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_r_sclk``
     - out
     - N19
     - 3
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_r_mosi``
     - out
     - N20
     - 3
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_r_miso``
     - in
     - P19
     - 3
     - LVCMOS25
     - pull-down
     - control
   * - ``trx_r_cs_n``
     - out
     - P18
     - 3
     - LVCMOS25
     - slow slew
     - control
   * - ``trx_r_rst_n``
     - out
     - P20
     - 3
     - LVCMOS25
     - slow slew
     - control
   * - ``rgmii0_txc``
     - out
     - B9
     - 0
     - LVCMOS25
     - fast slew
     - tx
   * - ``rgmii0_tx_ctl``
     - out
     - C10
     - 0
     - LVCMOS25
     - fast slew
     - tx
   * - ``rgmii0_txd[3:0]``
     - out
     - D10, E10, C9, D9
     - 0
     - LVCMOS25
     - fast slew
     - tx
   * - ``rgmii0_rxc``
     - in
     - B11
     - 0
     - LVCMOS25
     - none
     - rx0, 125 MHz
   * - ``rgmii0_rx_ctl``
     - in
     - C11
     - 0
     - LVCMOS25
     - none
     - rx0
   * - ``rgmii0_rxd[3:0]``
     - in
     - A10, A11, A9, B10
     - 0
     - LVCMOS25
     - none
     - rx0
   * - ``rgmii1_txc``
     - out
     - A12
     - 1
     - LVCMOS25
     - fast slew
     - tx
   * - ``rgmii1_tx_ctl``
     - out
     - A13
     - 1
     - LVCMOS25
     - fast slew
     - tx
   * - ``rgmii1_txd[3:0]``
     - out
     - B13, C13, D13, E13
     - 1
     - LVCMOS25
     - fast slew
     - tx
   * - ``rgmii1_rxc``
     - in
     - B12
     - 1
     - LVCMOS25
     - none
     - rx1, 125 MHz
   * - ``rgmii1_rx_ctl``
     - in
     - C12
     - 1
     - LVCMOS25
     - none
     - rx1
   * - ``rgmii1_rxd[3:0]``
     - in
     - D11, E11, D12, E12
     - 1
     - LVCMOS25
     - none
     - rx1
   * - ``mdc``
     - out
     - A7
     - 0
     - LVCMOS25
     - slow slew
     - control
   * - ``mdio``
     - inout
     - A8
     - 0
     - LVCMOS25
     - slow slew, pull-up
     - control
   * - ``phy0_rst_n``
     - out
     - D5
     - 7
     - LVCMOS25
     - slow slew
     - control
   * - ``phy1_rst_n``
     - out
     - R20
     - 3
     - LVCMOS25
     - slow slew
     - control
   * - ``ref_clk``
     - in
     - P3
     - 6
     - LVCMOS25
     - none
     - 30.72 MHz reference
   * - ``osc_clk``
     - in
     - A6
     - 0
     - LVCMOS25
     - none
     - 25 MHz oscillator
   * - ``qspi_sck``
     - in
     - A2
     - 7
     - LVCMOS25
     - none
     - sampled by control
   * - ``qspi_cs_n``
     - in
     - B1
     - 7
     - LVCMOS25
     - pull-up
     - sampled by control
   * - ``qspi_io[3:0]``
     - inout
     - C1, D1, D2, E1
     - 7
     - LVCMOS25
     - slow slew
     - sampled by control
   * - ``rst_n``
     - in
     - F4
     - 7
     - LVCMOS25
     - pull-up
     - asynchronous
   * - ``slot_sync``
     - in
     - E3
     - 7
     - LVCMOS25
     - pull-down
     - sampled by datapath
   * - ``irq_n``
     - out
     - C2
     - 7
     - LVCMOS25
     - open drain, slow slew
     - control

Transceiver links
~~~~~~~~~~~~~~~~~

Each lane carries 491.52 Mb/s, two bits per cycle of the forwarded
245.76 MHz clock. The lane contents, the framing words and the training word
are defined in Internal streams and the variant boundary. The FPGA centers
each lane in its eye and finds each lane's word boundary from the training
pattern, so it needs no fixed phase between the clock and the data. The
design assumes that every lane arrives within 4 bit times (8.1 ns) of the
frame lane at the balls and that the transceiver starts its slot markers from
``slot_sync``. Both are assumed figures of the transceiver and the board.

RGMII
~~~~~

Both PHYs run in RGMII-ID mode and add the clock delay in both directions.
The FPGA sends TXC edge aligned with TXD and TX_CTL, and it expects RXC to
arrive centered in the RXD and RX_CTL data eye. While RX_CTL is low between
frames, the FPGA reads the PHY's in-band status (link, speed and duplex) from
RXD. The destination address of a received frame is not checked. A received
frame is taken from its start delimiter, whatever the length of the preamble
before it.

The FPGA runs both directions at 1000 Mb/s full duplex only. It always
drives TXC at 125 MHz with a byte per cycle and takes RXD on both edges of
RXC. It reports the in-band speed in PORTx_STATUS and does not act on it.
You must therefore set both PHYs over MDIO to advertise 1000 Mb/s full
duplex only. A port whose PHY links at 10 or 100 Mb/s carries no usable
frame in either direction.

Transceiver SPI and MDIO
~~~~~~~~~~~~~~~~~~~~~~~~

Each transceiver has its own SPI master in SPI mode 0. CS_N is low for one
transaction of 8 to 32 bits, MOSI changes after the falling edge of SCLK and
MISO is sampled at the control clock edge that raises SCLK. The
transceiver's clock-to-output delay plus the board's round trip must
therefore stay below half an SCLK period (65 ns at the reset divider) less
the FPGA's own part of the loop, which leaves about 49.6 ns at the reset
divider (Interface timing, Transceiver SPI). A divider below 1 leaves no
time for the transceiver and must not be used. The
hardware and the board controller share each master as described under
Concurrent requests. The masters are in the control domain, so a soft reset
of a link domain does not cut a transaction that is running. It ends
normally, and the training transactions of the side's rejoin follow it.

MDC runs at 1.92 MHz (the control clock divided by 32) and is shared by both
PHYs, which must have different PHY addresses. The FPGA runs IEEE 802.3
clause 22 frames with a 32-bit preamble and samples read data at the rising
edge of MDC.

Board controller
~~~~~~~~~~~~~~~~

The board controller is the QSPI master. SCK must not exceed 5 MHz and each
of its high and low phases must last at least 100 ns, because the FPGA
samples SCK, CS_N and IO with its 61.44 MHz control clock. CS_N must stay
high for at least 200 ns between transfers. The controller must hold IO
stable from 20 ns before to 40 ns after every rising edge of SCK, and the
FPGA changes IO no later than 80 ns after a falling edge of SCK, which
includes an assumed 15 ns of pad and board delay.

``irq_n`` is an open-drain output that is pulled low while any enabled
interrupt is pending. It needs a pull-up on the board.

Slot sync and board reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Every rising edge of ``slot_sync`` marks the start of a slot of the board's
time base, and the pulse must stay high for at least 50 ns. It must come at
the start of every slot, because control advances TIMER_LOAD by one slot at
every edge. The FPGA samples it on the datapath clock, so an edge is placed
to within one datapath cycle (8.14 ns), and on the control clock for
TIMER_LOAD. An edge may come at any phase to the 30.72 MHz reference, and a
step of the board's time base may be any number of cycles. The timer keeps
its slots on the sample grid of its first edge and moves them to the grid
cycle nearest a step (Counters).

``rst_n`` is asynchronous and active low. While it is low every clock domain
is in reset and every reset output (``trx_l_rst_n``, ``trx_r_rst_n``,
``phy0_rst_n`` and ``phy1_rst_n``) is driven low. These four outputs reset
to asserted and stay asserted until you release them through the registers.
The board must hold them low with pull-downs while the FPGA is not yet
configured.

Register access
---------------

All registers are 32 bits wide at byte addresses that are multiples of 4.
The board controller reaches them in transfers that use all four IO lines
from the command byte on. A transfer starts when CS_N falls. Nibbles are sent
most significant first and are sampled on the rising edge of SCK.

.. list-table::
   :header-rows: 1

   * - Phase
     - Write (command 0x02)
     - Read (command 0x0B)
     - IO driven by
   * - Command byte
     - cycles 0–1
     - cycles 0–1
     - controller
   * - Address, bits 15:0
     - cycles 2–5
     - cycles 2–5
     - controller
   * - Dummy
     - none
     - cycles 6–9
     - nobody
   * - Word k = 0, 1, 2 …, bits 31:0
     - cycles 6 + 8k to 13 + 8k
     - cycles 10 + 8k to 17 + 8k
     - controller in a write, FPGA in a read

Address bits 1:0 are ignored. A transfer may carry any number of words, and
each word goes to the address 4 above the one before, and the address after
0xFFFC is 0x0000. A word is written at
the rising edge of SCK that samples its last nibble. If CS_N rises before
that edge, the word is dropped and the words before it stay written. In a
read, the controller must stop driving IO after cycle 5, and the FPGA drives
IO from the falling edge of SCK in cycle 9 until CS_N rises. The FPGA fetches
the first word at the rising edge of cycle 5 and each later word at the
rising edge that samples the first nibble of the word before it. Reads have
no side effects, so a word that is fetched but never clocked out changes
nothing, with one exception. A fetched counter of rx0 or rx1 whose RXC has
stopped times out and leaves its domain owing a copy (Domain resets), as a
read that you clock out does. Any command byte other than 0x02 and 0x0B makes the FPGA ignore the
rest of the transfer. A read of an address that holds no register returns
0, and a write to it, or to a read-only field, is ignored.

DU message format
-----------------

The DU sends one message per slot. The message for slot s carries the
allocations of slot s, the column weights of each allocation and the DMRS
reference samples of every allocated RB. It travels as one to fifteen raw
Ethernet frames (fragments) with the EtherType of the port's EtherType
register. The DU sends every message on both ports in both variants.

All multi-byte fields are big-endian. Every fragment payload starts with an
8-byte fragment header.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Value
   * - 0
     - Type
     - 0x01 for a slot message. Other values are dropped and counted.
   * - 1
     - Fragment index (bits 7:4) and fragment count (bits 3:0)
     - Index 0 … count − 1, count 1 … 15
   * - 2–3
     - Target: frame number (bits 15:6), slot (bits 5:1), bit 0 zero
     - Frame 0 … 1023, slot 0 … 19
   * - 4–5
     - Body length in bytes
     - 1 … 1488
   * - 6–7
     - Reserved
     - 0

Bytes after the body (Ethernet padding) are ignored. The message body is the
concatenation of the fragment bodies in index order.

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
     - Size (bytes)
   * - 0
     - Number of allocations N, 0 … 16
     - 1
   * - 1
     - Reserved, 0
     - 1
   * - 2
     - N allocation records, 68 bytes each
     - 68·N
   * - 2 + 68·N
     - DMRS references of every allocated RB, in ascending RB order, 48
       bytes per RB
     - 48·(number of allocated RBs)

An allocation record holds the first RB (byte 0, 0 … 99), the RB count (byte
1, 1 … 100), two reserved bytes, the beam 0 weights (bytes 4 to 35) and the
beam 1 weights (bytes 36 to 67). Each weight block holds polarization X and
then Y, and within a polarization columns 0 to 3, each as a 16-bit I and a
16-bit Q (16,384 is unity). Variant A ignores the beam 1 weights.

The 48 bytes of an RB hold its 12 subcarriers in order, each as layer 0 I,
layer 0 Q, layer 1 I and layer 1 Q, 8 bits each (128 is unity). Variant B
ignores the references, but its messages must still carry them, because the
body length counts 48 bytes for every allocated RB.

A message is malformed, and dropped whole, when the body length differs from
2 + 68·N + 48·(allocated RBs), N exceeds 16, an allocation runs past RB 99,
has a count of zero, or overlaps another allocation, or a reserved field is
not zero.

Message acceptance
------------------

Both ports receive messages in both variants, and each port assembles its
own fragments. A frame is first checked by its port's receive MAC, then its
payload is taken as a fragment, and a message is judged when its last
fragment arrives. The outcomes below are checked in the order listed, and
every outcome except acceptance drops the frame, fragment or message.

.. list-table::
   :header-rows: 1

   * - Stage
     - Condition
     - Outcome
     - Counter
   * - Frame
     - shorter than 64 bytes, longer than 1,518 bytes, bad FCS, or RX_ER
       asserted while RX_DV is high
     - dropped
     - FCS errors of the port
   * - Frame
     - EtherType differs from the port's EtherType register
     - dropped
     - wrong EtherType of the port
   * - Fragment
     - type other than 0x01
     - dropped, the port's assembly goes on
     - fragments of other type
   * - Fragment
     - count 0, index not below count, slot above 19, target bit 0 or a
       reserved byte not zero, body length 0, above 1,488 or beyond the
       payload
     - dropped, the port's assembly in progress is abandoned
     - malformed messages
   * - Fragment
     - index 0 while the port is assembling a message
     - the message in progress is abandoned and a new one starts
     - dropped fragments, once for the abandoned message
   * - Fragment
     - index above 0 while the port is assembling nothing
     - dropped
     - dropped fragments
   * - Fragment
     - any other
     - appended to the port's message, which is complete when the index
       equals the fragment's count minus 1
     - none
   * - Message
     - fragments disagree on count or target, arrive out of index order or
       number other than the count, or the body breaks a rule of DU message
       format
     - dropped
     - malformed messages
   * - Message
     - target is the current slot, or lies 10,240 or more slots ahead
     - dropped
     - late messages
   * - Message
     - target lies 2 to 10,239 slots ahead
     - dropped
     - early messages
   * - Message
     - target is the next slot, and a message for it has already been
       accepted from either port
     - dropped
     - duplicate messages
   * - Message
     - target is the next slot
     - accepted, tables written, then the slot tags
     - accepted messages

Slots are counted modulo 20,480 (1,024 frames of 20 slots), and the current
slot is the one that the radio timer is in when control has taken the last
fragment from the port's receive ring. For the largest message alone in the
ring that is up to 100 µs after the last frame's end at the pins, and later
when other frames of the port's EtherType wait in the ring before it. While the timer is not running, no slot is current and every
complete message is counted as early. The DU sends each message on both ports, so the second
copy is normally counted as a duplicate once per slot.

When a slot starts, the tags of the banks that the next slot will use are
cleared. The tags of a slot are checked when its symbol 0 reaches the
combiner, at least 70 µs after the slot starts. A slot whose tags do not
match it then is processed as unallocated, which means that no frame is sent
for it, and it is counted as a slot with missing tables. A message that
completes less than 2 µs before or after a slot boundary can be judged
against either slot, so a testbench should keep its messages clear of that
window or accept both outcomes.

Output frame format
-------------------

Every output frame carries one stream, one symbol and one half band (RBs 0
to 49 or 50 to 99). It is a raw Ethernet frame: the destination MAC address
(the port's DU address register), the source MAC address (the port's own
address register), the EtherType (the port's EtherType register, reset value
0x88B5), a 1,387-byte payload and the FCS. With the preamble, start delimiter
and a 12-byte gap, one frame takes 1,425 bytes of wire time.

The payload starts with a 12-byte header.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Version 1 (bits 7:4), variant B (bit 3), extended CP (bit 2), bits 1:0
       zero
   * - 1
     - Stream (bits 7:4), half band (bit 3), bits 2:0 zero
   * - 2–3
     - Frame number (bits 15:6), slot (bits 5:1), bit 0 zero
   * - 4
     - Symbol, 0 … 6
   * - 5
     - First RB, 0 or 50
   * - 6
     - RB count, 50
   * - 7
     - Status: side L lost during the symbol (bit 0), side R lost during the
       symbol (bit 1), covariance update skipped in this slot (bit 2, variant
       A only, 0 in variant B), other bits zero
   * - 8–9
     - Sequence number, counted per port from 0 after the transmit reset,
       incremented by one for every frame that starts on the wire and
       wrapping at 65,536
   * - 10–11
     - Reserved, 0

The header is followed by 25 RB pairs of 55 bytes. For the pair of RBs a and
a + 1, byte 0 holds the exponent of RB a in bits 7:4 and that of RB a + 1 in
bits 3:0. Bytes 1 to 27 hold the 24 mantissas of RB a, and bytes 28 to 54
those of RB a + 1, each as a 9-bit two's complement value, packed MSB first
into a continuous bit string. The mantissas of an RB are in subcarrier order,
I before Q.

The streams and their ports are fixed by the variant.

.. list-table::
   :header-rows: 1

   * - Variant
     - Port
     - Stream 0
     - Stream 1
   * - A
     - 0 (1 after failover)
     - layer 0
     - layer 1
   * - B
     - 0
     - polarization X, beam 0
     - polarization X, beam 1
   * - B
     - 1
     - polarization Y, beam 0
     - polarization Y, beam 1

A half band is sent for a symbol when at least one of its RBs is allocated in
the slot. Its unallocated RBs are sent with exponent 0 and zero mantissas.
Variant A sends the data symbols only, and variant B sends every symbol. The
frames of one symbol leave a port in the order half band 0 stream 0, half
band 0 stream 1, half band 1 stream 0, half band 1 stream 1, and symbols leave
in order. A frame that is cut short on the wire has used its sequence
number, and a frame dropped at the frame FIFO uses none, so the DU sees a
gap in the numbers only after a cut frame. A reset can cut a symbol, so the
DU can receive 1 to 3 of a symbol's 4 frames.

Cyclic prefix mode
------------------

The CP_MODE register selects normal CP (0) or extended CP (1) for the whole
image. The radio timer samples it at each slot start, and the slot keeps that
mode through every unit to the last of its frames. A write takes effect at
the first slot start that comes at least 2 µs after it, and a slot start
less than 2 µs after the write can take either mode. Settings and counters
are left as they are by a change, and traffic goes on across it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Symbols per slot
     - DMRS symbol
     - Frames per slot and port, variant A
     - Frames per slot and port, variant B
     - Header byte 0 bit 2
   * - Normal
     - 7 (0 … 6)
     - 3
     - 24, symbols 0 to 2 and 4 to 6
     - 28, symbols 0 to 6
     - 0
   * - Extended
     - 6 (0 … 5)
     - 2
     - 20, symbols 0, 1 and 3 to 5
     - 24, symbols 0 to 5
     - 1

The frame counts are those of a slot with both half bands allocated. The DU
message of a six-symbol slot has the format of any other slot, and its DMRS
references are those of symbol 2. It is judged by the rules of Message
acceptance, as in normal CP. The mode is not carried in the message, so the DU must know from the host
which slot the change reaches, and can check it in bit 2 of the frame
header.

Registers
---------

Every register is held in the shell, so both variants have the same map.
Unused bits read 0 and ignore writes. RO fields ignore writes, and a W field
(a command) reads 0. A W1C field clears each bit written with 1 and keeps
each bit written with 0. Reset values apply after a board reset or a loss of
lock of the PLL on ``ref_clk``, both of which reset the control domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 0x000
     - ID
     - 31:16
     - magic
     - 0x554C
     - RO
     - Reads 0x554C.
   * -
     -
     - 7:0
     - variant
     - 0x0A or 0x0B
     - RO
     - 0x0A in variant A, 0x0B in variant B.
   * - 0x004
     - VERSION
     - 15:8
     - major
     - 1
     - RO
     - Major version of the register map and formats.
   * -
     -
     - 7:0
     - minor
     - 4
     - RO
     - Minor version.
   * - 0x008
     - SCRATCH
     - 31:0
     - value
     - 0
     - RW
     - Holds what you write and has no effect.
   * - 0x00C
     - BUILD
     - 31:4
     - commit
     - see text
     - RO
     - First 7 hex digits of the commit that built the image, 0xFFFFFFF for a checkout with uncommitted changes.
   * -
     -
     - 0
     - golden
     - see text
     - RO
     - 1 in the golden image of the flash, 0 in the working image.
   * - 0x010
     - SOFT_RESET
     - 0
     - link_l
     - 0
     - RW
     - 1 holds link L in reset.
   * -
     -
     - 1
     - link_r
     - 0
     - RW
     - 1 holds link R in reset.
   * -
     -
     - 2
     - datapath
     - 1
     - RW
     - 1 holds the datapath in reset. It is set after a board reset, so the radio timer waits until you have written TIMER_LOAD and cleared it.
   * -
     -
     - 3
     - solver
     - 0
     - RW
     - 1 holds the solver in reset. No effect in variant B.
   * -
     -
     - 4
     - tx
     - 0
     - RW
     - 1 holds both transmit MACs in reset.
   * -
     -
     - 5
     - rx0
     - 0
     - RW
     - 1 holds the receive MAC of port 0 in reset.
   * -
     -
     - 6
     - rx1
     - 0
     - RW
     - 1 holds the receive MAC of port 1 in reset.
   * - 0x014
     - RESET_STATUS
     - 6:0
     - in_reset
     - 0x67
     - RO
     - 1 while the domain is in reset for any cause, same bit order as SOFT_RESET. The two link bits read 1 while their side is not joined (LINK_x_STATUS state 0 to 3), which includes the time its domain is in reset. After a board reset the links, the datapath and both rx domains are in reset, the rx domains because PORTx_PHY holds them. A domain is released on its own clock, so an rx domain whose PHY drives no RXC reads 1 after PORTx_PHY is cleared (Domain resets).
   * -
     -
     - 8
     - ref_lock
     - 1
     - RO
     - Lock of the PLL on ``ref_clk``. Control leaves reset only while it is locked.
   * -
     -
     - 9
     - osc_lock
     - lock state
     - RO
     - Lock of the PLL on ``osc_clk``, which no reset of the FPGA changes.
   * - 0x020
     - TIMER_LOAD
     - 25:16
     - frame
     - 0
     - RW
     - Frame number of the slot that starts at the next ``slot_sync`` edge. Control advances FRAME and SLOT by one slot at every ``slot_sync`` edge, so a read returns the next slot. The datapath timer takes its numbers from here at its first edge after any reset and at every realignment (Counters). Write it once before the datapath leaves its first reset.
   * -
     -
     - 4:0
     - slot
     - 0
     - RW
     - Slot number of the slot that starts at the next edge, 0 to 19.
   * - 0x024
     - TIMER_STATUS
     - 31
     - running
     - 0
     - RO
     - The radio timer is running.
   * -
     -
     - 25:16
     - frame
     - 0
     - RO
     - Frame of the slot in progress.
   * -
     -
     - 4:0
     - slot
     - 0
     - RO
     - Slot in progress.
   * - 0x028
     - CP_MODE
     - 0
     - extended
     - 0
     - RW
     - 1 selects extended CP from the next slot boundary.
   * - 0x030
     - SMOOTHING
     - 2:0
     - shift
     - 3
     - RW
     - Smoothing shift a, 1 to 7. A write of 0 is ignored. Variant B keeps the value and does not use it.
   * - 0x040 + 4·g
     - PATH_GAIN[g]
     - 15:0
     - gain
     - 0x4000
     - RW
     - Real gain of global path g = 0 … 7, unsigned, 16,384 is unity.
   * - 0x080
     - LINK_L_OFFSET
     - 9:0
     - samples
     - 64
     - RW
     - Read time of the marked sample after the timer's slot start, in
       samples. The marked sample must reach the link FIFO at least 4 and at
       most 124 samples before its read time, so that the FIFO holds 16 to
       496 words at the join. The marked sample is written into the FIFO
       5.375 to 6.125 link clock cycles after the last bit of its frame-lane
       word reaches the balls, by the word alignment, plus the delays of the
       lane's input path, its delay line and the link clock tree. A side that must join again by
       itself after its marker moves by one sample needs the narrower range
       of Specification (Link FIFO and reader).
   * - 0x084
     - LINK_L_STATUS
     - 2:0
     - state
     - 0
     - RO
     - Link state, see Link states.
   * -
     -
     - 4
     - clock
     - 0
     - RO
     - The forwarded clock toggles.
   * -
     -
     - 5
     - marker_late
     - 0
     - RO
     - At the last join attempt the marked sample had not reached the FIFO at least 4 samples before its read time, or it had come so early that the FIFO passed 496 words and was flushed before the read time.
   * -
     -
     - 15:8
     - lanes
     - 0
     - RO
     - Data lanes 0 to 7 aligned.
   * -
     -
     - 16
     - frame_lane
     - 0
     - RO
     - Frame lane aligned.
   * - 0x088
     - LINK_L_SPI_CONFIG
     - 5:0
     - length
     - 24
     - RW
     - Bits per transaction, 8 to 32. Other values act as 32.
   * -
     -
     - 11:8
     - divider
     - 3
     - RW
     - SCLK is 61.44 MHz / (2·(divider + 1)), 7.68 MHz at reset.
   * - 0x08C
     - LINK_L_TRAIN_ON
     - 31:0
     - word
     - 0
     - RW
     - Transaction that makes the transceiver send the training pattern, right aligned.
   * - 0x090
     - LINK_L_TRAIN_OFF
     - 31:0
     - word
     - 0
     - RW
     - Transaction that makes it send data again.
   * - 0x094
     - LINK_L_SPI_DATA
     - 31:0
     - data
     - 0
     - RW
     - Bits to send, right aligned. When a transaction that you started ends, it holds the bits received on MISO, right aligned. A write while SPI_CTRL reads 1 is ignored.
   * - 0x098
     - LINK_L_SPI_CTRL
     - 0
     - start
     - 0
     - W, RO
     - Write 1 to send SPI_DATA. Reads 1 while your transaction is queued or running.
   * - 0x09C
     - LINK_L_TRX
     - 0
     - reset
     - 1
     - RW
     - 1 drives ``trx_l_rst_n`` low.
   * - 0x0A0 … 0x0BC
     - link R block
     -
     -
     -
     -
     - The same registers for link R at 0x20 above those of link L.
   * - 0x100
     - PORT0_MAC_HIGH
     - 15:0
     - address
     - 0
     - RW
     - Bytes 0 and 1 of the port's own MAC address, byte 0 sent first.
   * - 0x104
     - PORT0_MAC_LOW
     - 31:0
     - address
     - 0
     - RW
     - Bytes 2 to 5.
   * - 0x108
     - PORT0_DU_MAC_HIGH
     - 15:0
     - address
     - 0
     - RW
     - Bytes 0 and 1 of the DU's MAC address.
   * - 0x10C
     - PORT0_DU_MAC_LOW
     - 31:0
     - address
     - 0
     - RW
     - Bytes 2 to 5.
   * - 0x110
     - PORT0_ETHERTYPE
     - 15:0
     - type
     - 0x88B5
     - RW
     - EtherType sent, and required on receive.
   * - 0x114
     - PORT0_STATUS
     - 0
     - link
     - 0
     - RO
     - In-band link status from the PHY.
   * -
     -
     - 2:1
     - speed
     - 0
     - RO
     - In-band speed, 0 for 10, 1 for 100 and 2 for 1000 Mb/s.
   * -
     -
     - 3
     - duplex
     - 0
     - RO
     - In-band full duplex.
   * -
     -
     - 4
     - rx_clock
     - 0
     - RO
     - RXC toggles.
   * -
     -
     - 5
     - lost
     - 0
     - RO
     - The port meets a loss condition of Failover. Variant A only, 0 in variant B.
   * - 0x118
     - PORT0_PHY
     - 0
     - reset
     - 1
     - RW
     - 1 drives ``phy0_rst_n`` low and holds the rx0 domain in reset.
   * - 0x120 … 0x138
     - port 1 block
     -
     -
     -
     -
     - The same registers for port 1 at 0x20 above those of port 0.
   * - 0x140
     - FAILOVER_STATUS
     - 0
     - active
     - 0
     - RO
     - Port that carries the output frames. Always 0 in variant B.
   * -
     -
     - 6:4
     - cause
     - 0
     - RO
     - Cause of the last failover: in-band link down (bit 4), RXC missing (bit 5), silence (bit 6). Always 0 in variant B.
   * - 0x144
     - FAILOVER_CTRL
     - 0
     - back
     - 0
     - W
     - Write 1 to move the output back to port 0. Ignored while port 0 is lost and in variant B.
   * - 0x150
     - MDIO_CMD
     - 31
     - read
     - 0
     - RW
     - 1 for a read, 0 for a write.
   * -
     -
     - 28:24
     - phy
     - 0
     - RW
     - PHY address.
   * -
     -
     - 20:16
     - register
     - 0
     - RW
     - Register address.
   * -
     -
     - 15:0
     - data
     - 0
     - RW
     - Data of a write. A write to MDIO_CMD starts the transaction.
   * - 0x154
     - MDIO_STATUS
     - 31
     - busy
     - 0
     - RO
     - A transaction is running.
   * -
     -
     - 15:0
     - data
     - 0
     - RO
     - Data of the last read, valid once busy is 0.
   * - 0x160
     - IRQ_STATUS
     - 15:0
     - events
     - 0
     - W1C
     - Pending events, see Interrupts. Write 1 to clear a bit.
   * - 0x164
     - IRQ_ENABLE
     - 15:0
     - enable
     - 0
     - RW
     - 1 lets the event drive ``irq_n``.
   * - 0x180 + 4·n
     - LINK_L_EYE[n]
     - 31
     - valid
     - 0
     - RO
     - The fields below hold lane n of link L (0 to 7 the data lanes, 8 the
       frame lane) from the side's last training. While valid is 0 the
       whole register reads 0. See Link health.
   * -
     -
     - 23:16
     - run
     - 0
     - RO
     - Length of the lane's widest run of good DELAYF taps, 0 to 128.
   * -
     -
     - 6:0
     - tap
     - 0
     - RO
     - DELAYF tap that training chose for the lane, the middle of that run.
   * - 0x1C0 + 4·n
     - LINK_R_EYE[n]
     -
     -
     -
     -
     - The same fields for lane n of link R.
   * - 0x200 + 4·i
     - COUNTER[i]
     - 31:0
     - count
     - 0
     - RO
     - Event counters, see Counters.
   * - 0x280
     - METER_CTRL
     - 0
     - snapshot
     - 0
     - W
     - Write 1 to request a snapshot of the path power readings and overload counts, see Path power and overload.
   * -
     -
     - 1
     - clear
     - 0
     - W
     - Write 1 to set every path's filter to 0 at the same symbol end, so that the next measured symbol loads it.
   * - 0x284
     - METER_STATUS
     - 31
     - pending
     - 0
     - RO
     - 1 from a write of METER_CTRL until both sides have carried out the request.
   * -
     -
     - 15:0
     - number
     - 0
     - RO
     - Raised by one, modulo 65,536, when both sides have carried out a request.
   * - 0x288
     - METER_FILTER
     - 2:0
     - shift
     - 4
     - RW
     - Filter shift k, 0 to 7. The filter takes 2\ :sup:`−k` of each measured symbol's change, and 0 takes every symbol as it is.
   * - 0x28C
     - METER_THRESHOLD
     - 15:0
     - level
     - 0x7FFF
     - RW
     - A sample overloads when the magnitude of its I or Q reaches this value, so −32,768 and ±32,767 count at reset. 0 counts every sample.
   * - 0x290
     - METER_SYMBOLS_L
     - 31:0
     - count
     - 0
     - RO
     - Symbols that side L measured between the last two snapshots, stopping at 2\ :sup:`32` − 1.
   * - 0x294
     - METER_SYMBOLS_R
     - 31:0
     - count
     - 0
     - RO
     - The same for side R.
   * - 0x2A0 + 4·g
     - PATH_POWER[g]
     - 31:0
     - power
     - 0
     - RO
     - Filtered mean I² + Q² of global path g = 0 … 7 at the last snapshot, in code², 2\ :sup:`31` at full scale.
   * - 0x2C0 + 4·g
     - PATH_OVERLOAD[g]
     - 31:0
     - count
     - 0
     - RO
     - Overloaded samples of path g between the last two snapshots, stopping at 2\ :sup:`32` − 1.

A setting that another clock domain uses takes effect at a boundary of that
domain's work, never part way through it. The boundary is the first one that
comes at least 2 µs after the write, and a boundary earlier than the write
still uses the old value. Between the two, either value can apply.

.. list-table::
   :header-rows: 1

   * - Setting
     - Takes effect at
   * - PATH_GAIN, CP_MODE
     - the start of a slot
   * - LINK_x_OFFSET
     - the side's next join
   * - SMOOTHING
     - the first covariance record of a slot that the solver takes
   * - MAC addresses and EtherType, transmit
     - the start of a frame on the wire. Each register write takes effect on
       its own, so a frame that starts between the writes of an address's
       two halves carries one old and one new half.
   * - EtherType, receive
     - the start of a received frame
   * - LINK_x_TRAIN_ON, LINK_x_TRAIN_OFF, LINK_x_SPI_CONFIG
     - the next SPI transaction
   * - TIMER_LOAD
     - immediately; it is taken by the timer at its first ``slot_sync`` edge
       after a datapath reset and at every realignment
   * - METER_FILTER
     - the end of a symbol, before its filter update
   * - METER_THRESHOLD
     - the start of a symbol

Link states
~~~~~~~~~~~

Each side runs its own state machine, which needs no software action after
the transceiver has been configured. The side carries its four paths only in
the joined state. In every other state they read as zeros and the other side
carries on.

.. list-table::
   :header-rows: 1

   * - State
     - Name
     - Meaning
   * - 0
     - down
     - The link domain is in reset. The forwarded clock is missing, the side
       was lost, its soft reset bit is set or the datapath is in reset.
   * - 1
     - clock
     - The clock is back and the edge clock and divider are being restarted.
   * - 2
     - training
     - LINK_x_TRAIN_ON has been sent and the lanes are being aligned.
   * - 3
     - waiting
     - LINK_x_TRAIN_OFF has been sent and the side waits for a slot marker
       that reaches the FIFO 4 to 124 samples before its read time.
   * - 4
     - joined
     - The side carries its paths.

A side is lost, and returns to state 0, on any loss condition of the
Specification (Link monitor): no clock edge for 1 µs, its FIFO empty or full,
a slot marker out of place, the path-0 flag out of step with the reader, or
the FIFO fill moved by four words from its level at the join. A slot in which
a side is not joined for at least one sample up to the end of the DMRS symbol
has its covariance update skipped (variant A), and every frame of a symbol during which a side was not joined carries the
side's lost bit.

Link health
~~~~~~~~~~~

Each side reports the eye that its last training found on each of its nine
lanes, and counts the bad words on its frame lane during traffic.

LINK_x_EYE[n] holds the widest run of good taps that the eye search of
training step 5 (Specification, Rejoin sequence) found on lane n, and the tap
at its middle, to which the lane was moved. It reads valid 1 from the end of
step 5 until the side next leaves the joined state or starts training again,
and reads 0 otherwise, which includes states 0 and 1 and the first cycle
after any reset of the link domain (the side's soft reset, a loss or a
datapath reset). A read returns the three fields of one lane as they stood
at one link clock edge, so a read never mixes two trainings. A read that
meets the end of the valid time returns either the old fields or 0, and a
read while the forwarded clock is missing returns 0. The run of a healthy
lane lies well below 128, because the 128 taps span more than one bit.

While a side is joined, its frame lane carries 0xFF00 for every sample and
0xFFF0 for the first sample of each slot. A sample whose frame-lane word is
neither is counted once in COUNTER[29] (side L) or COUNTER[30] (side R) when
the reader passes it to the front end. Its data words are passed as
received, and the side stays joined, however many such samples come in a
row. Only two samples in a row whose frame-lane word is 0xFF00 rotated by 1
to 15 bits stop the writer of the link FIFO, because that is what a shifted
word boundary after a short clock loss gives, and the side is then lost by
its FIFO fill and rejoins by itself. Both counters follow the rules of Counters. A datapath reset clears
them, while a loss, a rejoin or a soft reset of the link leaves them as they
are, and the training words of a rejoin never reach them. They raise no
interrupt.

The check during traffic covers the frame lane only, because the data lanes
carry no known pattern. A data lane is judged by its run in LINK_x_EYE,
which is measured only at training, so a lane that drifts out of its eye
during traffic gives bit errors on its path with no count and no loss. The
Hand-off's LVDS board qualification therefore retrains each side at both
ends of the temperature range.

Failover
~~~~~~~~

In variant A the output frames leave on port 0 until port 0 is lost, which
happens when its in-band status reports link down, when RXC shows no edge for
8 µs, or when no frame with a good FCS and the right EtherType arrives for
750 µs. The output then moves to port 1 at the next frame boundary and stays
there until you write FAILOVER_CTRL. The move back also takes place at a frame
boundary. Each port keeps its own sequence number.

The silence count runs only while the radio timer runs, but the other two
conditions are watched from the end of control's reset. The in-band status
is ignored while the port's rx domain is in reset, which includes the time
in which PORT0_PHY holds the PHY in reset. A PHY that drives no RXC while it
is held in reset, or that reports link down while it negotiates, therefore
moves the output to port 1 during bring-up, and FAILOVER_STATUS then reads
active 1. You move it back by writing FAILOVER_CTRL once PORT0_STATUS
reads link 1 and lost 0 (Hand-off, Bring-up).

PORT0_STATUS reads lost 1, and FAILOVER_CTRL is ignored, while any loss
condition holds. When port 0 comes back, lost falls soon after the last
condition clears, which is the first RXC edge, the in-band status reporting
link up or, if port 0 has been silent for 750 µs, the end of its first good
frame. The in-band status and the good-frame event reach control through
handshake crossings of a few clock periods, and the RXC toggle flop through
a two-flop synchronizer, so the table below allows 0.5 µs for any of them.

A write of 1 to FAILOVER_CTRL while lost reads 0 clears FAILOVER_STATUS
active at once and reaches the port select through the datapath settings
crossing. Channel 0 is switched at its next half-band boundary, so a half
band that has begun on port 1 is finished there, which takes at most 33.7 µs
(Specification, Failover and rejoin). Every half band that the variant
offers after the switch leaves port 0. Its first frame starts once the half
band is complete in the frame FIFO, within the Specification's budget for
the assembly (Latency). When the variant offers the next half band as soon
as channel 0 is switched, as it does between the two half bands of a
symbol, the output therefore leaves port 0 within 45.1 µs of the write.
Otherwise the first frame waits for the variant's next symbol. Port 1 still
sends the frames already in its frame FIFO, at most five behind the one on
the wire. Until its last frame has left, both ports send, and the DU can
receive a frame of a later symbol on port 0 before the last frames of an
earlier symbol on port 1. Each port keeps its own order and sequence
numbers.

.. list-table:: Move back to port 0 (variant A)
   :header-rows: 1

   * - From
     - To
     - At most
   * - The last loss condition of port 0 clears
     - PORT0_STATUS reads lost 0, and FAILOVER_CTRL is taken
     - 0.5 µs
   * - Last SCK edge of the FAILOVER_CTRL write
     - Channel 0 switched to port 0 (0.5 µs for the command and 33.7 µs for
       the half band in progress)
     - 34.2 µs
   * - First beat offered to port 0 after the switch
     - Start of the first frame on port 0
     - 10.9 µs
   * - Last SCK edge of the FAILOVER_CTRL write
     - Start of the last frame on port 1 (34.2 µs and five frames of
       11.4 µs)
     - 91.2 µs

Variant B never fails over. Port 0 always carries polarization X and port 1
polarization Y. When one port's link goes down, its framer and MAC go on
sending at the same pace and its frames are lost. The DU sends every
message on both ports, so the slots stay allocated from the other port's
copies, and the other port's frames are not affected. If the DU loses the
messages of a slot on both ports, the slot runs unallocated, neither port
sends frames for it, and it is counted in COUNTER[16] and COUNTER[18].

Build word
~~~~~~~~~~

BUILD tells you which build is running and whether it is the golden image.
The word sits in a block RAM of control, and the flow writes it into each
routed image, so the working and the golden image of a release differ in
that word alone (Hand-off, Flash layout). The device's USERCODE carries the
same value.

.. list-table::
   :header-rows: 1

   * - Image
     - BUILD
   * - RTL or netlist simulation
     - 0x00000000
   * - Working image of commit ``dc25aad2…``
     - 0xDC25AAD0
   * - Golden image of the same commit
     - 0xDC25AAD1
   * - Built from a checkout with uncommitted changes
     - 0xFFFFFFF0 (working), 0xFFFFFFF1 (golden)

A BUILD of 0x00000000 on a board means a bitstream that the flow did not
patch, and it must not be shipped.

Counters
~~~~~~~~

Every counter is 32 bits wide and wraps from 0xFFFFFFFF to 0. It is cleared
by a reset of the domain that counts it and by nothing else, so you take
differences between reads. A read returns a copy that is coherent across all
32 bits. The copy is the value that the counter held at one clock edge of its
own domain between the fetch of the word (see Register access) and the first
nibble sent. A read of a counter whose domain is in reset returns 0.

.. list-table::
   :header-rows: 1

   * - i
     - Address
     - Counter
     - Domain
   * - 0
     - 0x200
     - side L lost
     - datapath
   * - 1
     - 0x204
     - side L joined, including the first join after reset
     - datapath
   * - 2
     - 0x208
     - side R lost
     - datapath
   * - 3
     - 0x20C
     - side R joined, including the first join after reset
     - datapath
   * - 4
     - 0x210
     - slot-sync realignments
     - datapath
   * - 5
     - 0x214
     - accepted messages
     - control
   * - 6
     - 0x218
     - early messages
     - control
   * - 7
     - 0x21C
     - late messages
     - control
   * - 8
     - 0x220
     - duplicate messages
     - control
   * - 9
     - 0x224
     - malformed messages
     - control
   * - 10
     - 0x228
     - dropped fragments
     - control
   * - 11
     - 0x22C
     - fragments of other type
     - control
   * - 12
     - 0x230
     - FCS errors, port 0
     - rx0
   * - 13
     - 0x234
     - FCS errors, port 1
     - rx1
   * - 14
     - 0x238
     - wrong EtherType, port 0
     - rx0
   * - 15
     - 0x23C
     - wrong EtherType, port 1
     - rx1
   * - 16
     - 0x240
     - slots with missing tables
     - datapath
   * - 17
     - 0x244
     - slots dropped at the equalizer deadline (variant A), symbols
       discarded by a reorder overrun (variant B)
     - datapath
   * - 18
     - 0x248
     - slots with at least one allocated RB whose covariance update was
       skipped (variant A), slots whose beam 1 tag check failed, including
       slots without a message (variant B)
     - datapath
   * - 19
     - 0x24C
     - failovers (variant A), 0 in variant B
     - control
   * - 20
     - 0x250
     - frames sent, port 0
     - tx
   * - 21
     - 0x254
     - frames sent, port 1
     - tx
   * - 22
     - 0x258
     - frames dropped at the frame FIFO, port 0
     - datapath
   * - 23
     - 0x25C
     - frames dropped at the frame FIFO, port 1
     - datapath
   * - 24
     - 0x260
     - frames dropped for lack of room in the receive ring, port 0
     - rx0
   * - 25
     - 0x264
     - frames dropped for lack of room in the receive ring, port 1
     - rx1
   * - 26
     - 0x268
     - frames cut short with TX_ER, port 0
     - tx
   * - 27
     - 0x26C
     - frames cut short with TX_ER, port 1
     - tx
   * - 28
     - 0x270
     - symbols dropped because the two beams disagreed (variant B), 0 in
       variant A
     - datapath
   * - 29
     - 0x274
     - side L samples whose frame-lane word was neither 0xFF00 nor 0xFFF0,
       while joined
     - datapath
   * - 30
     - 0x278
     - side R samples whose frame-lane word was neither 0xFF00 nor 0xFFF0,
       while joined
     - datapath

A realignment is a ``slot_sync`` edge that comes more than 2 datapath cycles
away from the timer's slot boundary plus the phase kept from the last
realignment (0 after a datapath reset). The timer then restarts the slot on
the sample grid cycle nearest the edge, with the frame and slot of
TIMER_LOAD as at its start, steps its bank counters when the edge comes in
the second half of a slot, and keeps the edge's phase to the grid. Every
later edge is judged against the boundary plus that phase, so a board whose
edges sit off the grid realigns once and then runs on. ``realign`` and the
restarted slot's start keep their places on the grid, and the delay from
the edge to them depends on the phase (Specification, Radio timer).
COUNTER[4] counts each ``realign`` pulse. Because control steps TIMER_LOAD
at every edge, the timer follows a step of the board's time base and always
agrees with TIMER_LOAD. An extra edge, such as a glitch on ``slot_sync``,
steps both, so both then run one slot ahead of the board and every DU
message is late. You then write TIMER_LOAD with the slot that starts at the
next edge and reset the datapath.

Of the slot that a realignment cuts, a symbol is sent only if its last
sample had reached the front end before the cycle in which ``realign`` is
asserted. The symbol whose input the realignment splits is not sent in
either variant. When that is the first symbol of its slot, the slot also
counts in COUNTER[16] and sets IRQ_STATUS bit 7. Variant A sends the
symbols of a cut slot only if the slot's done event came before the
restarted slot's start, because the cut slot meets its deadline there
(Specification, Equalizer and deadline).

A frame is counted as sent when its last FCS byte has left, and a frame cut
short by a reset is not counted. The framer never drops a frame for lack of
room, because it holds ``ready`` low until the frame FIFO has room. A frame
is dropped at the frame FIFO only while its crossing is closed because the
datapath or the transmit side is in reset, and the frames held in the FIFO
when the crossing closes, the one on the wire included, are dropped and
counted too.

A received frame with a good FCS and the right EtherType that finds no room
in its port's receive ring is dropped and counted in COUNTER[24] or
COUNTER[25]. It still counts as traffic for failover. A frame that a reset
cuts short on the wire is counted in COUNTER[26] or COUNTER[27] at the cut.
Because a reset of the tx domain also clears these two counters, they keep
only the frames cut by a reset of the datapath. None of the four counters
sets an IRQ_STATUS bit, and neither does COUNTER[28].

COUNTER[17], COUNTER[18] and COUNTER[28] are held in the variant and are
read through its status read-back (Internal streams and the variant
boundary, Variant boundary).

Path power and overload
~~~~~~~~~~~~~~~~~~~~~~~

Each front end measures the power and the overload of its four paths on
every symbol that its side receives whole (Specification, Path power and
overload). You read them as one set:

1. Write METER_CTRL with snapshot 1.
2. Read METER_STATUS until pending is 0. The number is then one or more
   above the value before your write.
3. Read PATH_POWER[0] to [7], PATH_OVERLOAD[0] to [7], METER_SYMBOLS_L and
   METER_SYMBOLS_R, in any order and with any number of transfers.

A snapshot is taken only on a request, so the eighteen words stay as they
are from the rise of the number until your next request, and every word of
one snapshot comes from the end of the same symbol. PATH_POWER[g] is the
path's filtered mean I² + Q² at that symbol end, and you convert it to dBFS
as 10·log10(PATH_POWER[g] / 2\ :sup:`31`). PATH_OVERLOAD[g] and the two
symbol counts cover the measured symbols since the snapshot before, so a
side that was lost throughout reads a symbol count of 0 and keeps its
readings. The counts do not wrap, and you must take a snapshot at least
every 149 s if a path can overload on every sample. A write of METER_CTRL
with clear 1 restarts every filter at that symbol end, after the copy of a
snapshot written with it, so the next measured symbol's mean is its first
reading. A clear alone copies nothing and leaves the counts running. Use a
clear after you change a path's hardware, to avoid waiting 2\ :sup:`k`
symbols for the old level to decay.

A request, snapshot or clear, reaches the front ends through a handshake
crossing. It is carried out at the first symbol end that comes at least 2 µs
after the write, and a symbol end less than 2 µs after the write can take it
or leave it to the next symbol. Requests combine as follows.

.. list-table::
   :header-rows: 1

   * - Request meets
     - Outcome
   * - a symbol end
     - carried out at that symbol end or the next one, whole, on both sides
       at the same symbol
   * - a request that control has not yet sent
     - the two become one request with the bits of both, and the number
       rises once
   * - a request that is on its way to the front ends or being carried out
     - carried out after it, at a later symbol end, and the number rises
       for each
   * - a datapath reset
     - control sends the request again once the datapath has left reset, so
       it is carried out at the first symbol end after the reset, with every
       reading and count starting from 0
   * - the datapath timer stopped
     - held until the timer runs and a symbol ends, with pending 1

While the datapath is in reset, pending stays 1 for a request and the
number keeps its value. A reset of control clears both. A datapath reset
clears every filter, count and snapshot register, so a snapshot taken
before any measured symbol reads 0 in every word.

Reads of the eighteen words go through a bank crossing in the datapath
domain and follow the rule of the counters (Counters, Domain resets). A read
while the datapath is in reset returns 0 at once. A read that finds the
snapshot registers being copied returns the word from before or after the
copy, never a mix, so a set read before the number rises can mix words of
two snapshots. METER_CTRL, METER_STATUS, METER_FILTER and METER_THRESHOLD
are held in control and are read like any other register.

Interrupts
~~~~~~~~~~

A bit of IRQ_STATUS is set when its event occurs, whatever IRQ_ENABLE holds,
and ``irq_n`` is low while any bit is set in both registers.

Bit 8 is set from the variant's count behind COUNTER[17], because the
variant boundary carries no event for it. Control reads the count every 256
control cycles while no QSPI transfer runs and sets the bit when the count
has changed and is not 0. The bit is therefore set within 6 µs of the event,
or after the end of a QSPI transfer that was running, and several events
between two reads set it once.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0, 2
     - side L, side R lost
   * - 1, 3
     - side L, side R joined
   * - 4
     - slot-sync realignment
   * - 5
     - failover
   * - 6
     - a fragment or message dropped at the Fragment or Message stage of
       Message acceptance, which includes the second copy of every slot
   * - 7
     - a slot with missing tables
   * - 8
     - a slot dropped at the equalizer deadline (variant A), a symbol
       discarded by a reorder overrun (variant B)
   * - 9
     - a frame dropped at the frame FIFO
   * - 10
     - an FCS error or a wrong EtherType on either port
   * - 11, 12
     - a transaction that you started on the SPI of link L, link R has ended
   * - 13
     - an MDIO transaction has ended
   * - 14
     - the PLL on ``osc_clk`` has lost lock
   * - 15
     - the radio timer has started

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address
or resource, and the test that shows it where one exists. Where it says that
the order is free, a testbench must accept either order. Unit cases are
named by their title in the unit testbench of the block, and top-level cases
by their name in the top-level case list.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
     - Shown by
   * - Hardware sets an IRQ_STATUS bit in the cycle in which you clear it
     - The bit stays set, so no event is lost.
     - none
   * - A write to a setting while another domain uses it
     - The setting changes at a boundary as given under Registers. Within
       2 µs of the write the order is free.
     - none
   * - A TIMER_LOAD write in the control cycle in which a ``slot_sync`` edge
       steps it
     - The write wins, and that edge does not step the written value. The
       edge and the write each pass a synchronizer, so for a write and an
       edge less than 0.1 µs apart the order is free. Keep TIMER_LOAD writes
       at least 1 µs away from an edge.
     - none
   * - A register write while control copies a DU message into the tables
     - Only SMOOTHING shares the table write bus with the copy. Its word is
       sent between two words of the copy, which waits for it, so neither
       is lost. Every other setting reaches its domain through its own
       crossing and does not touch the copy. The bank and the tags of a copy
       in progress were fixed when the message was accepted, so a TIMER_LOAD
       or CP_MODE write does not change them.
     - none
   * - A write to MDIO_CMD or LINK_x_SPI_CTRL while busy reads 1
     - The write is ignored. Wait for busy to read 0.
     - link unit case "SPI access while the training transaction runs,
       second start ignored", top-level case ``mdio_phy_setup`` for MDIO_CMD
   * - The link state machine needs the SPI while your transaction runs, or
       you start one while the state machine's runs
     - The running transaction finishes first. A waiting hardware
       transaction goes before a waiting one of yours, and busy stays 1 until
       yours has ended.
     - link unit case "SPI access while the training transaction runs,
       second start ignored", top-level cases ``trx_spi_reset_link_l`` and
       ``trx_spi_reset_link_r`` (the training of a rejoin waits for your
       transaction)
   * - An MDIO transaction while port 0 reports link down
     - They share nothing in the FPGA. The transaction runs to its end and
       sets IRQ_STATUS bit 13, and the link down is acted on as under
       Failover. A transaction that resets the PHY, powers it down or
       restarts its negotiation makes the PHY report link down itself, so in
       variant A it moves the output to port 1 like any other loss. While
       PORT0_PHY holds the PHY in reset, the in-band status is ignored and
       only a missing RXC or silence is seen.
     - none, no case runs an MDIO transaction while port 0 reports link
       down
   * - FAILOVER_CTRL written in the cycle in which port 0 is lost
     - The failover wins and the output stays on port 1.
     - none
   * - Control writes the tables of slot s while the datapath reads tables
     - They never share a bank. Slot s is written into the bank that slot
       s − 3 has released, and its DMRS references into the bank that slot
       s − 2 has released. The tags are written last. A slot whose tags are
       not written when its symbol 0 reaches the combiner is counted as
       missing, as under Message acceptance. Nothing in the RTL checks for a
       write into a bank in use.
     - top-level case ``frame_wrap_a`` (bit exact across slot 19 to slot 0),
       control unit case "frame wrap run, slot 19 to slot 0 and frame 1023
       to 0, bank3 and bank2 from the timer"
   * - A datapath reset during the table copy of a message
     - Every entry is still written. The tags are written only if the timer
       has restarted in the target slot before the copy ends, so the slot
       runs with the whole message or counts as missing (Specification,
       Per-slot tables).
     - top-level case ``reset_datapath_during_copy`` and control unit case
       "datapath reset during a table copy: every entry written, no tags,
       slot missing", both for the missing outcome only
   * - A tag write that meets a datapath reset (variant B)
     - The order is free. Each combiner keeps the tag if it was still
       queued when the reset came and loses it otherwise. The beam 1
       combiner sees each table write 2 control cycles after the shell
       combiner, so it can keep the tag that the shell combiner has lost.
       The slot then counts as missing in COUNTER[16], has beats on beam 1
       only, and each of its symbols is dropped and counted in COUNTER[28].
       When neither keeps the tag, the slot counts as missing in COUNTER[16]
       and COUNTER[18].
     - top-level case ``b_beam_disagree``
   * - The first edge of a symbol and the last read of the bank it needs
       come in the same cycle (variant B)
     - The bank still counts as busy, so the symbol is discarded and, if it
       carries beats, counted as a reorder overrun. An edge one cycle later
       finds the bank free.
     - variant B unit case "overrun edges"
   * - Two messages for one slot, or the two ports' copies
     - The first to complete and pass every check is taken and the other is
       counted as a duplicate. Two ports that complete a message in the same
       control cycle are served port 0 first.
     - control unit cases "message on both ports, the first good copy wins,
       the other is a duplicate" and "both ports complete in the same cycle,
       port 0 is served first"
   * - A counter read while it counts
     - The read returns a coherent copy as under Counters. Whether an event
       within one source cycle of the copy is included is free.
     - control unit case "counter reads while the counter counts return a
       coherent copy"
   * - Two reads of one counter while it counts
     - The QSPI slave serves one transfer at a time and the words of a burst
       in address order, so the two reads are served in order. Each returns
       a coherent copy, and the second copy is taken at a later edge of the
       counter's domain, so the difference of the two values (modulo 2^32)
       is the number of events between the two copies and is never
       negative.
     - the same control unit case, which reads each counter six times in a
       row
   * - A LINK_x_EYE read while the side leaves the joined state, starts
       training again, or ends step 5 of a training
     - The read returns the fields of one lane from one link clock edge,
       either those before the change or those after it (0 while valid is
       0). The order is free.
     - link unit case "eye read-back of every lane after the join, none
       during and just after a soft reset", which reads the eyes after two
       joins and checks that no read is answered during a soft reset, but
       does not force a read to meet the change
   * - A bad frame-lane word read in the cycle in which its side is lost
     - A word is counted in COUNTER[29] or COUNTER[30] only if it is passed
       to the front end, so a word that the loss cuts off is not counted.
     - none
   * - Control's poll of the variant's count behind COUNTER[17] and your
       read of COUNTER[17]
     - They never overlap. Control starts a poll only while no transfer
       runs, and the poll ends within 33 control cycles (0.54 µs). The first
       fetch of a transfer comes at least 1 µs after CS_N falls, so a poll
       that started just before has ended. Your read does not change what
       the poll compares, so it neither sets nor hides IRQ_STATUS bit 8.
     - control unit case "IRQ_STATUS bit 8 is set within 6 us of a change of
       variant status index 0", which reads COUNTER[17] after the poll but
       does not force the two to meet
   * - Two covariance updates of one RB
     - They cannot meet. The solver takes records one at a time in arrival
       order, each RB has at most one record per slot, and two records of one
       RB are far more than the pipeline apart (Specification, Solver
       budget). A record is always computed from the state that the previous
       record of its RB left.
     - solver unit cases ``solver_rb_spacing`` and ``hazard_back_to_back``
   * - A soft reset bit written while traffic runs
     - The domain enters reset within 1 µs of the write, with the outcome of
       the next table. Bits written in one word act independently, and the
       order in which domains leave reset is free.
     - top-level cases ``reset_link_l``, ``reset_link_r``,
       ``reset_datapath``, ``reset_solver``, ``reset_tx``, ``reset_rx0``,
       ``reset_rx1`` and their variant B counterparts
   * - A SOFT_RESET word in a burst, and the words after it
     - The domains that the word names enter reset from the SCK edge that
       samples its last nibble. The QSPI slave and every register are in the
       control domain, which no SOFT_RESET bit resets, so the rest of the
       transfer is served normally and later words of the burst are written.
       RESET_STATUS shows the reset in every transfer that starts after this
       one.
     - none
   * - A SOFT_RESET write meant to reset control
     - SOFT_RESET has no bit for control, and bits 31:7 ignore writes, so no
       register write resets control or the QSPI slave. Only ``rst_n`` and a
       loss of lock of the PLL on ``ref_clk`` do. A transfer that is running
       when control enters reset is ignored from then to its end, and so is
       one whose CS_N falls during the reset.
     - top-level case ``reset_board_mid_transfer``, control unit case "a
       transfer whose CS_N fell during the control reset is ignored"
   * - A status or counter read during a reset of the domain behind it
     - The word is taken at its fetch (Register access). From the start of a
       datapath reset, TIMER_STATUS and LINK_x_STATUS read 0, and so do the
       link, speed and duplex fields of PORTx_STATUS during the port's rx
       reset. A counter reads 0 while its domain is in reset, and a counter
       read whose copy the reset cuts also reads 0. A word fetched before the
       reset goes out unchanged. These fields read 0 until the domain has
       left reset and its status crossing has reopened. The registers held
       in control, among them CP_MODE, SMOOTHING, TIMER_LOAD, RESET_STATUS,
       FAILOVER_STATUS and the rx_clock and lost fields of PORTx_STATUS, are
       not affected.
     - control unit cases "datapath soft reset while traffic runs"
       (TIMER_STATUS and the datapath counters) and "receive reset of port 0
       in mid-message abandons the port 0 copy" (RESET_STATUS)
   * - A QSPI access in the first cycle after a domain leaves reset
     - The access is served normally. A counter of that domain reads its
       cleared value or a later one.
     - the reset cases of the top-level case list, control unit case
       "control reset in mid-message, then a QSPI access and a message in the
       first cycle"
   * - ``slot_sync`` while the datapath leaves reset
     - An edge within 2 µs of the release may start the timer or be missed,
       in which case the next edge starts it.
     - top-level cases ``reset_datapath`` and ``reset_datapath_b``, in which
       only the missed outcome has been seen

Domain resets
~~~~~~~~~~~~~

A reset of one domain alone has the following effect at the ports and
registers. No port accepts a transfer while the logic behind it is in reset,
and each crossing from or to the domain stays closed until both of its sides
have left reset.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - What you see
   * - link L or R
     - The side goes to state 0, its four paths read as zeros and it is
       counted as lost. After the reset it rejoins by itself and is counted
       as joined. The other side is not disturbed.
   * - datapath
     - Both sides go to state 0 and the radio timer stops. Frames stop, and a
       frame being sent is cut short with TX_ER, so the DU sees it as an
       error. Datapath counters read 0. After the reset the timer starts at
       the next ``slot_sync`` edge from TIMER_LOAD and both sides rejoin.
   * - solver (variant A)
     - Records in flight are lost and every RB's covariance restarts from its
       next record. Slots whose weights do not arrive in time are dropped at
       the equalizer deadline and counted.
   * - tx
     - Both ports cut the frame being sent with TX_ER and stop. Frames
       offered meanwhile are dropped and counted at the frame FIFO. The
       sequence number of each port restarts at 0.
   * - rx0 or rx1
     - The port ignores received frames. A message being assembled on the
       port is abandoned and counted as dropped fragments. In variant A a
       port 0 reset longer than 750 µs causes a failover.

A domain leaves reset on the second edge of its own clock after the last
cause has gone (Clock and reset plan, Resets). A domain whose clock is absent
therefore stays in reset until the clock starts, whatever SOFT_RESET and
PORTx_PHY hold. Its RESET_STATUS bit reads 1, a read of one of its counters
returns 0 at once, and its crossings stay closed. You see this for rx0 or rx1
while the PHY drives no RXC, from power-on for example, and in variant A
port 0 is then lost on the missing RXC. The domain leaves reset at the second
RXC edge, with its counters at 0.

A clock that stops after its domain has left reset does not reset the
domain, and its RESET_STATUS bit stays 0. Only rx0 and rx1 can be left so,
because a link domain is reset by its monitor within 1 µs and the other
domains run on PLL clocks whose loss of lock resets them. A read of an rx0 or
rx1 counter then returns 0 after control has waited 32 control cycles
(0.52 µs) for the copy. The copy that this read asked for is still owed, and
it arrives only when the clock returns. Until then every read of that
domain's counters returns 0 at once, without a request. The late copy is
dropped when it arrives, and the next read returns its own counter. A reset
of the domain or of control drops the owed copy as well. Every counter read
of rx0 or rx1 therefore returns either its own counter or 0, and a 0 read
while RXC is present on the port means that a late copy was still on its
way.
