====================================
Top: placement step and clock trunk
====================================

The third pass of the top (commit dc9f963, partition views written one
corner a session from the partition's clock-tree database of the same
session, ``PART_VIEWS=cts``) changed global placement and the core
clock's tree. It was run to global routing.

Global placement
================

In the first run of this pass the stock global placement diverged and
went back to an earlier snapshot:

.. code-block:: text

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.134322, HPWL increase: 35.4115%.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  347 overflow: 0.188 HPWL: 940935900
   Legalize: 19925 cells moved out of keep-out areas, 0 left to the legalizer

The snapshot left 19,925 cells over the partitions, which the project's
legalization hook moved to the partitions' edges, and the stock
legalizer was still working on them after 55 minutes, when the run was
stopped. Four probes of global placement alone, on the same
``3_2_place_iop.odb`` (3 threads each), showed the cause:

==============================================  ==============================  ======================
Arguments besides density 0.6                   End                             Cells over macros
==============================================  ==============================  ======================
routability only                                not ended after 2,000 iter.     stopped
timing only                                     stopped during repair           stopped
stock (timing, routability), revert disabled    diverged again (HPWL +61%)      stopped
stock, step coefficient at most 1.02            overflow 0.0999 at iter. 1,750  196
==============================================  ==============================  ======================

``MAX_PLACE_STEP_COEF = 1.02`` is now set for the top
(``flow/bfc_top/config.mk``). In the flow's own run the placement
converged, 4,032 cells were moved off keep-outs before legalization, and
the stock legalizer's reach failed once, on cells of the west column,
before the wide reach legalized them. Placed timing is worse than the
second pass's -57.7 ps (``scripts/report_timing.tcl`` on ``3_place.odb``
with the views above):

.. code-block:: text

   worst slack max -169.55
   tns max -106491.93
   slack  -169.5 ps  levels  13  out_ready -> u_egress/tiles_emitted[*]$_SDFFE_PN0P_
   slack  -162.2 ps  levels  17  u_huff.u_depth/scan_data[*]$_DFFE_PP_ -> u_huff.u_depth/boundary_offset[*][*]$_SDFFCE_PN0P_
   slack  -156.3 ps  levels  22  u_egress/emit_partition[*]$_SDFFE_PN0P_ -> u_egress/data_left[*]$_SDFFE_PN0P_

and the top's own utilization is 57.7% (``make floorplan-check-top``,
cells 11,964 um2, taps 277, macros 7,412 over 34,065 um2), over the
check's window of 51 to 57%. Which of the placement and the views
accounts for the loss was not separated.

Clock trunk
===========

The four partitions' clock pins now leave the net before the tree and get
a trunk of their own after it (``flow/bfc_top/trunk.tcl``): from the clock
port along the band under the south partitions, up the vertical channel
and along the horizontal one to a branch point midway between the two pin
pairs, then two equal branches to a buffer between each pair, one
BUFx12f at most every 80 um. The side that arrives first is then delayed
at its root. The trunk's own report in the tree step:

.. code-block:: text

   Trunk: port (305.1, 0.1), channel x 269.4, channel y 175.0, branch x 172.8, pairs at x 46.1 and 299.6
   Trunk: partition clock tree 345.7 to 519.1 ps in the slow view
   Trunk: top flops 870.7 ps (median of 3655), partition pins 336.6 ps, insertion 432.4 ps, difference -101.8 ps
   Trunk: 5 delay buffers, top flops 870.7 ps, partition pins 432.9 ps, difference -5.4 ps

The partitions' registers (pin at 433 ps plus the view's mean insertion of
432 ps) and the top's registers (median 871 ps) now see the same mean
arrival at the slow corner with placement parasitics, through 5 delay
buffers. In the second pass the pins were reached at 523 to 564 ps on a
macro tree with the clock gates, and the register tree was delayed about
590 ps by 441 delay buffers (runs/top-clock-gates.rst).

