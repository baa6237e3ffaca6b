Internal streams and the variant boundary
=========================================

The units pass data as the streams below. Their SystemVerilog types are in
the shared package (``ulc_pkg``), and the bit-exact model exposes the same
values at each boundary. Every stream after the front end carries a symbol
tag, and every stream that interleaves paths carries its path index, so a
unit never infers either from a cycle count.

Link words
----------

Lane n (0 … 7) of a side carries one 16-bit word per sample, MSB first, in
the order path 0 I, path 0 Q, path 1 I and so on, so lane 2p is path p I and
lane 2p + 1 is path p Q. The frame lane carries 0xFF00 for every sample and
0xFFF0 for the first sample of every slot. During training every lane,
including the frame lane, repeats 0xF0A5. Each of the three words has sixteen
distinct rotations, so the bit-slip search on any lane finds exactly one
word boundary.

The deskew stage writes one path per link clock cycle into the link FIFO
(``link_word_t``, 35 bits): I and Q, a path-0 flag on path 0 of every
sample, the slot marker on all four words of the first sample of a slot, and
``frame_bad`` on all four words of a sample whose frame-lane word was neither
0xFF00 nor 0xFFF0 (Specification, Link health).

Symbol tag
----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - frame
     - 10
     - Radio frame number, 0 … 1023
   * - slot
     - 5
     - Slot in the frame, 0 … 19
   * - sym
     - 3
     - Symbol in the slot, 0 … 6 (0 … 5 in extended CP)
   * - bank3
     - 2
     - The radio timer's modulo-3 bank counter for this slot
   * - bank2
     - 1
     - The radio timer's modulo-2 bank counter for this slot
   * - ext_cp
     - 1
     - Extended CP in force for this slot
   * - dmrs
     - 1
     - This symbol is the DMRS symbol
   * - skip_cov
     - 1
     - A side was not joined for at least one sample between the slot's
       first sample and the last sample of its DMRS symbol
   * - lost_l, lost_r
     - 1 each
     - The side was not joined for at least one sample of this symbol, the
       cyclic prefix included

Path streams
------------

The front end output and the FFT output of each side are path streams
(``path_stream_t``), one path per datapath cycle. The front end sends each of
the 2,048 useful samples of a symbol as four beats, paths 0 to 3, with
``index`` the sample index n. The FFT sends the same four paths interleaved, with ``index``
the output position t, which holds bin bitrev11(t). Both FFTs are started by
the radio timer on the same cycle, so the two sides' streams are cycle
aligned at the combiner.

Combined ports
--------------

The shell combiner sends one occupied subcarrier of an allocated RB per beat
(``port_stream_t``) in the FFT's bit-reversed order, with both polarizations
of beam 0 (``y_x`` and ``y_y``), the subcarrier index ``sc`` in natural order,
the RB and the allocation. At most one beat leaves every four cycles.

Variant boundary
----------------

Every signal that crosses the boundary is registered on both sides.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Clock
     - Contents
   * - FFT streams L and R
     - shell to variant
     - datapath
     - the two path streams, for the second beam of variant B
   * - Combined ports
     - shell to variant
     - datapath
     - the port stream
   * - Table writes
     - shell to variant
     - control
     - ``table_wr_t``, the same writes that the shell's own tables receive,
       and the variant's configuration registers (table ``TBL_CFG``, with
       the register index in ``addr``)
   * - Timer slot start (``timer_slot_start``, ``timer_frame``,
       ``timer_slot``, ``timer_ext_cp``)
     - shell to variant
     - datapath
     - the radio timer's one-cycle slot start, with the frame (10 bits),
       the slot (5 bits) and the CP mode of the slot that starts, held until
       the next slot start
   * - Status read-back (``status_read``, ``status_address``,
       ``status_valid``, ``status_data``)
     - shell to variant, answer variant to shell
     - control
     - a read of the variant's 32-bit registers and counters by an 8-bit
       index
   * - Events (``deadline_drop``, ``covariance_skip``)
     - variant to shell
     - datapath
     - one-cycle strobes of variant A, which the shell leaves unconnected
   * - Output channels 0 and 1
     - variant to shell
     - datapath
     - ``out_beat_t`` with valid and ready, one per framer, through a skid
       buffer on the shell side
   * - Mode word
     - variant to shell
     - constant
     - 0x01 in variant B, which maps channel 1 to port 1, and 0x00 in
       variant A, where channel 0 goes to the active port and channel 1 is
       unused
   * - Resets and clocks
     - shell to variant
     - none
     - datapath, solver and control clocks with their synchronized resets

