Hand-off
========

The uplink combiner ships as two bitstreams for the LFE5U-85F (grade 8,
CABGA381), one per variant, built from a single commit of this repository.
Both images have the same pinout, clock plan, shell, register map and
formats, so a board loads either one without any change. Variant A is the
interference-rejecting two-layer receiver, and variant B is the beam-port
image.

What ships
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
   * - Variant A flash file
     - ``build/flash/a/flash.bin``, the working and the golden image of the
       committed seed 1 run of variant A, placed on the locked shell by
       ``make release``, with the jump command (Flash layout)
   * - Variant B flash file
     - ``build/flash/b/flash.bin``, the same for variant B
   * - Bitstreams
     - ``image.bit`` (working) and ``golden.bit`` of each variant's seed 1
       run, which the flash files hold
   * - Specification
     - Behaviour of every unit, resets, derived sizes and margins
   * - Interface
     - Ports, register map, DU message and output frame formats, concurrent
       requests and domain resets
   * - Datapath arithmetic
     - Number formats and every arithmetic step of the bit-exact model
   * - Internal streams and the variant boundary
     - Link words, stream formats and the boundary between shell and variant
   * - Pin and bank plan, Clock and reset plan, Floorplan
     - The shell's pins, clocks, crossings, placement rectangles and the
       shell lock (``syn/lock/``)
   * - Interface timing
     - The timing budget of every external interface
   * - Design review
     - The review findings and the test or run that covers each
   * - This document
     - Build, bring-up, assumed figures and the known issues

Building the images
-------------------

Both bitstreams are built from a clean checkout of the release commit with
the tools named in the README. No bitstream, netlist or log is kept in the
repository, so the release record names the commit from which the shipped
files were built, and each bitstream carries that commit in its USERCODE
(Build identity). The make targets are these.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make test``
     - The CI set: pin, clock, flow and floorplan checks, lint, model tests,
       every unit testbench, the short top-level tests of both variants, the
       CI subset of planted faults, synthesis and packing of both images and
       the comparison of their shells
   * - ``make synth-a``, ``make synth-b``
     - Synthesis of one image into ``build/syn/a`` or ``build/syn/b``
   * - ``make pack-a``, ``make pack-b``
     - Synthesis and packing of one image, without placement
   * - ``make pnr-a``, ``make pnr-b``
     - Place and route of one image on seeds 1 to 4 side by side, each
       followed by ``ecppack`` and the routed crossing check, then the
       timing summary of the four seeds
   * - ``make flash``
     - The flash file of each variant from the bitstreams of its seed 1 run,
       each checked as it is read back
   * - ``make full``
     - ``make test``, both place and route runs, and every top-level case
   * - ``make release``
     - Every release result from a clean checkout, resumable stage by stage:
       both images, seeds 1 to 4 of each on the locked shell with the lock,
       crossing and timing checks, both flash files with their checks, the
       build word of every bitstream, CI's checks, every top-level case with
       line coverage, the netlist smoke tests and the four-state runs, with
       a summary in ``build/release/summary.md``

The working bitstream of seed ``n`` is written to
``build/syn/<variant>/seed<n>/image.bit`` and the golden bitstream to
``golden.bit`` beside it. Both come from the same routed configuration and
differ only in the build word (Build identity). Seed 1 is the committed
seed of both images, and seeds 2 to 4 give the three further results that a
release reports.
Every nextpnr run is single-threaded, and ``make full`` runs the eight runs
of both images at once, so it needs eight free cores. The release record
(``runs/release_1.2.md``, and ``runs/release_1.1.md`` and
``runs/release_1.0.md`` for the earlier releases) names the commit of the
shipped bitstreams, their USERCODE and SHA-256, the time of each stage and
every figure. Each seed is placed twice, first with the shell free inside
its rectangles to find the sites of the variant's block RAMs and
multipliers, then against the bound shell, so a seed takes six to nine
minutes longer than one placement (``runs/placement_flow.md``).

Flash layout
------------

