=======================================
Top: seventh pass, floorplan and grid
=======================================

The sixth pass (runs/top-sixth-pass.rst) ended global routing with 16,982
units of overflow and sign-off read 12.2% of static drop, clock slew of
866 ps at the input slots and partitions clocked 103 to 121 ps after the
top's flops. Each was traced to its cause on the sixth pass's databases
before this pass was started. The pass runs on the RTL of 5703a48, whose
only changes since the sixth pass keep register copies apart for the
``rtl`` check (runs/top-rtl-check.rst) and add a comment to the register
port.

1. Congestion in the horizontal channel
=======================================

Overflow by 25 um bin showed 83% of it in the horizontal channel's east
half and over the partitions beside it (x 400 to 525 um, y 150 to 200 um),
and 2,290 units in the band under the south-east partition at the register
port's pins. The nets in the first area were the ingress's own:

.. code-block:: text

   net prefix in x 400-525, y 150-200   overflow entries
   u_ingress                            31,994
   netN (buffers)                       20,355
   u_outlier                             1,133
   u_egress                                987

The west column was 9.0 um wide, a tenth of the columns. The ingress's
placed cells lay 193 um2 in it, 445 um2 in the channel's west half, 430 um2
in its east half (tile records, credits, admission) and 75 um2 in the
vertical channel. Its slot registers followed their loads along the
channel, and the tree then clocked a slot gate's copy whose 12 flops lay
240 um apart (x 215 to 456 um), the 866 ps of clock slew and the 266.5 ps
of port skew at ``g_slot_gate[1].data[306]``.

Fix: the west column takes 15% of the columns (13.5 um) and the ingress is
fenced into it beside the first pass-through stage
(``flow/bfc_top/floorplan.tcl``). The register port's pins move from
0.80 to 0.97 of the width, under the south-east partition, to 0.89 to 0.99,
under the east column (``flow/bfc_top/pins.tcl``).

2. Static drop
==============

Sign-off's drop map put the worst node of each partition at 80 to 85 mV,
the SRAMs at 42 to 69 mV and the top's own cells at 27 to 72 mV. The four
partitions draw 162 mW each, 647 of the block's 747 mW, through their M5
pins. Sign-off's own IR script was run again on the sixth pass's final
database with ideal sources on every strap of one layer, to find where the
drop arises:

=====================  =========  =========
Ideal sources on       Worst      Average
=====================  =========  =========
bumps (sign-off)       85.2 mV    31.8 mV
every M9 strap         52.0 mV     7.0 mV
every M8 strap         50.3 mV     5.9 mV
every M7 strap         37.4 mV     2.4 mV
=====================  =========  =========

So about a third of the drop lay in the M8 and M9 mesh (1.6 um straps
every 25 um, one strap under each bump's pad), and the rest below M7, at the
partitions' pins and the SRAMs, which the core's M5 straps reached with one
or two straps a macro. No connection was missing: every partition's 44
VDD straps met 15 M6 straps (675 via5 each).

Grids were then tried on the sixth pass's placement (``pdngen -ripup`` on
3_place.odb, then sign-off's script with nine feed points on every M9 strap
under each bump's pad):

=====================================================  =========  ==========  =========
Grid                                                   Partition  SRAM worst  Average
=====================================================  =========  ==========  =========
sixth pass's                                           84.8 mV    69.4 mV     28.6 mV
M8 and M9 2 um every 6 um                              45.7 mV    43.9 mV     5.2 mV
and M7 every 12.5 um                                   35.9 mV    30.5 mV     4.3 mV
and the SRAMs' own M5 straps                           35.9 mV    19.8 mV     4.2 mV
and M6 every 5.4 um                                    26.7 mV    14.0 mV     4.0 mV
M7 every 6.25 um instead                               23.3 mV     9.9 mV     3.6 mV
and the partitions' own M6 straps every 2.7 um         15.6 mV    10.9 mV     3.5 mV
and M7 every 4 um                                      14.0 mV     9.4 mV     3.2 mV
with the core's M6 back at 10.8 um (chosen)            14.0 mV    12.5 mV     3.4 mV
=====================================================  =========  ==========  =========

The chosen grid reads 2.01% against the top's 2.2% on that placement. M6
stays at 10.8 um in the channels, where it carries the buses, and M6 and M7
are joined with the closing notes' cut pitch of 0.34 by 0.08 um, which
should remove the 44 V6 spacing markers. ``scripts/bump_sources.tcl`` now
puts nine feed points on every strap of the bump's net under its pad.

3. Partitions clocked late
==========================

Flat timing of the sixth pass (slow, extracted) put the top's registers
next to each partition at 894 to 911 ps and the partition's port registers
at 1,009 to 1,017 ps. The trunk had balanced the partitions against an
insertion delay of 223.5 ps, the middle of the slow view's clock-tree-path
arcs (176.6 to 270.5 ps). The partition's own database, timed from
sign-off's SPEF, clocks its 497 port registers at 373.5 ps. Timed in one
session straight after ``extract_parasitics``, the same database gives
222 ps; written to SPEF and read back, 373.5 ps, as sign-off reads it. So
every view of the partition was timed on parasitics that the timer had not
read in full, 150 ps short in the clock and likewise in its arcs.

Fix: ``scripts/write_abstract.tcl`` writes the extraction to SPEF and reads
it back before it writes the views, and writes the mean clock arrival at
the partition's port registers beside them (373.5 ps slow, 304.5 typical,
265.5 fast). The trunk (``flow/bfc_top/trunk.tcl``) is balanced to that
figure.

