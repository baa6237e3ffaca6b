Specification
=============

The uplink combiner takes eight receive paths from two RF transceivers, one
on each side of the LFE5U-85F, and reduces them to two polarization ports
per resource block (RB) with column weights from the DU. Variant A then
separates two layers per RB with an MMSE receiver whose interference
covariance is smoothed across slots. Variant B instead forms a second beam
per polarization. Both variants send block floating point frames to the DU
over two RGMII ports, and both are built on one shell that holds the pins,
clocks, link receivers, front end, FFTs, column combiners, fronthaul MACs
and control.

.. list-table:: Units
   :header-rows: 1

   * - #
     - Unit
     - Region
     - Clock
     - Instances
   * - 1
     - LVDS receiver and deskew
     - shell
     - link L, link R, datapath
     - 2
   * - 2
     - Shift, CP removal, gain
     - shell
     - datapath
     - 2, four paths each
   * - 3
     - 2048-point FFT, four paths interleaved
     - shell
     - datapath
     - 2
   * - 4
     - Column combiner, allocation map
     - shell
     - datapath
     - 2, one per polarization
   * - 5
     - DMRS channel and residual estimator
     - variant A
     - datapath
     - 1
   * - 6
     - Covariance smoothing, 2×2 MMSE solver
     - variant A
     - solver
     - 1
   * - 7
     - Symbol buffer, equalizer
     - variant A
     - datapath
     - 1
   * - B
     - Second beam and beam reorder
     - variant B
     - datapath
     - 1
   * - 8
     - Compression, framing, RGMII MAC
     - shell
     - datapath, tx, rx0, rx1
     - 2, one per port
   * - 9
     - Control, message parser, transceiver SPI
     - shell
     - control
     - 1

The number formats and arithmetic steps are defined in Datapath arithmetic,
and the streams between the units in Internal streams and the variant
boundary. What you see at the pins and registers is in Interface. The clock
domains and the crossing list are in Clock and reset plan, and the balls in
Pin and bank plan.

Radio timer
-----------

The radio timer runs on the datapath clock and counts 61,440 cycles per
slot. It starts at the first ``slot_sync`` edge after the datapath leaves
reset and takes the frame and slot numbers of that slot from TIMER_LOAD,
which control advances at every ``slot_sync`` edge. Each later edge is
compared with the slot boundary of the timer plus the phase kept from the
last realignment. An edge that is off by more than two cycles is counted as
a realignment and restarts the slot on the sample grid, again with the
numbers of TIMER_LOAD (Interface, Counters). The timer and control therefore
agree on the slot after a datapath reset alone and after a step of the
board's time base. The board pulses ``slot_sync`` at the start of each slot,
so in normal operation every edge falls within two cycles of the boundary
plus that phase and nothing happens.

At an edge the timer takes the value that TIMER_LOAD held before control's
own step for that edge. The edge reaches the timer within 4 datapath cycles
(32.6 ns), while control's step needs at least 65 ns to reach the datapath
through its synchronizer and the settings crossing.

The timer keeps the two bank counters of the per-slot tables. ``bank3``
counts modulo 3 and ``bank2`` modulo 2. Both are 0 in the first slot after
the timer starts and advance by one at every slot boundary that the timer
reaches by itself. At a realignment they advance by one when the edge comes
in the second half of the slot in which the timer takes it (slot cycle
30,720 or later) and stay otherwise, whatever numbers TIMER_LOAD gives, so
the message for the next slot never goes into a bank that an earlier slot
may still be using. When the restarted slot begins on a boundary that the
timer would have reached by itself, the counters advance once. A slot whose
message went into other banks counts as missing. The counters are carried
with the data in the symbol tag and are not derived from the slot number,
because 20 slots per frame is not a multiple of 3.

The data of a slot leave the link readers from the data origin, which is
the timer slot start plus 260 cycles. That is the read time of a side with
the reset offset of 64 samples plus the fixed read delay of 4 cycles.
The front end takes the symbol positions of Datapath arithmetic (Slot and
symbol timing) from the data origin at four cycles per sample. The timer
holds seven symbol entries for normal CP and six for extended CP. The CP
mode is sampled once per slot at the slot start (CP_MODE) and travels in the
``ext_cp`` tag bit. Extended CP therefore adds table entries and a mode bit,
and no unit changes its structure.

The timer also issues the events that other units wait for: the slot start
to control, the read time of each side, the symbol starts of the front end
and FFTs, and the equalizer deadline of variant A.

Sample grid
~~~~~~~~~~~

The timer takes an edge in the first datapath cycle in which the last of
its three synchronizer flip-flops shows ``slot_sync`` high, within 4 cycles
of the edge at the pin. Below, E is that cycle and E + 1 is the position of
the edge. The first edge after a datapath reset starts a slot whose cycle 0
is its position, and that cycle fixes the sample grid. Every cycle a
multiple of 4 from it is a grid cycle. Because 61,440 is a
multiple of 4 and a restart always begins its slot on a grid cycle, every
slot start, read time and symbol start falls on a grid cycle.

The timer asserts its strobes 3 cycles after the slot cycle they belong to.
``slot_start``, with the slot's frame, slot and bank fields, is asserted in
cycle 3 of the slot, and ``symbol_start`` and the read times keep their
offsets from ``slot_start``. The delay is the same for every slot, the
first one and those after a wrap included. It lets a restarted slot begin
up to 2 cycles before the cycle in which its edge was taken and still get
``realign`` and ``slot_start`` on their own cycles. Two cycles of delay
would be enough for ``slot_start``, but ``realign`` must come in the cycle
before it and is registered from the edge, which sets the third.

.. list-table:: Strobes after an edge taken in cycle E
   :header-rows: 1

   * - Phase φ of E + 1 to the grid
     - Cycle 0 of the new slot
     - ``realign``
     - ``slot_start``
   * - 0 (every first edge)
     - E + 1
     - E + 3
     - E + 4
   * - +1
     - E
     - E + 2
     - E + 3
   * - +2
     - E − 1
     - E + 1
     - E + 2
   * - −1
     - E + 2
     - E + 4
     - E + 5

The edge-to-``slot_start`` delay of the first edge after a reset and of
every restart is therefore 4 − φ cycles from E, which is 4 cycles for the
first edge. An edge on time changes nothing, and the slot start stays in
cycle 3 of the slot, 4 − p cycles after an edge whose position is exactly
the boundary plus p. ``realign`` is asserted only for a restart, never for
the first edge.

Realignment
~~~~~~~~~~~

With p the phase kept from the last realignment (0 after a datapath reset),
an edge is on time when its position lies within 2 cycles of cycle p of a
slot, counted back into the slot before for p = −1. Any other edge is a
realignment. The timer restarts the slot on the grid cycle nearest the
position, by loading the slot count with the position's phase φ to the grid
(−1, 0, +1 or +2 cycles). A position 2 cycles from the grid cycles on both
sides counts as +2, so the new slot begins 2 cycles before it. The timer
then keeps φ as p, and every later edge is judged against the boundary plus
that phase. A board whose edges all come one cycle after the grid therefore
realigns once and never again. Rounding the restart up to the next grid
cycle would instead put every later edge 3 cycles before the boundary plus
phase, and every slot would realign.

The slot that a realignment cuts asserts no strobe after cycle E. A slot
that began 2 cycles before E, whose ``slot_start`` would fall in E + 1, is
therefore never announced, and the restarted slot's ``slot_start`` follows
4 cycles later. Two edges that restart onto the same cycle 0 give one
``realign`` pulse.