The board's SPI flash holds two images of one variant. The working image
at address 0 is the one that a field swap or update rewrites. The golden
image is written at the factory and never in the field. Both are packed by
ecppack with ``--compress`` and with boot address 0, so the device loads the
working image at power-up and on every PROGRAMN pulse, also after a
fallback. Only when the working image fails its configuration check does
the device follow the jump command in the flash's last page to the golden
image.

.. list-table:: Flash layout
   :header-rows: 1

   * - Region
     - Address
     - Size (bytes)
     - Written
   * - Working image
     - 0x000000
     - 1,966,080
     - At the factory, and in the field by a swap or update
   * - Golden image
     - 0x1E0000
     - 2,227,968
     - At the factory only
   * - Jump command
     - 0x3FFF00
     - 256
     - At the factory only

The flash size and the addresses are assumed board figures (Assumed
figures), derived as follows from the compressed images of release 1.3,
which take 1,284,573 bytes (variant A) and 1,103,953 bytes (variant B).
Release 1.2's images, 1,280,986 and 1,100,154 bytes, give the same layout.

1. The working image gets 1.5 times the larger image for growth, which is
   1,926,860 bytes. The golden image starts at the first 64 kB sector
   boundary above that, 0x1E0000, so the working slot holds 1,966,080 bytes,
   1.53 times variant A.
2. The golden slot runs from 0x1E0000 to the last page and holds 2,227,968
   bytes, more than the working slot, so any working image can also serve
   as a golden image.
3. The two slots and the jump page need 3,932,416 bytes, which the
   smallest standard flash above it, 32 Mbit (4,194,304 bytes), holds. The
   jump command takes its last 256-byte page, at 0x3FFF00.

Note that the layout relies on compression. ecppack writes 1,927,725 bytes
uncompressed plus 2,318 bytes for each block RAM with initial content, so an
uncompressed image of variant A would take 2,231,383 bytes and fit neither
slot. ``syn/flash.py`` refuses an image larger than its slot.

The jump command is written from the ECP5 jump command generator of the
TinyFPGA Bootloader project, whose description states that the command
syntax of the vendor's technical note (TN1216) does not work and that the
syntax was corrected from a dual-boot file generated by the vendor tool. It
therefore uses the opcode 0x7E of that file, not the 0xFE of the technical
note. It is an assumed figure that neither the vendor's guide nor a board
has confirmed.

.. list-table:: Jump command
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0 to 17
     - 0xFF
   * - 18, 19
     - Preamble 0xBD 0xB3
   * - 20 to 23
     - 0xFF
   * - 24 to 27
     - Opcode 0x7E and three bytes 0x00
   * - 28
     - SPI read opcode 0x03
   * - 29 to 31
     - Golden image address, most significant byte first (0x1E 0x00 0x00)
   * - 32 to 49
     - 0xFF
   * - 50 to 255
     - 0xFF, the rest of the page

``make flash`` assembles ``build/flash/<variant>/flash.bin`` from the working
and golden bitstreams of the variant's seed 1 run, and the release run does
the same. Both then check the file by reading it back with
``python3 syn/flash.py check --variant a``, which takes the layout from the
table above. It fails unless the file is exactly the flash size, the golden
image sits on a 64 kB boundary, the last page holds the jump command to the
golden image's address, and each image decodes with ``ecpunpack`` (which
checks its CRC) with IDCODE 0x41113043, control register 0 at 0x40100000
(boot address enabled), no BOOTADDR word (boot address 0), and a build word
and USERCODE that match (Build identity). The golden image's BUILD must be
the working image's with the golden bit set. The flash check of CI runs the
same steps on a small image of its own (``tests/flash/run.py``) and is seen
to fail on a golden image off its boundary, a boot address other than 0, a
missing jump command and a skipped build word patch.

Field update
~~~~~~~~~~~~

A unit leaves the factory with the whole flash file of its variant written.
In the field you rewrite the working image only.

1. Erase the sectors from 0x000000 to 0x1DFFFF and write the new working
   image (``image.bit`` of the variant you want, or bytes 0x000000 to
   0x1DFFFF of its flash file) from address 0. Never write at 0x1E0000 or
   above.
2. Pulse PROGRAMN, or power the unit off and on.
3. Read ID and BUILD, and compare them with the release summary.

