Floorplan
=========

Both images are placed with one set of rectangles. Each shell unit has its
own rectangle, and the variant rectangle takes variant A or variant B, so a
change of variant moves no shell cell out of its region. The rectangles are
given in device tiles of the LFE5U-85F, with x from 0 to 125 and y from 0 to
94. The device has multiplier rows at y 10, 34 and 58 and EBR rows at y 22,
46, 70 and 82.

.. list-table:: Rectangles
   :header-rows: 1

   * - Region
     - Cells
     - x0
     - y0
     - x1
     - y1
   * - variant
     - ``u_variant.``
     - 30
     - 25
     - 96
     - 70
   * - frontend_l
     - ``u_frontend_l.``
     - 2
     - 2
     - 10
     - 50
   * - link_l
     - ``u_link.side[0].``
     - 2
     - 51
     - 10
     - 94
   * - fft_l
     - ``u_fft_l.``
     - 11
     - 2
     - 29
     - 94
   * - frontend_r
     - ``u_frontend_r.``
     - 115
     - 2
     - 124
     - 58
   * - link_r
     - ``u_link.side[1].``
     - 115
     - 59
     - 124
     - 94
   * - fft_r
     - ``u_fft_r.``
     - 97
     - 2
     - 114
     - 94
   * - combiner
     - ``u_combiner.``
     - 30
     - 2
     - 55
     - 24
   * - fronthaul
     - ``u_fronthaul_0.``, ``u_fronthaul_1.``, ``u_port_select.``
     - 56
     - 2
     - 96
     - 24
   * - timer
     - ``u_timer.``
     - 30
     - 71
     - 44
     - 94
   * - control
     - ``u_control.``, ``u_clock_reset.``
     - 45
     - 71
     - 96
     - 94

The variant rectangle spans the multiplier rows at y 34 and 58 and the EBR
rows at y 46 and 70 across the middle of the device. Each FFT takes a
full-height column beside it with all four EBR rows. The front ends take the
outer strips from the top edge down to the multiplier rows they need, and
each link receiver takes the rest of its strip, next to its pins. The
combiners and the fronthaul sit in the top band next to the RGMII pins, and
control and the timer in the bottom band. The fronthaul rectangle also holds
the output channels with the failover switch (``u_port_select``). Control's
rectangle also holds the clock and reset unit (``u_clock_reset``), whose
PLLs and clock buffers have fixed sites. Its reset synchronizers drive the
domain resets on fabric routing to every corner, so they sit at the bottom
centre. A trial run with them in the top band routed the datapath reset to
the left link receiver in 6.41 ns, where the earlier routed results, which
left them near the bottom centre, took at most 4.72 ns to any corner.

The right FFT column runs to x 114, because the FFT needs 30 EBR and the
columns from x 97 to 111 hold only 28. Its front end therefore starts at
x 115, where it finds multipliers at x 115, 118 and 119 in all three
multiplier rows. The link receivers' pins lie at y 47 to 86 on the left and
y 20 to 44 on the right, so the right receiver sits up to 39 tiles below its
highest lane. Its lanes are captured in the I/O cells at the pins and cross
to the fabric on the link clock, at 122.88 MHz.

The rectangles of the front ends and of control keep at least 15 % of the
sites of every kind free, for the extended cyclic prefix change.

Only fabric cells (LUTs, flip-flops, distributed RAM, EBR and multipliers)
are constrained, because I/O logic and clock cells have fixed sites. The
pre-place script ``syn/floorplan.py`` applies the rectangles and stops the
run when a fabric cell belongs to no region, when a region has fewer sites
of a kind than its cells need, or when a front end or control fills more
than 85 % of the sites of a kind.

The rectangles are locked. ``syn/check_floorplan.py`` compares the script's
rectangles with the table above and fails on any difference, on rectangles
that overlap or leave the device, and on a cell prefix that names no
instance of the top level. You change the floorplan by changing both, and a
change moves the shell placement of both images, so both must be placed and
routed again.

Shell placement lock
--------------------