Unless the transceivers step with the board's time base, both sides'
markers come out of place at a realignment and both sides are lost and
rejoin. If they step with it, a side stays joined when its marked sample
still meets the read time and the fill rules, and is lost and rejoins by
itself otherwise. The front end drops any symbol of the restarted slot whose
input would overlap the symbol still entering the FFT, so each FFT always
receives whole symbols at least 8,192 cycles apart.

The symbol still entering the front end in the cycle in which ``realign`` is
asserted holds samples of both slots. The front end sets its ``bank3`` to
3, which names no table bank, so every combiner, variant B's beam 1
combiner included, treats it as unallocated and no frame is sent for it.
When it is the first symbol of its slot to reach the combiner, its slot
fails the tag check and is counted as a slot with missing tables.

The link readers restart their path count at every ``slot_start``. Because
that strobe stays on the grid, the count restarts on a sample boundary
whatever the phase of the edge, and the symbol leaving the FFT at a
realignment is not disturbed. The board may step ``slot_sync`` by any
amount and at any phase to the reference.

Link receiver
-------------

Gearing and lanes
~~~~~~~~~~~~~~~~~

The forwarded 245.76 MHz clock of each side enters a PCLK pin of its bank
and drives an ECLKSYNCB. The ECLKSYNCB output is the edge clock of the nine
IDDRX2F cells of the side (eight data lanes and the frame lane) and the
input of a CLKDIVF with DIV set to 2.0, whose output is the 122.88 MHz link
clock. An IDDRX2F in this gearing delivers four bits per link-clock cycle,
so each lane completes one 16-bit word every four cycles, which is one
sample at 30.72 Msps. Each lane passes through a DELAYF before its IDDRX2F.
The lane contents and the three framing words are in Internal streams (Link
words).

Behind the IDDRX2F cells, a bit-slip stage in fabric selects one of the 16
bit positions of the word on each lane, and a deskew stage matches the words
of all lanes to the frame lane's word of the same sample. Interface
(Transceiver links) allows each lane to arrive within 4 bit times of the
frame lane, which is less than half a word, so the match is unambiguous and
the deskew stage delays a lane by at most two link-clock cycles.

Link FIFO and reader
~~~~~~~~~~~~~~~~~~~~

The deskew stage writes the four paths of each sample into the link FIFO on
four consecutive link-clock cycles as ``link_word_t``, with the path-0 flag
and the slot marker set as in Internal streams, and ``frame_bad`` set on all
four words when the sample's frame-lane word is neither 0xFF00 nor 0xFFF0
(Link health). The FIFO holds 512 words of 35 bits in one EBR and crosses to
the datapath clock with gray-coded pointers. While the side is joined the
writer neither stalls nor skips.

The reader runs on the datapath clock and never stalls. When the side joins
it takes the marked word at the read time, which is the timer slot start
plus four cycles per sample of LINK_x_OFFSET, and hands it to the
front end 4 cycles later. From then on it takes one word every cycle. While
the side is not joined, the reader passes zeros with the usual path
pattern, so both front ends and FFTs keep the pace of the timer.

Both transceivers start their slot markers from ``slot_sync``, so with equal
offsets both sides' marked samples leave their readers on the same cycle.
Leave both offsets at 64 unless the transceivers are known to mark different
samples. A side whose offset is 64 + k delivers its samples k sample periods
after the data origin, and each sample of offset above 64 adds 32.6 ns to
all latencies below.

A side in the waiting state (Interface, Link states) starts writing its FIFO
at the first marked word. It joins at the read time if the marked word is
then at the head of the FIFO and the FIFO holds between 16 and 496 words. If
the marker has not arrived or fewer than 16 words are held, the side sets
``marker_late`` and waits for the next marker. If the FIFO would hold more
than 496 words, the writer drops the words of that slot and the side waits
for the next marker, so you must lower the offset. The reader stores the
fill 6 cycles after the join as the join level used by the link monitor.
Because its reads start at the join while the measured fill lags them by 3
cycles, that level lies 2 words above the fill that the join tested. The
16-word minimum is derived under Short clock loss.

The join fill must also leave room for a marked sample that moves by one
sample, as when the transceivers round a step of ``slot_sync`` the other way
from the timer (Realignment). The side is then lost at the marker and tries
to join again at the next one, where the fill has moved by 4 words. The
measured fill jitters by one word (Link monitor), so a join that read the
upper value of the jitter can read one word lower against the same marker
next time, and the other way round. The next join therefore sees the fill
within 5 words of the last one. A side whose join fill lay between 21 and
491 words (16 + 5 and 496 − 5), which is 23 to 493 words of join level,
joins again at the next marker by itself. Outside that range it can stay
lost until you move LINK_x_OFFSET. Its attempts set ``marker_late`` below
the range. Above it they set ``marker_late`` only once the FIFO has been
flushed before the read time, so the bit alone does not tell you which way
to move the offset.

Choose LINK_x_OFFSET so that every side's join fill lies within 21 to 491
words. Each sample of offset moves the fill by 4 words, so a side that still
joins at the offset 2 samples below and at the offset 2 samples above the
chosen one has a join fill within 16 + 8 − 1 = 23 and 496 − 8 + 1 = 489
words, inside the range. No register shows the fill, so the Hand-off's
bring-up checks the range this way.

Link monitor
~~~~~~~~~~~~

The link monitor of each side runs on the datapath clock and declares the
side lost on any of these conditions:

1. The link clock shows no edge for 1 µs (123 datapath cycles). The monitor
   watches a toggle flop on the link clock through a two-flop synchronizer.
   The toggle flop is not reset with the link domain, so it also shows when
   the clock returns.
2. The FIFO is empty when the reader takes a word, or full when the writer
   has a word.
3. A word with the slot marker is read at any cycle other than a read time,
   or a word without it at a read time.
4. A word with the path-0 flag is read when the reader's path count is not
   0, or a word without it when the count is 0.
5. The fill, taken from the synchronized write pointer, differs from the
   join level by 4 words or more.

Conditions 4 and 5 catch a clock loss shorter than 1 µs, which does not trip
condition 1. An outage stops the writer while the reader goes on, so the
fill falls by one word per cycle of the outage. A clock that stops or
restarts with a runt pulse can also advance the path count of the deskew
stage or the write pointer, and the path-0 flag then falls out of step with
the reader.

Condition 5 relies on the transceiver clock being locked in frequency to the
30.72 MHz reference. The measured fill jitters by one word because the write
pointer passes a synchronizer, and the join level carries the same error, so
the phase of the transceiver clock must wander by less than one word (8.1
ns) against the reference. This is an assumed figure of the transceiver and
the board.

When a side is lost, the monitor holds the link domain of the side and both
ends of its FIFO in reset, and the reader passes zeros from the next cycle.
The front end sets the lost bit of the side (``lost_l`` or ``lost_r``) in
the tag of each symbol in which the side was not joined for at least one
sample, and sets ``skip_cov`` as defined in Internal streams (Symbol tag).
The side then rejoins by itself.

Rejoin sequence
~~~~~~~~~~~~~~~

The monitor runs the sequence below with no software action. The link clock
cannot be trusted during it, so the monitor drives the ECLKSYNCB stop and
the CLKDIVF reset from registers on the datapath clock. If the clock is lost
again at any step, the side returns to state 0. The states are those of
Interface (Link states), and the times are worst cases with the reset values
of the SPI registers.