The views of the routed partition (R2 of runs/part-routed.rst, written
one corner a session from ``6_final.odb`` with extracted parasitics) give
a much shorter tree, 176.6 to 270.5 ps in the slow view against 345.7 to
519.1 ps in the clock-tree views used here, so the balance above is
about 200 ps off for the final partition. The next pass of the top reads
the final views.

The tree builder still puts the top's 497 clock gates on a macro tree of
their own and delays the register tree to them, so the top's flops sit at
871 ps. Setup after the tree (slow corner, placement parasitics, probe on
``4_cts.odb``) is still dominated by gate enables:

.. code-block:: text

   clone_1_u_ingress/g_entry_gate[0].u_gate.u_icg_split14/ENA  789.68 1842.03 -1052.35 (VIOLATED)
   u_egress/g_queue[0].g_slot[3].u_gate.u_icg_split3/ENA       935.71 1716.40  -780.68 (VIOLATED)

Hold repair after the tree inserted 9,849 buffers (12,379 in the second
pass) and ended at -277.8 ps on ``u_huff.u_queue_store``, starting from
-401.0 ps at an output stage. The probe's worst hold path shows why:

.. code-block:: text

   484.18 ^ clkbuf_leaf_51_clk/Y             launch side, gated branch
   535.32 ^ u_egress/enc_queue[1202]$_DFF_P_/CLK
   627.20 ^ clkbuf_leaf_24_clk_regs/Y        capture side
   853.22 ^ u_egress/g_stage[0].u_stage/u_macro/clk
   -149.79   slack (VIOLATED)                 fast corner, after repair

Both output stages were joined to ``clknet_leaf_24_clk_regs``, and the
wire from that leaf to the SRAM's clock pin takes 226 ps at the fast
corner: the leaf choice (arrival error plus 1 ps a micron) underrates a
long clock wire, whose delay grows with the square of its length, and
the gated branches that launch the write data arrive about 90 ps before
the ungated leaf. The next change is a clock buffer of its own beside each
SRAM clock pin, fed from a leaf near it, and the gate enables need their
logic shortened or registered next to the gates (an RTL change).

Global routing
==============

The flow's global route (ten extra iterations, 4 threads, 38 minutes) ended far from routable, though lower than in the second pass
(550,580 units):

.. code-block:: text

   M2             1352315        569920           42.14%            12 /  2 / 49497
   M4             1309382        547002           41.78%            10 /  1 / 45040
   M6             2282938       1193522           52.28%            10 /  1 / 223753
   Total         11742844       4352556           37.07%            39 / 26 / 363988

Of the first 20,000 entries of the congestion report (51,312 units),
most lie at x 350 to 550 um and y 100 to 250 um, around the horizontal
channel between the two east partitions, where only M6 and M7 cross the
partitions. A count on ``4_cts.odb`` found 15,446 of the top's 87,740
standard cells inside the horizontal channel (y 169 to 181 um), which the
global placer fills as the nearest rows to the partitions' pins, 89 of
them hold buffers. Their nets then cross the partitions on M6 and M7.
The picture of the tree's database (``runs/bfc_top_cts.png``, drawn by
``scripts/layout_png.py``) shows both channels filled with the top's
cells. The partition's remedy, channels blocked for cells
(runs/part-channel-blockages.rst), was tried once as soft blockages over
both channels, so that the trunk and repair buffers could still be
legalized there. Global placement then failed:

.. code-block:: text

   1710 |   1.0745 |  2.831414e+07 |   -3.61% |  6.46e-01 |  (u_pass_east)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The top's own cells no longer fit the columns and the band at the
placement density of 0.6 with the channels taken away, so the next
attempt needs either room in the columns (the outline rule's 54% leaves
the columns 20.8 and 66.0 um wide) or blockages over part of each
channel only. That change is not committed. Detailed routing of this
pass was not started.