A site swapped to the other variant keeps its factory golden image, so a
unit shipped with variant A and swapped to B runs B from the working image
and A after a fallback. ID bits 7:0 (0x0A or 0x0B) tell you which variant
runs, and BUILD tells you the build and whether the golden image runs.

.. list-table::
   :header-rows: 1

   * - BUILD bit 0
     - BUILD bits 31:4
     - Meaning
   * - 0
     - The commit of the working image you wrote
     - The working image runs.
   * - 1
     - The commit of the factory's golden image
     - The working image failed its configuration check and the golden
       image runs. Write the working image again.

Configuration upsets
~~~~~~~~~~~~~~~~~~~~

Soft error detection is not built. The device's SED block compares each
check with an expected CRC that the bitstream must carry, and ecppack writes
none, so every check would report an error. An upset in the configuration
memory is therefore not detected until the next configuration.

Bring-up
--------

After configuration the datapath, both link domains and both rx domains
are held in reset, and so are the transceivers and PHYs through their reset
outputs, until you write the registers below in order. Addresses are those
of Interface (Registers), and ``x`` stands for L or R of a link, or 0 or 1
of a port. The top-level testbench reads ID, makes the writes of steps 2,
3 and 5 to 9 and checks the timer and the join of steps 9 and 10, against
simulated transceivers and PHYs. It runs no transceiver setup and no
FAILOVER_CTRL write and no join margin check, and the sequence has not
been run on a board. The PHY
setup of step 4 and SPI transactions of your own run only in mid-traffic, in
the top-level cases ``mdio_phy_setup`` and ``trx_spi_access``. The PHY models
there hold the registers of PHY setup below, with the assumed vendor
registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Register writes and reads
     - Wait for
   * - 1
     - Release ``rst_n``. Read ID and VERSION, then RESET_STATUS.
     - ID bits 31:16 reading 0x554C. Control leaves reset only once the PLL
       on ``ref_clk`` has locked, and until then the FPGA does not drive IO.
       RESET_STATUS reads 0x367 with both PLLs locked.
   * - 2
     - For both ports write PORTx_MAC_HIGH, PORTx_MAC_LOW,
       PORTx_DU_MAC_HIGH, PORTx_DU_MAC_LOW and, unless 0x88B5 is used,
       PORTx_ETHERTYPE.
     -
   * - 3
     - Write 0 to PORT0_PHY and PORT1_PHY, which releases both PHYs and both
       rx domains.
     - The PHY's own time from reset to MDIO access (PHY data sheet).
   * - 4
     - Set up each PHY over MDIO, as described below.
     - MDIO_STATUS busy reading 0 after each transaction.
   * - 5
     - Write PATH_GAIN[0] to PATH_GAIN[7], SMOOTHING (variant A) and CP_MODE.
     -
   * - 6
     - For both links write LINK_x_TRAIN_ON and LINK_x_TRAIN_OFF, and
       LINK_x_SPI_CONFIG if the transceiver needs another length or SCLK.
       Leave LINK_x_OFFSET at 64 unless the two transceivers mark different
       samples.
     -
   * - 7
     - Write 0 to LINK_L_TRX and LINK_R_TRX, then configure each transceiver
       with your own SPI transactions (LINK_x_SPI_DATA, then 1 to
       LINK_x_SPI_CTRL).
     - LINK_x_SPI_CTRL reading 0 after each transaction, or IRQ_STATUS bit
       11 or 12.
   * - 8
     - Write TIMER_LOAD with the frame and slot of the slot that starts at
       the next ``slot_sync`` edge, at least 1 µs away from an edge, and
       read it back.
     -
   * - 9
     - Write 0 to SOFT_RESET.
     - TIMER_STATUS bit 31 (running) or IRQ_STATUS bit 15. The timer starts
       at the first ``slot_sync`` edge after the datapath leaves reset.
   * - 10
     - Read LINK_L_STATUS and LINK_R_STATUS.
     - State 4 (joined) on both sides, with lanes 0xFF and frame_lane 1. A
       side joins at the first or second slot marker after its clock
       returns.
   * - 11
     - Check the join margin of both sides. No register shows a side's FIFO
       fill, so write LINK_L_OFFSET and LINK_R_OFFSET 2 below the values of
       step 6, write 0x3 and then 0 to SOFT_RESET, and read LINK_L_STATUS
       and LINK_R_STATUS 1 ms later. Repeat with both offsets 2 above those
       values. Then write the values of step 6 back and reset both links
       once more in the same way.
     - State 4 on both sides in both trials and after the last reset. A
       side that does not join in the lower trial is too close to the lower
       limit of the join margin (Specification, Link FIFO and reader), so
       raise both offsets by one and check again. Lower them for a side that
       does not join in the upper trial.
   * - 12
     - Read PORT0_STATUS and PORT1_STATUS. In variant A read
       FAILOVER_STATUS, and if active reads 1, write 1 to FAILOVER_CTRL.
     - Both ports reading 0x1D (link, 1000 Mb/s, full duplex, RXC), and
       FAILOVER_STATUS reading active 0.
   * - 13
     - Write 0xFFFF to IRQ_STATUS, then set IRQ_ENABLE.
     -