.. list-table:: Rejoin steps
   :header-rows: 1

   * - Step
     - State
     - Action
     - Time
   * - 1
     - 0
     - Wait until the toggle flop has changed in each of 16 consecutive 1 µs
       windows.
     - 16 µs
   * - 2
     - 1
     - Assert the ECLKSYNCB stop, after 8 cycles assert the CLKDIVF reset
       for 8 cycles, release the stop 8 cycles later, and release the link
       domain reset 64 cycles after that.
     - 0.7 µs
   * - 3
     - 2
     - Send LINK_x_TRAIN_ON. A 24-bit transaction at 7.68 MHz takes 3.1 µs,
       and a transaction of yours that is already running can take 4.2 µs
       more.
     - 7.5 µs
   * - 4
     - 2
     - Wait for the transceiver to send the training word (assumed figure of
       the transceiver).
     - 10 µs
   * - 5
     - 2
     - Eye search on all nine lanes at once. For each of the 128 DELAYF
       taps, wait 8 link cycles and then compare for 56 cycles. Move each
       lane to the middle of its widest run of good taps, at most 127 moves
       of 4 cycles.
     - 70.8 µs
   * - 6
     - 2
     - Word alignment. The bit-slip stage of each lane steps through the 16 bit
       positions until its word equals 0xF0A5 on four consecutive words, at
       most 16 steps of 20 link cycles. Then the lanes are deskewed.
     - 2.6 µs
   * - 7
     - 3
     - Send LINK_x_TRAIN_OFF and wait for data words (assumed figure of the
       transceiver).
     - 17.5 µs
   * - 8
     - 3 to 4
     - Join at the read time of the next slot marker that arrives early
       enough.
     - 502.1 µs

A tap is good on a lane when each 4-bit group of the 56 compared cycles
equals the group 4 cycles earlier, which holds on the repeating training
word only if no bit is sampled in a transition. The 128 taps of about 25 ps
(a device figure) cover 3.2 ns, more than one bit time of 2.03 ns, so each
lane shows at least one eye edge. A lane whose widest run is shorter than 16
taps, or that finds no bit position in step 6, sends the side back to step
2.

Step 8 is at most one slot (500 µs) plus the read time of 2.1 µs. The worst
total from the return of the clock to the join is therefore 627 µs, so a
side always rejoins at the first or second slot marker after its clock
returns. With both offsets at 64, a side is joined from the first sample of
that slot, which keeps its covariance update. A slot in which a side misses
a sample up to the end of its DMRS symbol has ``skip_cov`` set.

Short clock loss
~~~~~~~~~~~~~~~~

Take a clock outage of 0.5 µs, which removes 61 words from the FIFO. The
synchronized write pointer lags the writer by up to 3 cycles and the fill
jitters by one word, so the fill has moved 4 words from the join level no
later than 3 + 4 + 2 = 9 cycles after the outage starts, and the side is
declared lost one cycle later. That is at most 10 cycles (81 ns) after the
outage begins.

At the start of the outage the FIFO holds at least 12 words, because the
side joined with at least 16, and a fill 4 words below the join level, one
of them possibly measurement jitter, would already have been declared. The
reader therefore spends at least 12 cycles on words written before the
outage, and the declaration comes first. The words that reach the front
end before the declaration are correct samples, and all words after it are
zeros.

The estimator uses the DMRS symbol only when the FFT output of that symbol
is complete, about 67 µs after its last sample has left the reader. If the
declaration comes before the DMRS symbol's last sample leaves the reader,
``skip_cov`` is set for the slot and the covariance update is skipped. If it
comes later, all DMRS samples were read before the outage and are correct.
Either way no corrupted DMRS enters the covariance. Without conditions 4 and
5 the same outage would go unseen until the next slot marker, up to 500 µs
later, with all later samples displaced by 15.36 sample periods.

Link health
~~~~~~~~~~~

The deskew stage writes from the first marked sample in the run state. A
sample whose frame-lane word is neither 0xFF00 nor 0xFFF0 is written with
``frame_bad`` set and counted, and the side stays joined. The writer stops
at the second sample in a row whose frame-lane word is 0xFF00 rotated by 1
to 15 bits, and starts again at the next marker. A short clock loss that
shifts every lane's word boundary makes every later frame word such a
rotation, so the writer stops at the second sample after the shift, the FIFO
drains and the monitor declares the loss from the fill (condition 5) as
derived under Short clock loss. Bit errors make the frame word a rotation
only if they set or clear exactly the bits that a rotation moves, in two
samples in a row, which random errors practically never do. The FIFO holds at least 12 words ahead of the one bad
sample that was written, and the loss is declared within 10 cycles of the
writer stopping, so by that derivation the loss comes before the sample's
path-0 word is passed, with a margin of about one cycle. No testbench case
forces this timing.

The reader counts a flagged sample once, on its path-0 word, in the cycle in
which it passes that word to the front end. Only the words of a joined side
are passed, so the training words, the words dropped while the side waits
for its marker and the words that a loss cuts off are never counted. The
count is an event of the datapath counter block (COUNTER[29] and COUNTER[30]
of Interface), which only a datapath reset clears. The data lanes carry no
known pattern, so nothing checks them during traffic.

The deskew stage keeps each lane's widest run and the moves back to its
middle after the eye search of step 5 (Rejoin sequence) until the link
domain is next reset, which happens whenever the side leaves the joined
state or trains again. The chosen tap is 127 less the moves. Runs count to
128 (all taps good), and the tap of a 128-tap run is 63. Control reads one
lane at a time through a handshake with the link domain (Clock and reset
plan, Clock crossings), so a read returns the run and tap of one lane as
they stood at one link clock edge.

Eye margin for qualification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Training accepts a lane whose widest run is at least 16 taps and puts its
sampling point in the middle, so at training every lane has at least 8 taps
on each side. The tap then stays fixed until the side trains again, which
happens only after a loss, a soft reset or a datapath reset. Between two
trainings the temperature can cross the whole range, and the sampling point
moves against the lane's eye. The transceiver and the board together are
assumed to move it by at most 300 ps over the range (Hand-off, Assumed
figures), which is 12 taps of 25 ps.

A side that trained at one end of the range and runs at the other must keep
the 8 taps that training demands on the side toward which the eye moved.
Half the run must therefore cover 8 + 12 taps, so the run must be at least
2 · (8 + 12) = 40 taps, which is 1.0 ns of the 2.03 ns bit. A lane that
shows a shorter run at either end of the range can take bit errors at the
other end with no loss condition firing. The Hand-off's LVDS board qualification judges every lane
of both sides against this figure, measured by a training at each end. A
side that has stayed joined since it was trained at another temperature
still reports the eye of that training, which is why the qualification
retrains.

Front end, FFT and combiner
---------------------------

The front end of each side removes the CP at the symbol positions of the
timer and applies the half-subcarrier rotation and the path gain of Datapath
arithmetic (Front end). The path changes every cycle, so each side forms a
complex rotation and a real-by-complex gain every cycle with six
multipliers. The front end attaches the symbol tag to each beat. It gathers
each side's lost bit over every sample since the symbol before ended, the
cyclic prefix included, and ``skip_cov`` over every sample of the slot so
far, so both are final at the symbol's last sample. It takes PATH_GAIN at
the timer's slot start and applies it from the first symbol that starts
after it.

Both FFTs are started by the timer on the same cycle, so the two sides'
output streams are cycle aligned. Each FFT emits the tag of the last input
sample of its symbol with each output beat, so the lost bits and
``skip_cov`` are final when they reach the combiners.

Each combiner takes the two columns of its polarization from the left FFT
and two from the right in the same four cycles and needs one complex
multiply per cycle. It drops the bins of unallocated RBs and sends the rest
as the combined port stream. The combiner checks the tag of its allocation
map and weights when the first beat of symbol 0 of the slot arrives, as
described next, and keeps the result for the whole slot.

Path power and overload
-----------------------

