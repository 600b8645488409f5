==================================================
Partition: channel mouths, line buffer grid, tree
==================================================

Three faults of the routed partition (runs/clean-signoff.rst) come from
the floorplan and the tree: router violations and shorts at the channel
mouths of tile buffer 2 and codebook 0, a static drop of 1.09% at line
buffer 1 against the partition's share of 0.8%, and clock slew and port
skew over their limits. Each fix was judged at the stage it changes, and
all of them go into one rebuild from the floorplan.

1. Channel mouths
=================

In R3's global route (666 units of overflow), the mouths held most of it.
The congestion report put 101 units in the 10 um square at tile buffer
2's north-west corner (x 120 um, y 80 um) and 101 in the two squares at
codebook 0's south-west corner, mostly GCells of zero capacity over the
corners themselves and the rows just outside them:

.. code-block:: text

   Horizontal congestion  (120.8, 84.4)  capacity:0 usage:6 overflow:6
   Vertical congestion    (130.0, 126.5) capacity:0 usage:9 overflow:9
   Horizontal congestion  (120.3, 84.9)  capacity:19 usage:23 overflow:4

The detailed router's markers lay at the same corners (x 119 to 122 um,
y 85 to 91 um, and x 130 um, y 123 um), on ``ram_data`` and
``write_data`` nets turning out of the channel into the first rows.

Each channel mouth now keeps 2.7 um of rows free of cells, from the
channel's outer edge to 2.5 um past the macro's corner, at the tile
buffers (above) and at the north row (below). The tile ring's lifted
cells start 4 um above the ring, above those rows
(``flow/bfc_part/floorplan.tcl``, ``flow/bfc_part/legalize.tcl``).
Spreading the lifted cells over 24 rows instead of 12 was tried as well.

The table gives the global route after ten extra iterations, from
``make grt-part`` in a build of its own for each variant.

==============================  ========  ============  ===========  ============
Floorplan                       Overflow  Tile buffer   Codebook 0   Wire length
                                          2's mouth     's mouth     (um)
==============================  ========  ============  ===========  ============
R3 (committed)                  666       101           101          728,785
free mouth rows                 163       49            52           745,635
free mouth rows, 24-row lift    172       55            39           750,301
==============================  ========  ============  ===========  ============

The first variant is kept. Its placement passed
``make floorplan-check-part`` (14 of 14 items, utilization 52.1%). The
layout after the tree is ``runs/bfc_part_mouths.png``
(``scripts/layout_png.py``). The free rows show as a white strip over the
whole tile ring, because the lifted cells now start above them, and as
notches below the north row's channels.

2. Line buffer grid
===================

The drop map put the worst VDD node at line buffer 1's supply pins. The
regular M5 pairs stand 5.4 um apart, so an 8.36 um line buffer is crossed
by one pair, and each of its 18 M4 supply bars reaches the grid through
one V4 cut. The sign-off's current file shows up to 0.636 mA in those
cuts, which at 11.8 ohm a cut is 7.5 mV of the 7.65.

``flow/bfc_part/pdn.tcl`` now adds one pair over each line buffer, half a
pitch from the regular ones. It has the regular pairs' width and spacing,
runs the full height and is a pin on M5 like them, so the top's straps
join it the same way.

The drop was checked with the sign-off's own IR script on the floorplan's
grid, with the 19 macros' power from the sign-off's power run (5.5 mW for
a line buffer) and the cells left out:

=======================  ===========  =========
Grid                     Worst VDD    Drop
=======================  ===========  =========
committed                7.65 mV      1.09%
second pair              4.04 mV      0.58%
=======================  ===========  =========

The committed grid gives the same 7.65 mV as the full sign-off run, so the
cells add almost nothing at that node.

3. Tree
=======

The slew misses at the typical corner are the 27 flops of one leaf of
histogram 4's gated clock. Its SRAM clock pins (``wclk`` and ``rclk`` at
the top of the macro's west edge) joined that leaf 49.7 um away, and the
leaf's wire up the channel slowed the flops' edges to 83.4 ps. In R3, 24
of the 33 SRAM clock pins joined leaves more than 30 um away.

The port skew miss is ``in_beat_q``. Its leaves hang from
``clkbuf_4_0__f_clk_regs``, which legalization had left at
(17.2, 102.3) um, 79 um from the centre of its 13 leaves at the west
edge (y 3 to 39 um), so they were clocked 51 to 57 ps after the port
registers' mean.

After the flow's own steps, ``flow/bfc_part/clock.tcl`` now

- moves each tree buffer with more than two loads whose load centre is
  over 30 um away to that centre (15 buffers),
- gives each SRAM whose clock pins are over 30 um from their leaf a
  BUFx4f of its own at the mouth of its channel (11 buffers), and
- legalizes and repairs again (81 more hold buffers, setup met).

Buffering the long tree nets again (``repair_clock_nets -max_wire_length
60``) was tried on top and gave nothing, so it was left out. The table
compares the tree on one placement (the kept floorplan), with placement
parasitics at the typical corner:

===========================  ==================  ==========  ===================
Tree                         ``in_beat_q`` after  Worst       Clock pins over
                             the mean (ps)        slew (ps)   60 ps
===========================  ==================  ==========  ===================
committed                    50.4                94.1        17
buffers moved, SRAM buffers  19.7                72.0        14
and ``repair_clock_nets``    22.5                71.7        13
===========================  ==================  ==========  ===================

The mean here is over every clock pin, not only the port registers as in
the sign-off's check. Placement parasitics do not show the SRAM branch,
whose long wire appears only after routing.

4. Rebuild
==========

The three changes were built together from the floorplan (``make
grt-part`` in the kept floorplan's build, then ``make route-part
NUM_CORES=4``). The detailed router's passes, against R3's with 8 threads:

=====  ==========  ==========
Pass   R3          Rebuild
=====  ==========  ==========
0      36,330      34,053
1      9,243       7,673
2      8,428       7,197
=====  ==========  ==========

With 4 threads the first three passes took 27, 32 and 25 min. The route
had not ended when this record was written, so the ECO stage, the finish
stage and ``signoff run`` (routing, drc, lvs, ir, clocks, slack,
electrical) were not run on it, and the mouths' markers, the drop with
the cells' power, and the routed slew and port skew are still open.