4. Clock tree
=============

The first tree of this pass (the committed tree stage of the sixth pass,
on the new floorplan) clocked the top's flops at 996 ps (median, placement
parasitics), and its hold repair met 8,025 endpoints missing by up to
478 ps. The tree builder puts the 500 clock-gate copies on a macro tree of
their own, and its log showed how it grouped them:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 500 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                    with maximum cluster diameter of 483.0 um.

Copies from across the die shared a buffer, and the register tree was
delayed to match. The run was stopped in its hold repair, and
``flow/bfc_top/clock.tcl`` now gives the builder
``-macro_clustering_size 8 -macro_clustering_max_diameter 40``, the span of
one copy's 40 sinks. The table compares the tree stages, timed by
``scripts/report_timing.tcl`` at SS with placement parasitics.

=====================================  ==============  ==============  ==============
Figure                                 Sixth pass      Seventh, first  Seventh
=====================================  ==============  ==============  ==============
Top flops, median clock arrival        821.6 ps        995.8 ps        877.6 ps
Setup WNS after the stage's repair     -180.6 ps       -182.4 ps (1)   -134.9 ps
Hold endpoints before hold repair      (not kept)      8,025           6,423
Hold WNS after the stage               -28.0 ps        stopped         +38.6 ps
Trunk delay buffers                    15              15              8
=====================================  ==============  ==============  ==============

(1) The stage's own repair table; the first tree was stopped before it
wrote its database.

The worst setup paths left lie inside the egress (``enc_queue`` to
``low_select``, 13 levels, and ``data_block``), in the east column.

5. Global route
================

Global routing of the seventh pass ended with 12,707 units of overflow,
against 16,982 in the sixth pass:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1404312        582286           41.46%             9 /  0 / 1523
   M3             1798909        703364           39.10%             0 /  6 / 705
   M4             1367348        549538           40.19%             7 /  1 / 3004
   M5             1355329        413854           30.54%             1 /  6 / 849
   M6             1899165        655652           34.52%             6 /  1 / 6140
   M7             2819021        339848           12.06%             1 /  6 / 486
   Total         10644084       3244542           30.48%            24 / 20 / 12707

The denser grid takes 18% of M6's and 26% of M7's routing resources
(2,323,394 to 1,899,165 and 3,787,244 to 2,819,021). The horizontal channel
now holds 300 to 530 units a 25 um bin in its east half, where it held up
to 1,961. The map (runs/bfc_top_congestion.png, drawn by
``scripts/congestion_png.py`` from the stage's congestion report) shows the
rest at three places:

=====================================  ========  ====================================================
Place (25 um bins)                     Overflow  Nets
=====================================  ========  ====================================================
east column's west edge, y 150-200     2,467     buffers, the egress and the builder's broadcast,
                                                 ``hist_data`` and ``enc_data`` from the channel
between the store stacks, y 50-100     2,317     the builder's count logic at the key store's pins
band at the east column's corner       2,105     top-level gates, ``tiles_emitted``, ``reg_wdata``,
                                                 ``cb_data``
=====================================  ========  ====================================================

The egress's cells took 711 um2 of a 30 by 60 um box at the east column's
west edge (x 500 to 530 um, y 140 to 200 um), beside the partitions' east edge, where the buses from the channel and the east
partitions' pins arrive, and the outer store stack's pins faced a gap of
10 um. Detailed routing was not started, since the guide is a global route
without overflow and this one has 12,707 units.

6. Next pass
============

The eighth pass (floorplan stage of ``flow/bfc_top/floorplan.tcl`` at
the commit after this record's first) keeps the east units 6 um clear of
the partitions' east edge and puts 16 um between the store stacks. Its
results are in section 7.

7. Results
==========

================================  ==============  ==============  ==============
Figure                            Sixth pass      Seventh pass    Eighth pass
================================  ==============  ==============  ==============
Placed setup WNS (SS)             -1.0 ps         -12.1 ps        to come
Placed hold WNS (SS)              +8.0 ps         +3.3 ps         to come
Setup WNS after the tree          -180.6 ps       -134.9 ps       to come
Hold WNS after the tree (SS)      -28.0 ps        +38.6 ps        to come
Global route overflow             16,982          12,707          to come
Grid drop, sixth placement        85.2 mV         14.0 mV (1)     -
================================  ==============  ==============  ==============

(1) Sign-off's IR script on the sixth pass's placement with this pass's
grid (section 2). Sign-off's own IR check needs a routed database and was
not run on this pass.

Not run: detailed routing, extraction, sign-off, flat timing and the
clock-arrival script on this pass. The clock arrival across the levels is
therefore not yet measured with the corrected insertion delay.