Each front end measures the received power and the overload of its four
paths, so that the board controller can see a failed LNA, a broken feeder or
a saturating blocker on one path, which the DU cannot see in the combined
ports. The meter takes the useful samples that the front end receives,
before the rotation and the path gain, so a change of PATH_GAIN never
changes a reading. Its arithmetic is given in Datapath arithmetic (Power
meter). The meter is the same in both variants and both CP modes, because
every symbol has 2,048 useful samples.

A symbol is measured when its side was joined for every one of its samples,
the cyclic prefix included, and no realignment cut it short, which are the symbols whose tag holds
neither the lost bit of the side nor ``bank3`` 3 at its last sample
(Realignment, Link monitor). A measured symbol updates the filter and the
overload count of each of its four paths and adds one to the side's symbol
count. Any other symbol changes none of them. Note that a symbol of a side
that joins in mid-slot is measured from its first whole symbol on.

The reading is the filter state's integer part in units of one code
squared, so full scale (a mean I² + Q² of 2\ :sup:`31`) reads 2,147,483,648
and a path at −70 dBFS reads about 214. The truncation moves a reading at
−70 dBFS by at most one part in 214, which is 0.02 dB, and the reading never
overflows. With filter shift k, the reading follows a step of the input with
the time constant of 2\ :sup:`k` symbols (9.1 ms at k = 7 in normal CP), and
after 8·2\ :sup:`k` symbols it is within 0.1 dB of the double-precision
filter at every level from full scale down to −70 dBFS. The model checks
both bars (Model SINR and compression EVM, the power meter bars).

The overload count of a path runs from one snapshot to the next and stops at
2\ :sup:`32` − 1. A path that overloads on every sample counts 2,048
samples per symbol, 28,672,000 a second in normal CP and 24,576,000 a second
in extended CP, so it saturates after 149.8 s. You must take a snapshot at
least every 149 s for the counts to be exact. The symbol counts saturate
after more than three days.

Snapshots
~~~~~~~~~

The eighteen words of both sides are read as one set, taken at one symbol
boundary. Each front end squares and sums its samples, and after a
symbol's last sample it updates the filters and counts of its four paths
in distributed RAM, one path at a time.

A write of METER_CTRL requests a snapshot, a clear, or both (Interface,
Registers). Control sends the request to both front ends through
a handshake crossing, and each front end carries it out at the end of the
next symbol that it receives, whether that symbol is measured or not. It
first updates the filters and counts with that symbol, then, for a snapshot,
copies its four readings, its four overload counts and its symbol count into
the snapshot registers and starts the overload counts and the symbol count
again from 0, and last, for a clear, sets its four filter states to 0, so
that the next measured symbol loads them. Both front ends receive the request
in the same cycle and take their symbol starts from the timer, so both sides
carry it out at the same symbol. When both have done so, control raises the
snapshot number.

Control reads the snapshot registers through a bank crossing of its own,
like the counter banks (Interface, Counters). The index crosses to the
datapath domain and is registered before it leaves control's rectangle and
again in each front end, which registers the selected word, and control
registers it again before the reply crossing, because the wires run from
the outer strips to the bottom band. The bank follows the owed-copy rule of
every bank, so a read while the datapath is in reset or without its clock
returns 0. A datapath reset clears the filters, the counts and the snapshot
registers.

Per-slot tables
---------------

.. list-table:: Per-slot tables
   :header-rows: 1

   * - Table
     - Banks
     - Bank index
     - Used by
   * - Allocation map
     - 3
     - ``bank3``
     - combiners, estimator, equalizer, second beam
   * - Beam 0 weights
     - 3
     - ``bank3``
     - combiners
   * - Beam 1 weights
     - 3
     - ``bank3``
     - second beam (variant B)
   * - Weight signatures
     - 3
     - ``bank3``
     - estimator (variant A)
   * - DMRS references
     - 2
     - ``bank2``
     - estimator (variant A)

Each bank has a tag that holds a slot number and a valid bit. Control
writes the tables over the table-write bus in the control domain, and the
datapath reads them through the other port of the dual-clock RAMs.

Three banks are needed because slot s − 2 is still being equalized, up to
199 µs into slot s − 1, while slot s − 1 runs and the message for slot s
arrives. Two banks suffice for the references, because the estimator uses
them only between about 355 and 376 µs into their slot.

The message for slot s is accepted only while the timer is in slot s − 1
(Interface, Message acceptance). Control writes it into the banks that slot
s − 3 (and s − 2 for the references) released, writes all tables first and
the two tags last. At the start of slot s − 1, before any message can be
written, control clears the tags of the banks that slot s will use, whether
or not a message arrives later. A slot without a message is therefore
unallocated even when its slot number and banks repeat, which they do every
60 slots.

A consumer compares the tag of its bank with the slot number in the tag of
its data and, if they differ or the tag is not valid, processes the slot as
unallocated. Control copies an accepted message into the tables at one word
per control cycle. The largest message (16 allocations and 100 RBs) takes
1,672 writes (100 map entries cleared, 100 marked, 16 × 17 weights and
signatures and 1,200 references), which is 27.2 µs, and the first check of
a slot comes when its symbol 0 reaches the combiner, at least 70 µs after
the timer's slot start. So any message accepted in slot s − 1 is in place in
time, including one that completes just before the boundary.

The table memories are written on the control clock, so control writes
every entry of a copy even while the datapath is in reset, and no entry is
ever dropped. Control writes the two tags only while the timer runs in the
arrival slot or the target slot of the message, and the timer is stopped
from a datapath reset until its next start. A copy that meets a datapath
reset therefore ends without tags, and its slot counts as missing, unless
the timer has restarted in the target slot before the copy ends. The tags
then follow every entry into the banks chosen before the reset, and the slot
runs with the whole message if the restarted timer gives it those banks and
counts as missing otherwise. A slot never runs with the entries of two
messages.

The DU sends each message on both ports in both variants. Each port
assembles its copy in a separate staging buffer. The first copy to complete
and pass all checks is written to the banks, and the other is counted as a
duplicate when it completes. A copy that fails on one port does not affect
the other.

.. list-table:: Message outcomes in the tables
   :header-rows: 1

   * - Message for slot s
     - Outcome
   * - Accepted during slot s − 1
     - Tables and tags written. Slot s runs with them.
   * - Late (completes in slot s or after)
     - Dropped. The tags were cleared at the start of slot s − 1, so slot s
       runs unallocated and is counted as missing.
   * - Early (completes before slot s − 1)
     - Dropped. The tables of the slots in between are untouched. Slot s
       runs unallocated unless another copy arrives during slot s − 1.
   * - Duplicate
     - Dropped when it completes. The first copy stays.
   * - Partly failed (a fragment lost or with a bad FCS)
     - Never complete on that port. The other port's copy is used, and if
       it fails too, slot s runs unallocated.
   * - Overlapping allocations or another body error
     - Malformed and dropped whole. Nothing is written.
   * - Fragments of two messages interleaved on one port
     - The first message is abandoned when the second one's index 0
       arrives (Interface, Message acceptance).
   * - DMRS references missing while the map is good (variant A)
     - The combiner runs the slot, the estimator sends no records, no done
       event follows and the slot is dropped at the equalizer deadline.

Variant A
---------

Symbol buffer
~~~~~~~~~~~~~

The symbol buffer writes the combined ports at natural subcarrier addresses,
so reading in order is the reorder from the bit-reversed order of the FFT.
It holds five regions of 1,200 subcarriers × 72 bits (both ports of one
subcarrier in one word), packed into 24 EBR as 6,000 words of 72 bits.
Regions come from a free list. A region is taken at the first beat of a
symbol and returned when the estimator has read it (DMRS symbol) or the
equalizer has sent it (data symbol). A testbench assertion checks that the
free list is not empty at each symbol start. One port of the buffer serves
the combiner writes and the estimator reads, and the other serves the
equalizer.