An output channel sends, for each half band that is sent, every RB of the
half band in ascending order, and within an RB the 12 values of stream 0 and
then the 12 values of stream 1, with ``last`` on the final value of the
symbol. Unallocated RBs in a sent half band carry zeros. The framer
compresses each RB and assembles the two frames of a half band at once.

A beat crosses an output channel in each cycle in which valid and ready are
both high. Valid and the beat leave a register in the variant, and ready
leaves the register of a two-beat skid buffer on the shell side, which
passes the beat on to the framer. That ready register falls one cycle after
the framer's ready, so one more beat can arrive, and the skid buffer's
second entry holds it. The round trip is therefore one register, and two
beats of storage cover it with no credit rule, at the full rate of the
framer (12 beats in 13 cycles).

The variant A equalizer counts its deadline from ``timer_slot_start`` and
not from the FFT stream, because the FFT advances only on valid beats.
Cycle 0 of a slot is the cycle in which the radio timer asserts its slot
start. The strobe reaches the variant two cycles later, after the register
on each side of the boundary, and the variant adds these two cycles to its
count. A slot
whose done event has not reached the equalizer before the deadline cycle of
Specification (Equalizer and deadline) is dropped in that cycle, and its
done event is ignored when it comes later. The timer stops during a datapath
reset, so a slot that was cut by the reset gets no deadline.

You read the variant's status by asserting ``status_read`` for one control
cycle with the index in ``status_address``. The variant answers with
``status_data`` in a single cycle of ``status_valid``, within 20 control
cycles of the read. A read issued while another is outstanding is ignored.
The indices of variant A are these.

.. list-table::
   :header-rows: 1

   * - Index
     - ``status_data``
   * - 0
     - slots dropped at the equalizer deadline, 32 bits, wrapping
   * - 1
     - slots with the covariance update skipped, 32 bits, wrapping
   * - 2
     - the smoothing shift a in bits 2:0
   * - 3 … 255
     - 0

Variant B answers with its own indices.

.. list-table::
   :header-rows: 1

   * - Index
     - ``status_data``
   * - 0
     - symbols discarded by a reorder overrun, 32 bits, wrapping
   * - 1
     - slots whose beam 1 tag check failed, 32 bits, wrapping
   * - 2
     - symbols dropped because the two beams disagreed, 32 bits, wrapping
   * - 3
     - 0x0000000B
   * - 4 … 255
     - 0

Index 3 reads 0 in variant A and 0x0000000B in variant B, so it tells you
which image is loaded, as the mode word does. In both variants control
reads indices 0 and 1 as COUNTER[17] and COUNTER[18], and in variant B
index 2 as COUNTER[28] (Interface, Counters). Control also reads index 0
every 256 control cycles and sets IRQ_STATUS bit 8 when it has changed
(Interface, Interrupts).

Every counter of both variants is on the datapath clock and is cleared by a
datapath reset. A counter read while the datapath is in reset, or while the
crossing is closed after it, returns 0.

The events are asserted for one datapath cycle each, and neither is
asserted during a datapath reset. Variant B never asserts them, and the
image leaves them unconnected.

.. list-table::
   :header-rows: 1

   * - Event
     - Asserted
   * - ``deadline_drop``
     - once for each slot dropped at the equalizer deadline, in the cycle
       after the deadline cycle
   * - ``covariance_skip``
     - once for each slot with at least one allocated RB whose DMRS symbol
       has ``skip_cov`` set, when the estimator starts its pass over that
       symbol