Inside the rectangles, every shell cell is placed on the same site in both
images. The sites are kept in ``syn/lock/``, which is written once from a
chosen routed run and then read by every later build of either variant.

.. list-table:: Lock files
   :header-rows: 1

   * - File
     - Contents
   * - ``UNIT.sites``
     - One line per cell of the shell unit ``UNIT``, with its name and site
       (``u_timer.bank2_TRELLIS_FF_Q X41/Y73/SLICEB.FF0``)
   * - ``pins.sites``
     - The I/O buffers and I/O logic of every pin, the global buffers that
       nextpnr adds, and the tristate inverters of the bidirectional pins
   * - ``pins.io``
     - The I/O settings of every pin: the buffer's attributes (standard,
       ball, termination, slew rate, pull mode, open drain) and the
       parameters of its I/O logic (DDR and delay modes, delay value and the
       ports in use, which tell a DELAYF from a DELAYG)

A cell belongs to a unit by the instance prefixes of ``SHELL_INSTANCES`` in
``syn/units.py``. The names are those of the packed netlist, because
nextpnr's packer renames cells (a CCU2C becomes two ``TRELLIS_COMB`` cells,
``$CCU2_COMB0`` and ``$CCU2_COMB1``). The carry feed cells that the packer
adds are numbered across the whole image (``$nextpnr_CCU2C_1140``), so a
change in one unit would renumber them in every other. The lock therefore
names a feed cell after the carry cell it joins, with ``$feed_in`` or
``$feed_out`` in place of the carry cell's ``$CCU2_COMB`` suffix, and every
lock script resolves these names the same way. nextpnr's constant drivers
(``$PACKER_GND``, ``$PACKER_VCC``) serve both parts alike, so they are placed
with the variant and have no entry.

Writing the lock
~~~~~~~~~~~~~~~~

You write the lock from a routed run that both variants have closed on:

.. code-block:: sh

   python3 syn/lock_write.py build/syn/a/seed1

The script replaces every file in ``syn/lock/``, and each file's header names
the command and the run. It stops without writing when a cell of the image
lies in no shell unit and not in the variant, when a shell cell has no site,
or when a shell fabric cell lies inside the variant rectangle.

Placing from the lock
~~~~~~~~~~~~~~~~~~~~~

Once ``syn/lock/`` holds a lock, ``syn/image.py`` runs ``syn/lock_place.py``
twice, as a pre-place script after the floorplan and as a pre-route script.
Before placement it matches every shell cell with its entry and stops the
run on a shell cell without an entry, an entry that names no cell, a cell in
no unit, a site that does not exist or does not suit its cell, a site locked
twice, or a fixed-site cell (I/O cell, PLL, edge clock, global buffer) that
the packer or the constraints put elsewhere. It then binds the shell's block
RAMs and multipliers to their sites with locked strength, and the placer
places the rest of the image inside the rectangles. Before routing, the
script moves every other shell cell to its locked site with locked strength.
A variant cell that the placer left on a locked site, or in a tile that the
locked shell makes invalid, is moved to the nearest free valid site of its
rectangle. Every shell flip-flop then takes its site's data input, the
direct input where it shares a slice position with its driving LUT and the
routed input elsewhere, because the packer's choice between the two differs
between the images. The run stops if a moved cell belongs to a carry chain
or a distributed RAM, or if a slice that holds shell cells stays invalid.

The logic cells are moved after placement because nextpnr 0.11's placers do
not keep cells that are bound before placement once carry chains and
distributed RAMs are among them. The static placer leaves the flip-flops of
free carry chains unplaced and then stops on an assertion, the annealer's
chain legaliser moves bound chains, and the analytic placer stops with an
out-of-range error. The multipliers cannot be moved after placement,
because nextpnr shares out each DSP block's clock, enable and reset lines
among its multipliers when placement ends. Because the variant is placed
against the shell logic that the placer chose in the same run, a locked
image can lose some margin on the paths that cross the variant boundary.

When a change alters a shell unit, you release that unit, and only its cells
are placed again, inside its own rectangle:

.. code-block:: sh

   ULC_RELEASE=frontend,control python3 syn/image.py pnr --variant a

