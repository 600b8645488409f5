===========================================
Top: clock trunk and taps of the core clock
===========================================

The thirteenth pass (runs/top-twelfth-pass.rst) clocked the top's flops
at 800 to 944 ps at SS, and the tree builder reported 153 delay buffers
of its latency balance. A trace of the clock path to a builder gate copy
on that pass's tree, with placement parasitics, shows where the time
went:

.. code-block:: text

   u_huff.u_gate.u_icg_split11      ICGx1    (573.5,  38.1) arr 1078.6 slew   61.7
   clkbuf_leaf_62_clk               BUFx24   (544.4,  41.9) arr  946.1 slew 1002.1
   wire22383                        BUFx24   (410.3, 175.5) arr  566.9 slew  225.2
   clkbuf_3_0_1_clk                 BUFx24   (261.0, 175.5) arr  457.7 slew   34.1
   clkbuf_3_0_0_clk                 BUFx24   (215.1, 175.5) arr  414.0 slew   35.7
   clkbuf_2_0_0_clk                 BUFx24   (171.9, 175.5) arr  376.0 slew   15.0
   clkbuf_1_0_2_clk                 BUFx24   (161.1, 175.5) arr  340.7 slew   36.3
   clkbuf_1_0_1_clk                 BUFx24   (207.0, 175.5) arr  296.1 slew   36.4
   clkbuf_1_0_0_clk                 BUFx24   (252.9, 175.5) arr  250.5 slew   39.4
   clkbuf_0_clk                     BUFx24   (288.0, 175.5) arr  168.6 slew  384.4
   bfc_clk_regs_root_buf            BUFx12f  (311.3,   1.6) arr   11.5 slew   29.2

The builder put the 500 gate copies on one macro tree across the die.
Its root stood in the horizontal channel, 175 um from the port's buffer
(157 ps, 384 ps of slew), its branches ran west and back east, and one
leaf hung on 267 um of unbuffered wire (379 ps, 1 ns of slew). The
nested gates of the builder (``u_count``, ``u_tree``, ``u_depth`` behind
``u_huff.u_gate``) were the latest sinks at 1,306 ps, and the latency
balance then delayed every other branch towards them with chains of up
to 15 delay buffers.

1. Probes
=========

Each probe ran the clock-tree stage on a placed database with the
pre-tree hook unchanged and stopped before timing repair, reporting the
clock arrival at every register's clock pin (SS, placement parasitics).
V0 to V3 ran on the thirteenth pass's placement, V4 and V5 on the
fifteenth pass's (below).

====  =====================================================  ==========================  ==============
Run   Tree                                                   Top flops (ps, p10 / med /   Delay buffers
                                                             p90 / max)
====  =====================================================  ==========================  ==============
V0    as the thirteenth pass                                 843 / 893 / 923 / 944       139
V1    V0 with buffers every 60 um and the port's loads on    973 / 1,017 / 1,048 / 1,139  144
      a buffered path
V2    V1 with -balance_levels                                as V1                        as V1
V3    own trunk and column taps, tree builder below the      600 / 675 / 711 / 842        12
      taps only, no balance
V4    V3 without a buffer at each junction, nested gates on  792 / 826 / 860 / 874        624
      copies of their own, balance to the 97th percentile
      (chased its own target)
V5    V4 balanced to the partitions' port registers          822 / 832 / 839 / 859        639
====  =====================================================  ==========================  ==============

``-distance_between_buffers 60`` made every branch slower, and
``-balance_levels`` changed nothing. In V3 the own structure put every
gate copy of a column within 80 ps of each other (ICGs at 520 to 606 ps)
but left the registers behind the nested gates 110 to 130 ps after the
rest. V4's first balance used a quantile of the arrivals as its target,
which moved with each round, and delayed everything by another 30 ps.