The settings of step 5 and the training words of step 6 may be written in
any order before step 9. Control sends every setting again when the
datapath leaves reset, so nothing is lost by writing them early.

Each trial of step 11 counts a loss and a join of both sides in COUNTER[0]
to COUNTER[3], and while a side runs at another offset its samples are out
of step with the other side's, so run the check before the unit carries
traffic. A side that passes both trials keeps joining by itself after its
marker moves by one sample. When no offset passes on both sides, the marked
samples of the two transceivers arrive too far apart for one offset.

The DU must send its messages on both ports from step 9 on. The silence
count of variant A starts with the timer, so a port 0 that carries no good
frame for 750 µs after the timer starts is declared lost. Messages that
arrive before the timer runs are counted as early and do no harm.

PHY setup
~~~~~~~~~

Each PHY is set up with the IEEE 802.3 clause 22 writes below, in this
order, so that the link comes up with every setting in place. Registers 0, 4
and 9 are clause 22 registers, and the bits named are those that the standard
defines. RGMII-ID delays, fast link-down and in-band status have no standard
register. Registers 20 to 22 are therefore assumed figures of the PHY
(Assumed figures), and you must replace them with the registers and bits
that your PHY's data sheet gives for the same settings. Write each register
whole, as given.

.. list-table::
   :header-rows: 1

   * - Order
     - Register
     - Write
     - Reads back
     - Setting
   * - 1
     - 20, vendor (assumed)
     - 0x0003
     - 0x0003
     - RGMII-ID: bit 0 adds the delay to TXC as the PHY receives it, bit 1
       adds it to RXC. The FPGA sends TXC edge aligned and takes RXC
       centred (Clock and reset plan, RGMII clocks).
   * - 2
     - 21, vendor (assumed)
     - 0x0001
     - 0x0001
     - Fast link-down (bit 0). A PHY that reports link down late trips no
       failover condition in time (Design review, row 3).
   * - 3
     - 22, vendor (assumed)
     - 0x0001
     - 0x0001
     - In-band status on RXD between frames (bit 0). Control takes link,
       speed and duplex from it, and variant A fails over on its link down.
   * - 4
     - 4, autonegotiation advertisement
     - 0x0001
     - 0x0001
     - Selector 00001 (IEEE 802.3) in bits 4:0, with no 10 or 100 Mb/s
       ability (bits 8:5) and no pause (bits 11:10)
   * - 5
     - 9, 1000BASE-T control
     - 0x0200
     - 0x0200
     - 1000BASE-T full duplex (bit 9) as the only ability, half duplex
       (bit 8) off. The MACs run at 1000 Mb/s full duplex only (Interface,
       RGMII).
   * - 6
     - 0, control
     - 0x1340
     - 0x1140
     - Autonegotiation enabled (bit 12) and restarted (bit 9, which clears
       itself), full duplex (bit 8), 1000 Mb/s (bit 6 set, bit 13 clear)