Estimator
~~~~~~~~~

When the FFT output of the DMRS symbol is complete, the estimator walks all
100 RBs in order at a fixed pace of 24 cycles per RB, one port of one
subcarrier per cycle, and forms the channel and residual sums of Datapath
arithmetic (DMRS channel and residual estimator). It sends one record for
each allocated RB, and the last record of the slot carries a last flag. The
pass takes 2,400 cycles (19.5 µs). A record also carries the RB, the slot,
the weight signature of the allocation and the ``skip_cov`` of the slot,
taken from the tag of the DMRS symbol. A slot without an allocated RB sends
no records, and the equalizer has nothing to send for it.

If the tag of the allocation map or of the DMRS references does not match,
the estimator sends no records for that slot.

Record crossing and solver
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record crosses to the solver clock as ten 36-bit words in a gray-pointer
FIFO of 512 words (one EBR). The solver takes a record at most every 16
solver cycles. For each record it reads the covariance state of the RB,
chooses and writes back the covariance as in Datapath arithmetic (Covariance
smoothing), and computes the two layers' weights and shifts (MMSE solver).
The weight signature makes the solver restart an RB's smoothing from R_new
whenever its column weights change, so R does not go on describing the ports
as they were combined before the change.

The covariance read-modify-write has no forwarding. Two records of one RB
are far apart (see Sizes and margins), and a testbench assertion checks the
real hazard, which is two records of one RB taken within P + 16 solver
cycles, where P is the number of cycles from the covariance read to its
write-back.

Weights and done event
~~~~~~~~~~~~~~~~~~~~~~

The solver writes the weights of each RB into a dual-clock RAM with two
banks, chosen by the parity of the slot number. When it has written the
weights of the record with the last flag, it sends a done event that carries
the frame and slot numbers across to the datapath. A done event is sent only
if all records of the slot arrived since the record crossing last left
reset.

If the record crossing is reset while a slot's records are being sent, the
estimator discards the remaining records of that slot, so the last flag does
not arrive and no done event is sent for it. The weights of RBs that the
solver finished before the reset are not used, because the equalizer waits
for the done event.

Equalizer and deadline
~~~~~~~~~~~~~~~~~~~~~~

When the done event of a slot arrives, the equalizer reads each buffered
data symbol in natural order and computes the layer outputs of Datapath
arithmetic (Equalizer) with eight multipliers. It sends output channel 0 at
one beat per cycle whenever the framer is ready, RB by RB over each half
band that is sent, with the zeros of unallocated RBs (Internal streams,
Variant boundary). Later data symbols of the slot follow as soon as each is
complete in the buffer. The covariance bit in the header of all frames of
the slot comes from the ``skip_cov`` of the DMRS symbol, which the estimator
hands to the equalizer, because the tags of the symbols before the DMRS
symbol were formed before a drop during the DMRS symbol could be known. The
lost bits come from the tag of each symbol.

The deadline for slot s is cycle 50,381 of the slot (410 µs) in normal CP
and cycle 51,733 (421 µs) in extended CP. If the done event of slot s has
not arrived by then, the equalizer drops the slot. It returns the regions of
the buffered symbols of the slot, discards the later symbols of the slot as
they arrive without taking regions, and counts the slot. A done event that
arrives after the deadline is ignored. The deadline covers a solver reset, a
slot whose DMRS references are missing and a message that failed in part.
The deadline cycles are derived under Latency. A slot that a realignment
cuts before its deadline cycle meets its deadline at the next slot start
instead, and is dropped and counted there if its done event has not
arrived, so its symbols never hold their regions for good.

Variant B
---------

Variant B takes the two FFT streams across the boundary and forms beam 1 of
each polarization with the beam 1 weights, using the same arithmetic as the
shell combiner and the same allocation map bank, and it checks its tags as
the shell combiner does. Beam 1 is formed by a second instance of the shell
combiner. It receives the table writes with ``TBL_W1`` in place of
``TBL_W0`` and keeps its own copies of the map and the tags. Beam 0 comes
from the shell combiner's port stream. Both beams pass two registers after
the FFT output, so the two beams of a subcarrier reach the reorder buffer in
the same cycle. A beam carries beats only in a slot whose tag check it
passed. A testbench assertion checks every beat of either beam against the
tag of its symbol, and in a symbol in which both beams carry beats it checks
that they agree beat for beat in subcarrier, RB and tag. A symbol with beats
in one beam only is a legal outcome, described below, and does not fire it.

The four beam streams are reordered in a double-banked buffer. Each output
channel has its own memory with two columns (beam 0 and beam 1 of its
polarization), each column 2 banks × 1,200 words of 36 bits in 5 EBR, which
is 20 EBR in all. A symbol is written into one bank while the previous
symbol is read from the other, and reading in natural order is the reorder.
Channel 0 carries polarization X and channel 1 polarization Y, one beat per
cycle each, as the mode word selects. Each channel reads the banks in the
order they were filled and follows its own framer's ready, so the two
channels can drift apart by up to one symbol.

All symbols are forwarded, DMRS included, because the DU estimates from it.
The combiner sends the beat of a subcarrier 17 datapath cycles after the FFT
beat of its path 3, and this is the combiner latency that the budgets under
Latency use. The FFT stream and the port stream pass the same two boundary
registers, so the buffer takes the edges of each symbol from the FFT stream
(position 0 of path 0 and position 2,047 of path 3) and delays them by
exactly these 17 cycles, and every beat of the symbol falls between them.

The RBs that carry beats are the allocated RBs of the slot. The buffer notes
for each bank the RBs in which beam 0 wrote beats. The read-out sends a half
band when any of its RBs is noted and sends zeros for the RBs of that half
band that are not. A symbol of a slot that has no allocated RB, or that
failed the tag check, therefore sends nothing, as in the model. A symbol in
which only one beam carries beats, or the beams carry different
subcarriers, is dropped whole and counted in COUNTER[28]. That happens only
when the two tag checks disagree, which a tag write that meets a datapath
reset can cause (Interface, Concurrent requests).

A symbol is read in 2,600 cycles (21.2 µs) after its last beat is written,
because the framer takes 12 beats in 13 cycles, and in at most 44 µs when
the framer also holds ``ready`` low for its longest time of two frame
times. Its bank is needed again when the symbol after next reaches the
buffer. That is 8,769 cycles (71.4 µs) later in normal CP and never less
than 8,193 cycles (66.7 µs), because the FFT sends whole symbols at least
8,192 cycles apart.

Reorder overrun
~~~~~~~~~~~~~~~

If a framer holds ``ready`` low for longer than two frame times, a bank can
still be unread when the symbol after next arrives. The buffer checks the
bank at the first edge of every symbol, after the 17-cycle delay. If either
channel has not finished reading it, the whole new symbol is discarded on
both channels and counted as a reorder overrun. A bank stays busy up to and
including the cycle in which the last word of the read-out comes back from
the memory, three cycles after its address is issued, so a symbol whose
first edge comes in that cycle is discarded too.

A discarded symbol takes no bank, so the next symbol is offered the same
bank. Take channel 1 held from the last beat of symbol k for 14,000 cycles.
It finishes symbol k at about 16,600 cycles and k + 1 at about 19,200.
Symbol k + 2 finds the bank of k busy and is discarded, and k + 3, offered
the same bank at 17,537 cycles, finds it free, so one symbol is lost.
A symbol without beats takes no bank and is never counted, whether its bank
is free or not. The symbol being read is finished intact, and an overrun
never sends a symbol in part or mixes it with another. The counters are
listed in Internal streams and the variant boundary (Variant boundary).