V5 balances to the arrival that the partitions dictate: their clock pins
are reached at 351.5 ps and the partition's port registers are clocked
490.1 ps after that (slow view of the partition's clock-tree stage), so
the top's registers are filled to 841.6 ps. The log of V5:

.. code-block:: text

   Trunk: partition pins 351.5 ps, insertion 490.1 ps, target 841.6 ps
   Trunk: balance round 1, 16342 registers from 506.8 to 780.3 ps (median 637.5), target 841.6 ps, 343 delay buffers
   Trunk: balance round 2, 16342 registers from 762.8 to 829.8 ps (median 794.4), target 841.6 ps, 296 delay buffers
   Trunk: 0 delay buffers, top flops 832.1 ps (median of 4085), partition pins 351.5 ps, insertion 490.1 ps, difference 9.5 ps

Most of the top's insertion delay is therefore set by the partition's own
tree (490 ps at SS), not by the top. What the own structure gains is the
spread: 17 ps from the 10th to the 90th percentile against 80 ps, and no
leaf on long wire. Clock pins over 60 ps of slew at SS stayed at 32, all
on ``u_outlier``'s registers and ``u_fab_reset``, as in V0.

2. The structure
================

``flow/bfc_top/trunk.tcl`` builds, before the tree, a trunk of BUFx12f
buffers at most 80 um apart from the ``clk`` port along the band under
the south partitions and up the vertical channel to the channels'
crossing. There it splits into the partitions' H (as before) and one
branch along the horizontal channel to each column, where a binary tree
of legs, equal at each level, reaches eight taps at the middles of equal
spans of the column's height. Each register and gate copy joins its
column's nearest tap; a tap that no sink joins is removed. The tree
builder runs with ``-clk_nets`` on the taps, the gates' outputs,
``fab_clk`` and ``reg_clk``, so it neither buffers the trunk again nor
balances across the die. After the tree, delay buffers are inserted from
the top down, as many at each net as fit before its latest register
reaches the target, in two rounds (steps of 22 and 18 ps, so that they
never overshoot). A gate copy that drives both registers and nested gates
gets a second copy for the nested gates (10 copies), so that the balance
can delay its registers alone. A gate whose registers would still come
more than 10 ps after the target may take its clock from a net higher up
(none did in V5).

3. fab_clk
==========

The same structure along the two pass-through strips (V6, V7: eight taps
a strip, balanced to the 98th percentile of its registers) stopped in the
repair after the tree:

.. code-block:: text

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Error: cts.tcl, 90 ORD-2018

The cause was not found. ``fab_clk`` stays on the tree builder's own tree
(registers at 534 to 625 ps in V5, against a port skew limit of 50 ps
about the mean); this is an open item.

4. Fifteenth pass
=================

The fifteenth pass ran ``make grt-top TOP_DEPS=none PART_VIEWS=cts``
(four threads) on commit 7acd8c3, with views written from the committed
partition's clock-tree stage (port registers at 490.1 ps at SS). Its
floorplan also fences the 652 top-level cells whose every net stays
within the east units into the east column (``flow/bfc_top/floorplan.tcl``),
in place of the fourteenth pass's fence of every top-level cell.

Placement repair ended at +12.4 ps. The tree step reproduced V5's
figures (target 841.6 ps, 639 balance buffers, 9.5 ps left between the
partitions and the top's median). Repair after the tree found 57 setup
and 3,939 hold endpoints (hold -463.7 ps, TNS -171,447.7 ps, on the
first pass-through stage's scan enables), and ended at -25.0 ps setup
on one gate enable (``u_egress/g_out_entry[0].u_gate.u_icg/ENA``) and
+15.0 ps hold with 1,280 hold buffers, in 185 s (the thirteenth pass's
repair took 911 s and ended at -17.2 ps and -73.8 ps). Global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1407524        507419           36.05%             1 /  0 / 59
   M3             1806894        601885           33.31%             0 /  1 / 2
   M4             1376005        477249           34.68%             1 /  0 / 77
   M5             1356267        326105           24.04%             0 /  2 / 7
   M6             1953872        646782           33.10%             3 /  0 / 1193
   M7             2938113        188391            6.41%             0 /  1 / 1
   Total         10838675       2747831           25.35%             5 /  4 / 1339

The east column's south corner is clear (no unit in 40 um squares at
x 480 to 520 um, y 0 to 40 um, where the thirteenth pass had 923).
What is left is horizontal, on M6 over the east partitions (x 240 to
520 um), most of it between y 120 and 200 um and at y 280 um. The nets
there run from the pass-through bus's repeaters in the vertical channel
(``channel_repeater*``, x 267 um) and from buffers beside them to the
second stage and to the egress's arrival registers in the east column,
about 270 um of M6 each. Over a partition M6 is the only horizontal
layer the top has, so these buses need their rows spread evenly over the
partitions' height; that is not yet done.

=======================  ===============  ===============
Figure                   Thirteenth pass  Fifteenth pass
=======================  ===============  ===============
top flops, p10 to p90    843 to 923 ps    822 to 839 ps
setup after the tree     -17.2 ps         -25.0 ps
hold after the tree      -73.8 ps         +15.0 ps
hold buffers             not recorded     1,280
global-route overflow    2,135            1,339
south corner overflow    923              0
=======================  ===============  ===============

Arrivals are the probe's, with placement parasitics; the setup and hold
figures are the flow's own after its repair. Neither pass was
detail-routed or extracted.

5. Sixteenth pass, east registers at their pins' height
=======================================================

The egress's 516 arrival registers, which take the chunk words of the
west partitions, had gathered at y 140 to 280 um (258 of them at y 140
to 180 um), while the partitions' pins and the pass-through bus are
spread evenly over the height (about 30 bits each 20 um). After global
placement, ``flow/bfc_top/repeaters.tcl`` now moves every east-column
register whose data comes from a west partition's pin, through the
buffers that placement put on the net, to that pin's height (416
registers). The pass ran from placement on the fifteenth pass's
floorplan (worktree of 26b5b25 with the change, four threads).

=======================  ===============  ===============
Figure                   Fifteenth pass   Sixteenth pass
=======================  ===============  ===============
placement repair         +12.4 ps         +10.8 ps
setup after the tree     -25.0 ps         +1.0 ps
hold after the tree      +15.0 ps         -11.4 ps (TNS -46.3 ps, an
                                          output stage's write data)
global-route overflow    1,339            1,259
M6                       1,193            1,053
=======================  ===============  ===============

The overflow left is still horizontal over the east partitions, now
spread from y 0 to 320 um rather than gathered at the registers. With
both west partitions' east buses and the pass-through bus crossing the
east partitions on M6, the demand there is the floorplan's, not the
placement's; moving part of it into the horizontal channel's M2 and M4
is not yet tried. The hold miss is at an SRAM input, left for the repair
after routing.

``runs/bfc_top_congestion.png`` (``scripts/congestion_png.py`` on the
sixteenth pass's congestion report) shows the overflow as short
horizontal runs over both east partitions and along the vertical
channel's east side, where the channel's repeaters hand the buses to M6.