Each transaction is a write of MDIO_CMD with the read bit, the PHY address,
the register address and, for a write, the data. A transaction takes 64 MDC
cycles (33.3 µs). Poll MDIO_STATUS until busy reads 0, or wait for
IRQ_STATUS bit 13, and take read data from MDIO_STATUS bits 15:0. A write of
MDIO_CMD while busy reads 1 is ignored. The two PHYs share MDC and MDIO, so
they must have different PHY addresses.

Note that resetting a PHY, powering it down or restarting its negotiation
after step 12 makes it report link down, which in variant A moves the output
to port 1 until you write FAILOVER_CTRL again.

Transceiver setup
~~~~~~~~~~~~~~~~~

Your transceiver setup must make each transceiver forward its 245.76 MHz
clock, start its slot markers from ``slot_sync``, and send the training
pattern of Internal streams and the variant boundary (Link words) when it
receives LINK_x_TRAIN_ON. After step 9 each side runs its own sequence
through states 1 to 4 of Interface (Link states), sending LINK_x_TRAIN_ON
and LINK_x_TRAIN_OFF itself, and you write nothing more. A side that stays
in state 3 with marker_late set receives its marked sample too late for its
read time, or so early that the FIFO overflowed before it, and you move its
LINK_x_OFFSET until it joins and passes step 11.

The board's time base may step ``slot_sync`` by any amount and at any phase
to the reference. The timer moves its slots to the sample grid cycle nearest
the new edge, and a transceiver that steps its markers with the board keeps
its side joined as long as the marked sample still meets the read time
(Specification, Radio timer).

Selecting extended CP
~~~~~~~~~~~~~~~~~~~~~

Write 1 to CP_MODE to run extended CP, either in step 5 of the bring-up or
later in mid-traffic, and 0 to return to normal CP. The mode changes at the
first slot start at least 2 µs after the write (Interface, Cyclic prefix
mode), so write it during the slot before the change, at least 2 µs ahead
of its end. Tell the DU the first slot of the new mode. In a six-symbol slot the DU sends the usual slot message with the
DMRS references of symbol 2, and it receives five data symbols per slot in
variant A and six symbols in variant B, each frame with bit 2 of header
byte 0 set.

Path power and overload alarms
------------------------------

The front ends measure every path's received power and overload (Interface,
Path power and overload), so the site controller can raise the usual branch
alarms without the DU. Take a snapshot at a fixed interval of at most 149 s,
for example every 60 s, and compare each PATH_POWER[g] in dBFS,
10·log10(PATH_POWER[g] / 2\ :sup:`31`), with the mean of the other paths.
A path well below the others points to a failed LNA or
feeder, and a PATH_OVERLOAD[g] count above zero to a blocker or to a path
gain ahead of the FPGA that is too high. A side whose METER_SYMBOLS_x reads 0
was lost for the whole interval, and its readings are those of the last
symbol that it measured. The thresholds and the alarm levels are the site
controller's own. After you change the hardware of a path, write METER_CTRL
with clear 1 so that the filters start again from the next measured symbol.

Telling the images apart
------------------------

The host reads ID and VERSION. ID bits 7:0 read 0x0A in variant A and 0x0B
in variant B, and bits 31:16 read 0x554C in both. VERSION reads 0x00000104
in both images, which is version 1.4 (major 1 in bits 15:8, minor 4 in bits
7:0) of the register map and formats. Release 1.5 keeps that map and those
formats, so its images read 0x00000104 too and BUILD tells them from
release 1.4 images. Release 1.3 images read 0x00000103 and
have no power meter registers (0x280 to 0x2DC read 0). Release 1.2 images
read 0x00000102 and have no BUILD register. Release 1.1 images read 0x00000101 and
have no LINK_x_EYE registers and no COUNTER[29] and COUNTER[30]. Release 1.0
images read 0x00000100 and are qualified in normal CP only. The DU can also tell the variant from bit 3
of byte 0 of every output frame header, which is 1 in variant B.

Build identity
~~~~~~~~~~~~~~