Resets in variant B
~~~~~~~~~~~~~~~~~~~

A datapath reset clears the buffer, both channels, the beam 1 combiner and
the counters together with the framers. Frames stop at once and a frame on
the wire is cut short, as under Interface (Domain resets), so every frame
that the DU receives with a good FCS is whole. A datapath or tx reset can
cut a symbol, and the DU can then receive 1 to 3 of its 4 frames. After the
reset the buffer takes a symbol only from its first edge, so the tail of a
symbol that started before the reset is never written. A control reset
clears the tags of the beam 1 combiner as it clears those of the shell
combiner, and the following slots send nothing until control writes their
tags again. The solver clock and reset are not used.

Fronthaul
---------

Transmit
~~~~~~~~

The framer of each port compresses each RB of its output channel as in
Datapath arithmetic (Block floating point compression) and builds the two
frames of a half band at once in the port's frame FIFO. The frame layout is
in Interface (Output frame format). The frame FIFO holds six frames of 625
words of 18 bits (a pair of 9-bit mantissas or an exponent pair per word) in
four EBR, is written on the datapath clock and is read on the tx clock. A
frame is handed to the transmit MAC only when it is complete, and the MAC
adds the MAC header, preamble, FCS and gap and sends it through the RGMII
outputs (ODDRX1F cells, TXC edge aligned with the data).

The framer holds ``ready`` low while the FIFO has no room for the two frames
of the next half band, which at the loads below lasts at most two frame
times. While the frame FIFO crossing is closed because either side is in
reset, the framer keeps ``ready`` high, discards the beats and counts each
frame that it could not store.

Receive
~~~~~~~

Each receive MAC runs on its port's RXC, checks length, FCS and EtherType
(Interface, Message acceptance) and writes the payload of a good frame into
an 8 KB receive ring (four EBR). A frame is committed to the ring only after
its FCS has been checked, and it is passed on to control only once
committed. The DU may send the fragments of a message back to back, and a
message of four full fragments then arrives at 122 MB/s for 49 µs, faster
than control takes it (one byte per control cycle, 61.44 MB/s). The ring
therefore holds the whole largest message, 5,890 body bytes with its
fragment headers and the ring's own 2-byte length words, and control
empties it in under 100 µs, well before the next message.

Control parses the fragments of each port into the staging buffer of that
port of 6,144 bytes (three EBR), which holds the largest message body of
5,890 bytes.

Failover
~~~~~~~~

In variant A the output leaves on port 0 until port 0 is lost and then moves
to port 1 at the next frame boundary, with the conditions and the way back
given in Interface (Failover). Control evaluates the three conditions on the
control clock from the in-band status and an RXC toggle flop, both
synchronized from rx0, and from a good-frame event of rx0. The active port
crosses to the datapath as a quasi-static bit, and channel 0 is switched
between the two framers only between half bands.

The DU must complete the message for slot s within the first 200 µs of slot
s − 1, an assumed figure of the DU. The longest legal gap between two good
frames on a working port is then 700 µs. It occurs when one message
completes at the start of a slot and the next, a single fragment, completes
200 µs into the following slot. The silence limit of 750 µs leaves a margin
of 50 µs over it. The worst case of a switch is derived under Sizes and
margins.

Because the DU sends each message on both ports in variant A, messages
keep arriving on port 1 after a failover, and a message whose port 0 copy
is lost is still taken from port 1.

Resets
------

Each domain is reset asynchronously and released on its own clock. A
crossing is one unit with a reset from each side. A reset of either side
clears both ends, and both ends stay closed until both sides are out of
reset and a two-way handshake has completed. A closed crossing accepts
nothing on its write side and offers nothing on its read side, so no port
accepts a transfer while the logic behind it is in reset. Events that cross
carry their slot number, so a reset cannot put a consumer one slot out of
step. After a crossing that carries settings reopens, control sends all
settings again, so no domain runs on the reset value of a setting that
you have written.

The table below gives what the reset of each domain does when it happens
alone, and how traffic resumes. Interface (Domain resets) gives the same
cases as seen at the pins and registers. The control domain is never reset
alone, because its reset sources (the board reset and the lock of the PLL on
``ref_clk``) also reset the datapath and solver, so its row describes what a
testbench sees if it forces that reset.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Domain
     - Units and crossings during the reset
     - Ports during the reset and in its first cycle after
     - Traffic resumes
   * - link L or R
     - The deskew stage, alignment state and link FIFO are cleared.
       The monitor declares the side lost, and its reader passes zeros. The
       other side and all datapath units carry on.
     - The LVDS inputs are ignored. When SOFT_RESET clears, the side is in
       state 0. The link domain itself stays in reset until step 2 of the
       rejoin sequence, and in its first cycle after that the side is in
       state 2 and the FIFO is still closed.
     - The rejoin sequence runs from step 1 and the side joins within
       627 µs.
   * - datapath
     - The timer stops, both sides are lost, and the front ends, FFTs,
       combiners, variant and framers are cleared. The link FIFOs, the
       record crossing, the done and weights crossing, the frame FIFOs and
       the table tags are closed or cleared. The solver keeps its
       covariance state.
     - The RGMII outputs and counters behave as in Interface (Domain
       resets), and ``slot_sync`` is ignored. In the first cycle after the
       reset the timer is still stopped, and each crossing of the domain
       stays closed until its handshake completes. A ``slot_sync`` edge that
       comes before the settings have crossed again is ignored, so the timer
       never starts from the reset value of TIMER_LOAD.
     - The timer starts at the next ``slot_sync`` edge from TIMER_LOAD, both
       sides rejoin, and slots are processed again from the first message
       whose tags are written after the timer starts (Per-slot tables).
   * - solver
     - The record crossing and the done crossing are closed. The estimator
       discards the records of the slot in progress. The valid bits of
       all RBs are cleared.
     - No external port is affected. The record port of the estimator is not
       ready, and nothing is written to the weights RAM.
     - The slot whose records were cut is dropped at the deadline. The next
       slot runs normally, and all RBs restart their smoothing from R_new.
   * - control
     - Registers, staging buffers, the SPI and MDIO masters and the
       failover state return to reset values. The table-write and settings
       crossings are closed, and the tags in the datapath are cleared.
     - The QSPI slave ignores a transfer whose CS_N falls during the reset.
       SPI CS_N is high, ``irq_n`` is released, MDC is low and MDIO is
       released. The first transfer that starts after the reset is served,
       even if CS_N falls in its first cycle. A fall in the last two control
       cycles of the reset can be taken as one after it.
     - Settings take their reset values, the output returns to port 0, and
       slots are allocated again from the next accepted message.
   * - tx
     - Both transmit MACs stop. The frame FIFO crossings close, and both
       framers discard their beats and count the frames.
     - TXC keeps running, and TX_CTL is low once the frame in transmission
       has been cut (Interface, Domain resets). In the first cycle after the
       reset TX_CTL is still low.
     - The first frame sent is the first one completed after the handshake.
       The sequence numbers restart at 0.
   * - rx0 or rx1
     - The receive MAC, its ring and its message crossing are cleared.
       Control abandons the port's assembly in progress.
     - Received frames are ignored until the first frame that starts after
       the reset ends. A frame still on the wire when the reset ends is
       ignored to its end and is not counted as an error.
     - Messages are accepted from the next complete message. In variant A
       the other port's copy covers the gap.

Sizes and margins
-----------------

Port load
~~~~~~~~~

