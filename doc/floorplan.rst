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
     - 70
   * - fft_l
     - ``u_fft_l.``
     - 11
     - 2
     - 29
     - 94
   * - frontend_r
     - ``u_frontend_r.``
     - 116
     - 2
     - 124
     - 70
   * - fft_r
     - ``u_fft_r.``
     - 97
     - 2
     - 115
     - 94
   * - combiner
     - ``u_combiner.``
     - 30
     - 2
     - 55
     - 24
   * - fronthaul
     - ``u_fronthaul_``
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
     - ``u_control.``
     - 45
     - 71
     - 96
     - 94

The variant rectangle spans the multiplier rows at y 34 and 58 and the EBR
rows at y 46 and 70 across the middle of the device. Each FFT takes a
full-height column beside it with all four EBR rows, and each front end the
outer strip of its side. The combiners and the fronthaul sit in the top band
next to the RGMII pins, and control and the timer in the bottom band.

The link receivers have no rectangle. Their logic follows their I/O cells at
the left and right pins, and rectangles for them that overlapped the
front-end strips stalled the placer's legaliser.

Only fabric cells (LUTs, flip-flops, distributed RAM, EBR and multipliers)
are constrained, because I/O logic and clock cells have fixed sites. The
pre-place script ``syn/floorplan.py`` applies the rectangles and stops the
run when a region has fewer sites of a kind than its cells need.

The rectangles are locked. ``syn/check_floorplan.py`` compares the script's
rectangles with the table above and fails on any difference, on rectangles
that overlap or leave the device, and on a cell prefix that names no
instance of the top level. You change the floorplan by changing both, and a
change moves the shell placement of both images, so both must be placed and
routed again.