A released unit whose fabric cells have no rectangle stops the run. Once the
image closes, write the lock again from that run and place the other image
from it, so both images keep one shell placement.

Ground drivers
~~~~~~~~~~~~~~

nextpnr ties every constant input to one ground and one supply cell
(``$PACKER_GND``, ``$PACKER_VCC``). A multiplier's clock, enable, reset,
sign and source inputs take their constant by routing, so that one cell has
arcs to every DSP block of the die, and router1 spent the tails of several
earlier release runs on those ground arcs. By default (``ULC_GROUND=groups``),
``syn/ground.py`` gives each DSP block its own drivers in a copy of the
image netlist in the run folder: a LUT with INIT 0x0000 and, where an input
is tied high, one with INIT 0xFFFF (``$ULC_GND$X13_Y58``,
``$ULC_VCC$X13_Y58``). The group is the block because its two slices share
four clock, enable and reset lines, and once placement ends nextpnr puts
every constant net of a block's multipliers on those lines. A multiplier
whose block is not known before placement is grouped by its instance
instead, and its drivers are kept in the instance's rectangle. These are the
multipliers of a released unit and, in the first placement, those of the
variant. The second placement groups the variant's multipliers by the
blocks that the first gave them. Before placement, ``syn/lock_place.py``
binds both drivers of a block on the nearest slice of the block's
rectangles that holds no lock site. The drivers have no lock entry. Both
lock checks fail on a driver that is not a constant LUT or serves another
group or another kind of input, and on a multiplier input left on
nextpnr's constant nets. The routed check also fails on a driver outside
its multipliers' rectangles or on a lock site. ``tests/ground/run.py``
plants these faults and expects each to fail.

.. list-table:: Environment variables
   :header-rows: 1

   * - Variable
     - Effect
   * - ``ULC_LOCK``
     - Lock folder to use instead of ``syn/lock``
   * - ``ULC_RELEASE``
     - Comma-separated shell units whose cells are placed again
   * - ``ULC_GROUND``
     - ``groups``, the default, gives each DSP block its own ground and
       supply drivers. ``off`` leaves every constant to nextpnr's two
       drivers.
   * - ``ULC_LOCK_STRAYS=free``
     - Places cells that lie in no unit freely, and has the lock check
       report them without failing. It is meant for trial locks taken before
       every cell belongs to a unit, and CI never sets it.

Checks
~~~~~~

``syn/check_lock.py`` compares an image with the lock in two modes.

.. list-table:: Lock checks
   :header-rows: 1

   * - Mode
     - Run by
     - Fails on
   * - ``packed``
     - ``syn/image.py pack`` and ``make shell-check`` on both images, in CI
     - A shell cell without an entry, an entry that names no cell, a cell in
       no unit, a site locked twice, a site that does not exist or does not
       suit its cell, flip-flops of one slice with different clock, set/reset
       or enable, a carry link that does not run to the next carry site, a
       distributed RAM out of its slice layout, a fixed-site cell off its
       locked site, any changed I/O setting, and a faulty ground driver
   * - ``routed``
     - ``syn/image.py pnr`` after the crossing check, and ``make lock-check``
       on both images seed by seed
     - A moved, missing, extra or unlocked shell cell, a changed I/O setting,
       a difference between the two images' shells when ``--other`` is
       given, a shell fabric cell inside the variant rectangle, a variant
       cell outside it, and a faulty or misplaced ground driver

The rectangle rule covers fabric cells only. I/O cells, I/O logic, PLLs,
edge clocks and global buffers have fixed sites and are exempt. The routed
mode also prints each region's fill of LUT, flip-flop, distributed RAM, EBR
and multiplier sites for every image it reads. Without a lock, ``make
shell-check`` fails, while ``syn/image.py`` places the shell freely and says
so.

``syn/check_lock_names.py`` shows that the names the lock uses survive a new
synthesis. It copies the checkout twice, changes one constant of one unit in
the second copy (by default a timing step of the timer), packs variant A from
an empty unit cache three times and compares the names of every shell unit.
It fails when an unchanged unit gains or loses a name.