A frame takes 1,425 bytes of wire time (Interface, Output frame format),
which is 11.4 µs at 1 Gb/s. A symbol sends two streams in two half bands on
each port that carries it, which is four frames or 45.6 µs. The load is
greatest when both half bands are allocated in every slot.

.. list-table:: Port load
   :header-rows: 1

   * - Variant and CP
     - Symbols per ms on the port
     - Load
     - Margin to 65 %
   * - A, normal
     - 12 (6 data symbols per slot)
     - 547.2 Mb/s, 54.7 % of port 0
     - 10.3 points
   * - B, normal
     - 14
     - 638.4 Mb/s, 63.8 % of each port
     - 1.2 points
   * - A, extended
     - 10 (5 data symbols per slot)
     - 456.0 Mb/s, 45.6 % of port 0
     - 19.4 points
   * - B, extended
     - 12
     - 547.2 Mb/s, 54.7 % of each port
     - 10.3 points

Variant B in normal CP has only 1.2 points of margin, so any field added to
the frame must be budgeted against it. A port also finishes each symbol
within its period, because 45.6 µs is less than the shortest symbol period
of 71.4 µs.

Latency
~~~~~~~

Times below count from the first sample of the slot at the pins. The
figures take that sample to be no earlier than 16 ns before the timer slot
start. Because the timer asserts its strobes 3 cycles into each slot, with
a kept phase p (Radio timer) the sample can come up to 16 ns plus 2 − p
cycles before the slot start, which is 41 ns for p = −1. The extra cycles,
at most 24.4 ns, add to every figure below and are far inside the least
margin, 5.4 µs for symbol 0 with the done event at the deadline. The times
hold when each unit keeps within the latency below. The FFT and estimator unit tests check their
own budgets, and the top-level test checks each symbol's time from its last
sample at the pins.

.. list-table:: Latency budgets
   :header-rows: 1

   * - Stage
     - From
     - To
     - At most
   * - Reader and front end
     - read time
     - FFT input
     - 32 datapath cycles
   * - FFT
     - last input beat of a symbol
     - last output beat
     - 9,397 datapath cycles (76.5 µs) in normal CP, 9,461 (77.0 µs) for
       symbols 5 and 6, whose output waits for the longer cyclic prefix of
       the next slot's symbol 0, and 12,341 (100.4 µs) in extended CP and
       for the last two symbols before a change to it
   * - Combiner and buffer write
     - FFT output beat
     - buffer write
     - 21 datapath cycles, 17 of them in the combiner
   * - Estimator
     - DMRS symbol complete in the buffer
     - last record written
     - 2,432 datapath cycles (19.8 µs)
   * - Solver
     - record taken
     - weights written
     - 64 solver cycles
   * - Done crossing
     - done event sent
     - done event at the equalizer
     - 4 datapath cycles
   * - Equalizer and framer
     - done event, or symbol complete
     - both frames of the first half band complete
     - 1,340 datapath cycles (10.9 µs)

With the reset offset the pins-to-FFT path takes at most 2.34 µs (256 cycles
of read time and 32 cycles). After the combiner's 17 cycles, a beat passes
the two boundary registers and at most 2 registers of the buffer's write
path. The framer takes 12 beats in 13 cycles, so a half band of 1,200 beats
takes 1,300 cycles, and the budget of 1,340 cycles leaves 40 cycles for the
pipelines of the equalizer and the framer. The FFT advances only on valid
beats and holds 8,243 beats in flight, so the last 51 beats of a symbol
leave while the symbol after next enters, one idle gap later than a pipeline
that flushes itself. Once its first two frames are complete, a symbol's four
frames take 45.6 µs on the wire.

.. list-table:: Variant A, normal CP, DMRS on symbol 3
   :header-rows: 1

   * - Step
     - Time
   * - DMRS symbol's last sample at the pins
     - 285.9 µs
   * - FFT output of the DMRS symbol complete
     - 364.7 µs
   * - Estimator done
     - 384.5 µs
   * - Solver done event at the equalizer
     - 385.2 µs
   * - Equalizer deadline
     - 410.0 µs

.. list-table:: Variant A, time each data symbol has left the port
   :header-rows: 1

   * - CP
     - Symbol
     - Last sample
     - Left, done in time
     - Left, done at the deadline
     - Limit
   * - normal
     - 0
     - 71.9 µs
     - 441.7 µs
     - 466.5 µs
     - 471.9 µs
   * - normal
     - 1
     - 143.2 µs
     - 487.3 µs
     - 512.1 µs
     - 543.2 µs
   * - normal
     - 2
     - 214.6 µs
     - 532.9 µs
     - 557.7 µs
     - 614.6 µs
   * - normal
     - 4
     - 357.3 µs
     - 578.5 µs
     - 603.3 µs
     - 757.3 µs
   * - normal
     - 5
     - 428.6 µs
     - 624.1 µs
     - 648.9 µs
     - 828.6 µs
   * - normal
     - 6
     - 500.0 µs
     - 669.7 µs
     - 694.5 µs
     - 900.0 µs
   * - extended
     - 0
     - 83.3 µs
     - 429.8 µs
     - 477.5 µs
     - 483.3 µs
   * - extended
     - 1
     - 166.7 µs
     - 475.4 µs
     - 523.1 µs
     - 566.7 µs
   * - extended
     - 3
     - 333.3 µs
     - 521.0 µs
     - 568.7 µs
     - 733.3 µs
   * - extended
     - 4
     - 416.7 µs
     - 576.1 µs
     - 614.3 µs
     - 816.7 µs
   * - extended
     - 5
     - 500.0 µs
     - 659.5 µs
     - 659.9 µs
     - 900.0 µs

In extended CP the DMRS symbol (2) ends at 250.0 µs and the done event
arrives at 373.3 µs. Symbol 0 sets the deadline in both modes. With the done
event at the deadline, symbol 0 has left at the deadline plus the assembly
of its first half band plus 45.6 µs. With the budget of 10.9 µs for the
assembly, symbol 0 has left at 466.5 µs against 471.9 µs in normal CP and
477.5 µs against 483.3 µs in extended CP. The deadline sits 5 µs ahead of
the latest value that meets the limit, so a slower framer or a longer first
frame does not break the limit. In normal operation the deadline is 25 µs
(normal CP) or 48 µs (extended CP) after the done event.

In variant B a symbol has left both ports about 135.6 µs after its last
sample in normal CP (2.34 µs to the FFT, 76.5 µs of FFT, about 0.6 µs
through the combiners, the reorder buffer and the framer's input, 10.6 µs to
assemble the first two frames and 45.6 µs on the wire) and about 159.5 µs in
extended CP, against the limit of 400 µs. The FFT moves only on valid input
beats and puts out a beat 8,243 beats after it, so the last 51 beats of a
symbol wait for the first beats of the symbol after the next. At a
realignment the front end drops the restarted slot's symbols that overlap the
split one, so the symbol before the split one waits for the first symbol that
it accepts. The latest seen in the top-level tests left 220.75 µs after its
last sample, in extended CP (``sync_step_split_b_ext``, release 1.2 run).

Buffer depths
~~~~~~~~~~~~~