Every bitstream carries a build word, which the board controller reads as
BUILD (0x00C) and which the device's 32-bit USERCODE repeats. The flow
writes it after routing into a block RAM of control, whose other 511 words
are a fixed pseudo-random fill, so the working and the golden image of a
run have the same netlist and placement and differ only in this word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 31:4
     - The first 7 hex digits of the commit hash, or 0xFFFFFFF for a
       checkout with uncommitted changes
   * - 3:1
     - 0
   * - 0
     - 1 in the golden image, 0 in the working image

Commit ``dc25aad2…`` therefore gives 0xDC25AAD0 in the working image and
0xDC25AAD1 in the golden image. RTL simulation and a bitstream that was
never patched read 0x00000000. Release 1.2 and earlier images have no BUILD
register, and their USERCODE holds the first 8 hex digits of the commit
(0xDC25AAD2 for release 1.2).

``syn/image.py`` writes the word with ``ecpbram`` into a copy of the routed
configuration for each image and packs it with ``ecppack --usercode``.
Because ecpbram exits with success and changes nothing when it does not
find the fill, the flow then decodes each bitstream with ``ecpunpack``,
finds exactly one block RAM that holds the fill and fails unless its word 3
and the USERCODE are the expected build word. A block RAM word of the
configuration is four 9-bit values, lowest bits first, and the ROM word
sits in its low 32 bits.

The board reads the USERCODE over JTAG with the device's USERCODE
instruction, which shifts out the 32-bit value of the loaded configuration.
Two open sources give that instruction as 0xC0 in an 8-bit instruction
register:

- OpenOCD's Lattice driver reads the ECP5 USERCODE with instruction 0xC0
  (OpenOCD source documentation, lattice_cmd.h File Reference).
- The CircuitPython ECP5 JTAG programmer of the esp32ecp5 project shifts the
  one-byte instruction 0xC0 to read USERCODE in its routine that ends SRAM
  programming, and 0xE0 to read IDCODE (esp32ecp5, circuitpython/ecp5.py).

Neither is the JTAG instruction table of the ECP5 and ECP5-5G sysCONFIG
Usage Guide, which was not among the documents at hand, and no board has
run either. Treat 0xC0 and the 8-bit instruction register as assumed
figures and confirm them before you write a board test that reads the
USERCODE. BUILD over QSPI needs neither.

The release summary (``build/release/summary.md``) lists every bitstream of
every seed, working and golden, with its BUILD, USERCODE, full commit and
SHA-256, and both flash files with their layout, sizes and SHA-256. The
release run reads the build word back from each of them and from both
images in each flash file, and fails if one is missing or does not match
the commit that built it. You can check a file against the summary with
``sha256sum`` and a loaded device against it with a BUILD read.

Board qualification
-------------------

RGMII receive margin
~~~~~~~~~~~~~~~~~~~~

