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