.. list-table:: Buffers
   :header-rows: 1

   * - Buffer
     - Size
     - Derivation
   * - Link FIFO
     - 512 words, 1 EBR per side
     - One EBR holds 512 words of 35 bits, one bit short of its 36. The join window of 16 to 496
       words leaves 16 words at each end, which covers the loss detection of
       10 cycles and the fill band of ±4 words. The window spans 3.9 µs of
       marker arrival for one offset. With the reset offset the marked word
       must reach the FIFO within 240 cycles (1.95 µs) after the timer's
       slot start.
   * - Symbol buffer
     - 5 regions, 24 EBR
     - In normal CP, symbol 4 starts at 360 µs while symbols 0 to 2 wait for
       their weights and the DMRS symbol is still being read, so five
       regions are in use. Symbol 5 starts at 432 µs, after the DMRS region
       is returned at 375 µs. Symbol 6 starts at 503 µs, after symbol 0 has
       been read by 435 µs even with weights at the deadline. Extended CP
       needs at most four regions.
   * - Record FIFO
     - 512 words, 1 EBR
     - Records arrive every 24 datapath cycles, which is 18 solver cycles,
       and leave every 16 solver cycles, so the FIFO holds one or two
       records and one EBR is its smallest size.
   * - Beam reorder (B)
     - 2 banks, 20 EBR
     - Double banking suffices because a symbol is read in 2,600 cycles
       (21.2 µs) after its last beat is written, and its bank is needed
       again no sooner than 8,193 cycles (66.7 µs) later, as derived under
       Variant B.
   * - Frame FIFO
     - 6 frames, 4 EBR per port
     - The framer writes the two frames of a half band together. With room
       for three frames, the second half band (10.9 µs) is assembled while
       the first two frames are on the wire (22.8 µs), so the port does not
       idle within a symbol. Six frames are what four EBR hold.
   * - Receive ring
     - 8 KB, 4 EBR per port
     - Holds the largest message with its headers (under 6,000 bytes), so
       the message does not depend on how fast control drains it.
   * - Staging buffer
     - 6,144 bytes, 3 EBR per port
     - Holds the largest message body, 2 + 68 × 16 + 48 × 100 = 5,890
       bytes.

Solver budget
~~~~~~~~~~~~~

The estimator produces a record every 24 datapath cycles, which is exactly
18 solver cycles, and the solver takes one every 16, so the solver is not
the bottleneck and has 2 cycles of slack per record. Each record needs 58
real products (16 for A, 24 for G, 8 for q, 2 for the Newton step and 8 for
W). Twelve multipliers give 192 products per 16 cycles, which leaves room to
shorten the pipeline. The unsigned 18-bit factors of the Newton step are
split so that each multiplier sees signed operands of at most 18 bits.

The estimator walks all 100 RBs at a fixed pace from the moment its DMRS
symbol's FFT output is complete, so each record leaves at a fixed offset
from that moment, and the solver does not queue it. Two updates of one RB
are therefore as far apart as the moments at which the FFT output of the
two DMRS symbols completes. While the CP mode stays the same, that is one
slot (61,440 datapath cycles, 46,080 solver cycles).

A change to extended CP brings the two closest. The DMRS symbol's last
input beat comes 4 × 8,784 = 35,136 datapath cycles after the slot start in
normal CP (symbol 3) and 4 × 7,680 = 30,720 in extended CP (symbol 2), plus
the same read time and front end in both. Its FFT output then completes
9,397 datapath cycles later in normal CP and 12,341 later in extended CP
(Latency budgets), because its last beats wait for the cyclic prefixes of
the two symbols after it. The output of slot s therefore completes at 44,533
cycles (364.7 µs at the pins, as in the latency table) and that of an
extended slot s + 1 at 30,720 + 12,341 = 43,061 cycles (352.8 µs). The
earlier end of the DMRS symbol (4,416 cycles) is thus partly offset by the
longer FFT wait (2,944 cycles), and the records of slot s + 1 come 1,472
datapath cycles earlier in their slot than those of slot s. The least
spacing of two records of one RB is 61,440 − 1,472 = 59,968 datapath
cycles, which is 44,976 solver cycles. A change back to normal CP moves the
records 1,472 cycles later instead, to 47,184 solver cycles. The solver
unit test queues a whole slot of 100 records at once, which the estimator
never does, so RB 99 of that slot is taken 693 solver cycles later than when
it arrives alone, and its schedule across a change to extended CP is the
closer 45,387 − 1,104 = 44,283 solver cycles.

A join, a rejoin or a new offset does not move the records, because the FFTs
and the estimator run on the symbol positions of the timer. Only a
realignment can shorten a slot, and even then the FFT receives whole symbols
at least 8,192 datapath cycles apart, so two records of one RB cannot come
within 6,144 solver cycles, far beyond P + 16.

Failover and rejoin
~~~~~~~~~~~~~~~~~~~

The slowest failover is a silent port 0. Counting from the last good frame,
the silence limit takes 750 µs and the active-port bit crosses in 0.1 µs.
The half band in progress on channel 0 then ends within 33.7 µs (two frame
times to make room and 10.9 µs of assembly), and the first half band on port
1 has left after 10.9 µs of assembly and 11.4 µs of wire time. The worst
total is 806.1 µs, 193.9 µs inside the 1 ms subframe. Link down and a missing
RXC are detected sooner.

The worst rejoin of a link side is 627 µs from the return of the clock, as
derived under Rejoin sequence.

Resources
~~~~~~~~~

EBR and multiplier counts follow from the structures above. LUT counts come
from the per-unit synthesis, and the requirements' estimates are their
budget.

.. list-table:: Resources per unit
   :header-rows: 1

   * - Unit
     - LUT budget
     - EBR planned (estimate)
     - Multipliers planned (estimate)
   * - 1 LVDS receiver, 2 sides
     - 1,400
     - 2 (4)
     - 0 (0)
   * - 2 Shift, CP removal, gain, 2 sides
     - 7,200
     - 8 (0)
     - 12 (24)
   * - 3 FFT, 2 instances
     - 11,000
     - 50 (64)
     - 32 (32)
   * - 4 Combiner, 2 instances
     - 2,000
     - 4 (4)
     - 8 (8)
   * - 5 Estimator
     - 4,500
     - 5 (12)
     - 24 (16)
   * - 6 Smoothing and solver
     - 7,000
     - 6 (6)
     - 12 (12)
   * - 7 Symbol buffer, equalizer
     - 2,500
     - 24 (24)
     - 8 (16)
   * - 8 Fronthaul, 2 ports
     - 5,600
     - 12 (12)
     - 0 (0)
   * - 9 Control
     - 3,500
     - 6 (6)
     - 0 (0)
   * - Variant A in all
     - 44,700 of 83,640
     - 117 of 208 (132)
     - 96 of 156 (108)
   * - B Second beam and reorder
     - not estimated
     - 24
     - 8
   * - Variant B in all
     - about 36,000
     - 106 of 208
     - 60 of 156

Unit 2 holds one full rotation table per side (2,048 × 36 bits, 4 EBR).
Folding it by quadrant would halve that, with n = 1 handled apart because
its real part is clipped.

Each FFT holds 21 EBR of delay lines (the 4,096-, 2,048-, 1,024-, 512-,
256- and 128-word lines of 38 and 40 bits) and 4 EBR of twiddles. Unit 5
needs 5 EBR for both banks of the DMRS references and 24 multipliers to
correlate, form the residual and sum the residual products of one port per
cycle, 8 over its estimate. Unit 6 holds the record FIFO, the covariance
state (five words per RB), the weights RAM (3 EBR) and the reciprocal table.
In variant B the beam 1 combiner takes 4 EBR for its map and weights, as
the shell combiner does, and the reorder buffer 20. Synthesized alone, unit
B takes 3,168 LUTs (LUT4 cells plus two per CCU2C and four per DPR16X4),
4,531 flip-flops, 24 EBR and 8 multipliers, and the whole image B takes
25,454 LUTs, 120 EBR and 60 multipliers. The table's totals are planned
figures. The synthesized FFTs take 60 EBR and the fronthaul 16, which adds
14 EBR to each image, and image B stays well under its LUT estimate.