Table write bus
---------------

Control writes the per-slot tables over ``table_wr_t`` on the control clock,
one entry per cycle in which ``we`` is set. ``bank`` selects one of the three
banks of the triple-banked tables, and a write with bank 3 is ignored. The
DMRS references and their tag are double banked, so for them ``bank`` holds
the ``bank2`` index, 0 or 1. The address and data layout of every table is
given below. Bits that the table does not name must be zero. The second
beam of variant B uses ``TBL_MAP``, ``TBL_W1`` and the tag at ``TBL_TAG``
address 0, and it ignores the other tables and ``TBL_CFG``.

.. list-table::
   :header-rows: 1

   * - ``table_id``
     - ``addr``
     - ``data``
   * - ``TBL_MAP``
     - RB, 0 … 99
     - bit 4 set when the RB is allocated, bits 3:0 its allocation
   * - ``TBL_W0``
     - 8·a + 4·P + c for allocation a, polarization P (X = 0, Y = 1) and
       column c
     - bits 31:16 the I part and bits 15:0 the Q part of the beam 0 weight
   * - ``TBL_W1``
     - as ``TBL_W0``
     - the beam 1 weight, laid out as in ``TBL_W0``
   * - ``TBL_SIG``
     - allocation, 0 … 15
     - bits 31:0 the allocation's weight signature
   * - ``TBL_REF``
     - 12·b + k for RB b and subcarrier k (0 … 11) of the RB
     - bits 31:24 layer 0 I, bits 23:16 layer 0 Q, bits 15:8 layer 1 I and
       bits 7:0 layer 1 Q, each a signed 8-bit reference sample
   * - ``TBL_TAG``
     - 0 for the tag of the triple-banked tables, 1 for the tag of the DMRS
       references, other addresses reserved
     - bit 15 valid, bits 14:5 frame, bits 4:0 slot
   * - ``TBL_CFG``
     - variant register index, 0 for the smoothing shift, others reserved
     - bits 2:0 the smoothing shift a, 1 … 7, with ``bank`` 0

The ``TBL_W0`` and ``TBL_W1`` addresses follow the order of the weights in
the allocation record of the DU message, so you can write them as they
arrive. The weight signature is the CRC-32 defined in Datapath arithmetic,
section Covariance smoothing. ``TBL_REF`` is written only for allocated RBs,
and the entries of the other RBs keep their old contents. Writes to
``TBL_MAP`` with an RB above 99 are ignored.

You must write every entry of a bank before its tag, and two ``TBL_TAG``
writes, at either address, must be at least 8 control cycles apart. Each combiner queues
one tag per bank and hands the tags to the datapath one at a time with a
four-phase handshake, so a tag reaches the datapath within 32 control cycles
of its write and the entries are in place by then. A second tag for a bank
that is still queued replaces the first. The combiner checks the tag of the
slot's ``bank3`` against the slot's frame and slot number once per slot, at
the first beat (position 0, path 0) of the first symbol of the slot that
reaches it, which is symbol 0 in normal operation. It keeps the result for
the whole slot, so a tag written after that beat has no effect. A slot that
fails the check is treated as unallocated and sends no beats, and the
combiner's ``tables_missing`` strobe is asserted once for it.

A reset of the control domain clears the queue and the datapath copies of
all three tags. A reset of the datapath domain clears the datapath copies
and the tag in the handshake, and a tag still queued is handed over once
the crossing has reopened. After either reset a slot passes its check only
with a tag that reached the datapath after the reset. The table entries are
written on the control clock, so a datapath reset drops no entry and the
entries are kept. A tag write in the first control cycle after either
reset is not lost. The combiner does not detect a write to a bank that a
symbol in flight is using, which control must avoid by writing slot s only
into the bank that slot s − 3 released.