The receive timing of the RGMII ports has no margin figure from the tools
(Interface timing, and the README's known issues), so every board design is
qualified by a receive run on both ports at the lowest and at the highest
temperature of its rated range, with the board at a steady temperature.

1. Load either image and make steps 1 to 4 of Bring-up, so that both PHYs
   and both rx domains are released and the PHYs are set up. Leave the
   datapath bit of SOFT_RESET set, as it is after a board reset. The radio
   timer then stays stopped, so variant A's silence count does not run, and
   the datapath and transmit ports stay idle.
2. Connect a frame generator to each port as its link partner at 1000 Mb/s
   full duplex.
3. Read COUNTER[12] to COUNTER[15] (FCS errors and wrong EtherType of ports
   0 and 1).
4. On both ports at once, send 247,000,000 frames of 1,518 bytes with a
   pseudo-random payload, back to back at line rate, with an EtherType other
   than PORTx_ETHERTYPE (0x88B6, for example). Each good frame is then
   counted as a wrong EtherType, after the FCS check, and the datapath takes
   none of them.
5. Read the four counters again and take the differences.

A port passes at one temperature when its FCS error count rose by 0 and its
wrong EtherType count rose by exactly 247,000,000, so that no frame was
corrupted and none was lost without a count. The board passes when both
ports pass at both temperatures.

The frame count is the qualification's own figure. It shows a bit error
rate below 10\ :sup:`-12` with 95 % confidence, which needs
−ln(0.05)/10\ :sup:`-12` = 3.0·10\ :sup:`12` bits without an error. A
1,518-byte frame puts 12,144 bits under the FCS, so 2.47·10\ :sup:`8`
frames are needed. With the preamble and the inter-frame gap a frame takes
12.3 µs at line rate, so each run takes about 51 minutes. The counters do
not wrap in a run.

Note that the run leaves both transmit ports idle, so it does not include
the switching noise of the transmit pins in banks 0 and 1.

LVDS eye margin
~~~~~~~~~~~~~~~

A lane's eye is measured only when its side trains, and the frame lane is
the only lane checked during traffic (Interface, Link health). Every board
design is therefore qualified by training each side at the lowest and at
the highest temperature of its rated range and reading the eyes of all nine
lanes of both sides. Make steps 1 to 10 of Bring-up with either image, so
that both sides are joined and the transceivers send traffic, then do the
following at each temperature with the board at a steady temperature:

1. Retrain side L. Write 0x1 to SOFT_RESET (link_l set, every other bit
   clear) and then 0, and wait until LINK_L_STATUS reads state 4 (joined).
   The side rejoins within 1 ms.
2. Read LINK_L_EYE[0] to LINK_L_EYE[8]. Each must read valid 1.
3. Retrain side R the same way with 0x2 and then 0, wait for state 4 in
   LINK_R_STATUS, and read LINK_R_EYE[0] to LINK_R_EYE[8].
4. Read COUNTER[29] and COUNTER[30], let traffic run for 10 minutes, and
   read them again.

Retraining matters because a side that has stayed joined since it was
trained at another temperature still reports the eye of that training, and
a narrow data lane would then pass. A lane passes at one temperature when
its run (bits 23:16) is at least 40 taps, the figure derived in
Specification (Eye margin for qualification). Both counters must rise by 0
over the 10 minutes. The board passes when every lane of both sides passes
at both temperatures and neither counter rose.

The 10 minutes carry 1.8·10\ :sup:`10` frame-lane samples per side, which
shows a frame-lane word error rate below 1.7·10\ :sup:`-10` with 95 %
confidence. A count above 0 points to the frame lane itself, and any lane
whose run is close to 40 taps deserves the same suspicion on the data
lanes, which no counter watches. Note the taps of each lane at both ends as
well. A tap that moves by more than the 12 taps of the assumed drift between
the two temperatures shows that the assumed figure does not hold for the
board.

Golden image fallback
~~~~~~~~~~~~~~~~~~~~~

These steps qualify the flash layout, the boot address and the jump
command on a board. None of them has been run. Write the whole flash file
of one variant first, as the factory does, and note the working BUILD and
the golden BUILD that the release summary gives for it.

1. Power the unit up and read BUILD. It must read the working BUILD, with
   bit 0 clear.
2. Pulse PROGRAMN and read BUILD again. It must read the working BUILD
   again. A golden BUILD here means that the working image was packed with
   a boot address that points to the golden image.
3. Start to rewrite the working image as in Field update, and cut the
   write short after the first sectors are erased and before the image is
   complete, for example by removing power.
4. Power the unit up and read BUILD and ID. BUILD must read the golden
   BUILD, with bit 0 set, and ID bits 7:0 the golden image's variant. A
   working BUILD here means that the write was not cut short in time, so
   repeat step 3. A unit that does not configure at all did not follow the
   jump command.
5. Write the working image again in full, pulse PROGRAMN and read BUILD.
   It must read the working BUILD.

The board passes when every read gives the value stated. Step 4 also
confirms the jump command's format, which is an assumed figure.

Assumed figures
---------------

The design depends on the figures below, which come from the board, the
transceivers, the PHYs and the DU and have not been measured on hardware.
Each must be confirmed for the board before it is qualified.

.. list-table::
   :header-rows: 1

   * - Source
     - Figure
     - What depends on it
     - Stated in
   * - Transceiver, board
     - Every data lane arrives within 4 bit times (8.1 ns) of the frame lane
       at the balls.
     - Lane deskew and word alignment
     - Interface, Transceiver links
   * - Transceiver
     - Slot markers start from ``slot_sync``, keep their sample grid while
       the edges stay within 16 ns (2 datapath cycles) of it, and follow a
       larger step to the sample nearest the new edge.
     - Join at the slot marker with LINK_x_OFFSET 64, alignment of the two
       sides, and both sides staying joined across a realignment
     - Interface, Transceiver links; Specification, Radio timer
   * - Transceiver, board
     - The forwarded clock is locked in frequency to the 30.72 MHz reference
       and its phase wanders by less than one word (8.1 ns).
     - Loss condition 5 of the link monitor, which would otherwise drop a
       healthy side
     - Specification, Link monitor
   * - Transceiver, board
     - The sampling point of every lane moves against the lane's eye by at
       most 300 ps (12 DELAYF taps) over the temperature range.
     - The 40-tap run that the LVDS eye margin qualification demands of every
       lane
     - Specification, Eye margin for qualification
   * - Transceiver
     - The training word arrives within 10 µs of LINK_x_TRAIN_ON, and data
       within 17.5 µs of LINK_x_TRAIN_OFF.
     - Rejoin within 627 µs, at the first or second slot marker
     - Specification, Rejoin sequence
   * - Transceiver, board
     - MISO clock-to-output plus the board's round trip stays below 49.6 ns
       at the reset divider (Interface, Transceiver SPI and MDIO).
     - Transceiver SPI reads
     - Interface, Transceiver SPI and MDIO
   * - Board
     - 15 ns of pad and board delay on the QSPI IO lines.
     - QSPI output valid within 80 ns of a falling SCK edge
     - Interface, Board controller
   * - Board
     - ``slot_sync`` rises at the start of every slot and stays high for at
       least 50 ns.
     - TIMER_LOAD stepping and the radio timer's alignment
     - Interface, Slot sync and board reset
   * - Board
     - Pull-downs on ``trx_l_rst_n``, ``trx_r_rst_n``, ``phy0_rst_n`` and
       ``phy1_rst_n``, and a pull-up on ``irq_n``.
     - Transceivers and PHYs held in reset before configuration, and the
       open-drain interrupt
     - Interface, Slot sync and board reset; Interface, Board controller
   * - PHY
     - RGMII-ID delays in both directions, fast link-down and in-band status,
       set in vendor registers 20 (bits 1:0), 21 (bit 0) and 22 (bit 0),
       which read 0x0000 after reset and keep their value across a restart
       of autonegotiation (PHY setup).
     - RGMII timing with the clock centred at the FPGA pins, and a failover
       within one subframe
     - Interface, RGMII; Clock and reset plan, RGMII clocks; Specification,
       Failover
   * - Board
     - A 32 Mbit SPI flash with 64 kB erase sectors and 256-byte pages,
       read with opcode 0x03, from which the device configures itself
     - The flash layout: golden image at 0x1E0000 and jump command at
       0x3FFF00
     - Hand-off, Flash layout
   * - Device
     - The jump command in the flash's last page, with opcode 0x7E, makes
       the device load the golden image when the working image fails its
       configuration check (TinyFPGA Bootloader, ECP5 jump command
       generator, not the vendor's guide).
     - Fallback to the golden image after a cut-short write
     - Hand-off, Flash layout
   * - Device
     - The USERCODE instruction is 0xC0 in an 8-bit instruction register
       (OpenOCD and the esp32ecp5 programmer, not the vendor's guide).
     - A board test that reads the USERCODE over JTAG
     - Hand-off, Build identity
   * - DU
     - The message for slot s completes within the first 200 µs of slot
       s − 1.
     - Longest legal silence of 700 µs against the 750 µs silence limit, and
       the worst failover time
     - Specification, Failover
   * - DU
     - Every message is sent on both ports.
     - Failover in variant A, and slots of variant B staying allocated when
       one port's link is down
     - Interface, DU message format; Interface, Failover

Known issues
------------

The open items of this release, each with its reason, are kept in one list
under Known issues in the README. Read it before you qualify a board,
because it names the targets that are not yet met and the checks that have
not been run.
