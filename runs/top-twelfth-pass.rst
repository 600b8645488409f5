================================================
Top: twelfth to fourteenth passes, pins, outline
================================================

The eleventh pass (runs/top-ninth-pass.rst) ended global routing with
7,252 units of overflow, 3,687 of them in the west column beside the
south-west partition, mostly on vertical edges. The top's ``in_data``
pins lay in bit order from the edge's south end, with the handshake and
marks between the halves. Slice 0 (bits 0 to 95), which feeds
``u_part0`` in the north-west, therefore entered beside the south-west
partition, and slice 2, which feeds ``u_part2``, entered beside the
north-west one. The ingress's registers sit beside the pins, so each
slice climbed or fell the whole column to reach its partition, and the
two crossed in the 12.6 um column.

1. Change
=========

Each slice now enters beside the partition pins that it feeds
(``flow/bfc_top/pins.tcl``). Slices 0 and 1 are interleaved bit by bit
over the span of the north-west partition's ``in_data`` pins, and slices
2 and 3 over the south-west partition's span in the flipped order, since
that partition stands in FS. The handshake and marks lie in the 12 um
below the north partitions, beside the horizontal channel that holds the
ingress's control. The partitions' corners, which the pin placement
needs before the floorplan places them, are computed once in
``flow/bfc_top/rows.tcl`` and used by both scripts. Pin positions were
listed on the floorplan's database in a scratch session and matched the
partitions' pins.

2. Result
=========

The pass ran ``make grt-top TOP_DEPS=none PART_VIEWS=cts`` (four
threads) on the views of a partition variant's clock-tree stage (E in
runs/part-north-row.rst, outline 241.488 x 162.000 um, port registers
clocked at 391.7 ps at SS). Placement found no setup violations. Global
route after ten extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1410444        560190           39.72%             5 /  0 / 558
   M3             1804494        625279           34.65%             1 /  2 / 60
   M4             1373618        515558           37.53%             3 /  0 / 453
   M5             1357999        346557           25.52%             0 /  2 / 54
   M6             1899435        629616           33.15%             3 /  0 / 1017
   M7             2819021        181326            6.43%             0 /  1 / 28
   Total         10665011       2858526           26.80%            12 /  5 / 2170

The west column holds 11 units (40 um squares at x 0 to 80 um). What is
left lies at the east column, on the egress's nets: 685 units beside the
output stages (x 520 to 560 um, y 200 to 280 um), 544 at the column's
south corner (x 480 to 520 um, y 0 to 40 um) and 168 at the vertical
channel (x 240 um, y 120 um).

============================  ==============  ==============
Figure                        Eleventh pass   Twelfth pass
============================  ==============  ==============
global-route overflow         7,252           2,170
west column                   3,687           11
setup placed                  +15.9 ps        no violations
============================  ==============  ==============

3. Clock tree
=============

The tree stage's own repair met setup (+0.3 ps after its setup pass) and
then found 10,171 endpoints with hold violations, the worst -435.3 ps at
``u_pass_west`` (scan enable) and -273.2 ps at its data gate. Hold repair
stopped at -93.6 ps (``u_egress`` output stage 0's write data) with 40
hold buffers and RSZ-0064. The trunk report gives the cause:

.. code-block:: text

   Trunk: top flops 960.0 ps (median of 4086), partition pins 330.3 ps, insertion 391.7 ps, difference -238.0 ps
   Trunk: 8 delay buffers, top flops 960.0 ps, partition pins 481.4 ps, difference -86.9 ps

The top's own flops are clocked 960 ps after the clock port at SS (the
tree stage added 382 clock-gate copies of at most 40 sinks), so paths
from the input ports and from flops on shallower branches miss hold by
up to that delay less their own.
The clock arrival of the top's flops, by unit, on the tree stage's
database with placement parasitics at SS (a script in a scratch session):

==============  ======  ========  ========  ========
Unit            Flops   Minimum   Median    Maximum
==============  ======  ========  ========  ========
u_ingress       2,416   1,117.8   1,167.9   1,235.7
u_egress        8,117   1,029.1   1,125.9   1,297.5
u_huff          3,555   1,043.6   1,220.9   1,324.6
u_merge         1,760   1,054.5   1,104.6   1,324.2
u_outlier       420     1,062.9   1,154.1   1,338.6
u_pass_west     513     602.7     737.2     784.8
u_pass_east     513     598.2     713.7     751.1
==============  ======  ========  ========  ========

The clock path of a median flop of the egress passes 16 delay buffers
(``delaybuf_*``, about 23 ps each, 10 of them in a row behind the root
buffer), which the tree builder inserted to balance its gated subtrees
against each other:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 161 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 181

and two wires of 132 and 172 ps behind single 24x buffers (the root's
first branch and a leaf buffer). So the tree is about 370 ps deeper than
its wiring needs, and its spread of about 300 ps between units remains.
The tree stage was run again on the twelfth pass's placement in a build
of its own with ``-delay_buffer_derate 0`` added to the tree builder's
options; the builder inserted the same 161 delay buffers, so that option
does not govern this balancing, and the run was stopped after the tree.
The tree's structure is the next fix (section 4 of the closure work),
ahead of any hold buffer: a trunk that reaches the columns' leaves with
matched wire, and no latency balancing by delay buffers. Detailed routing
was not started.

The pin order is kept.

4. Thirteenth pass, outline at 50%
==================================

The thirteenth pass takes the pin order onto the outline that the rule
gives from the partition at 50% (599.616 x 374.760 um,
``flow/bfc_top/config.mk``), on the views of the committed partition's
clock-tree stage (V3 in runs/part-north-row.rst, port registers clocked
at 495.0 ps at SS), with ``make grt-top TOP_DEPS=none PART_VIEWS=cts``
on four threads. The band below the south partitions is 5.4 um, the
floorplan's minimum, and the bump array gives the same feed points as
before (``make bumps``'s script on the new floorplan left
``signoff/bfc_top.bumps.toml`` unchanged). ``make floorplan-check-top``
passes its 14 items on the placement, at 54.0% of the top's own area
(11,554 um2 of cells, 282 of taps, 7,412 of macros over 35,663 um2).
Placement repair ended at +37.9 ps.

The trunk now matches the partitions to the top's flops:

.. code-block:: text

   Trunk: top flops 895.4 ps (median of 4086), partition pins 336.9 ps, insertion 495.0 ps, difference -63.6 ps
   Trunk: 3 delay buffers, top flops 895.4 ps, partition pins 399.8 ps, difference -0.6 ps

After the tree, setup repair ended at -17.2 ps (2 endpoints, a gate
copy's enable in the egress), and hold repair found 9,365 endpoints and
stopped at -73.8 ps (TNS -838.8 ps) with RSZ-0064. The tree builder
inserted 132 delay buffers on clk, against 161 in the twelfth pass.

Global route after ten extra iterations:

.. code-block:: text

   M2             1409556        530788           37.66%             3 /  0 / 211
   M4             1375028        496677           36.12%             3 /  0 / 279
   M6             1953916        672009           34.39%             3 /  0 / 1606
   Total         10839913       2834899           26.15%             9 /  8 / 2135

The squares beside the output stages are clear. 923 units lie at the
east column's south corner (x 480 to 520 um, y 0 to 40 um), on the
register port's nets (``reg_wdata``, ``reg_addr``) and the egress's
status words (``tiles_emitted``, ``tile_scale``), and the rest is spread
over the partitions on M6 (x 240 to 480 um) in units of 10 to 80 per
40 um square.

==========================  =============  ===============
Figure                      Twelfth pass   Thirteenth pass
==========================  =============  ===============
outline (um)                587.4 x 367.2  599.6 x 374.8
global-route overflow       2,170          2,135
east column's south corner  544            923
beside the output stages    685            8
setup after the tree        +0.3 ps        -17.2 ps
hold after the tree         -93.6 ps       -73.8 ps
hold TNS after the tree     -32,790.8 ps   -838.8 ps
==========================  =============  ===============

Detailed routing was not started: the south corner and the tree come
first.

5. Fourteenth pass, glue fence (reverted)
=========================================

The fourteenth pass added two floorplan changes to the thirteenth: the
partitions step back onto place_macro's 0.048 um grid until each channel
is 12 um at most (11.958 and 11.976 um, where the snap had made them
12.006 and 12.024 um), and the 2,025 cells that synthesis names at the
top level joined the east column's fence, since 270 of them had stood
in the band below ``u_part3``. The south corner cleared (at most 14
units a 40 um square at y 0 to 40 um), but placement repair ended at
-168.7 ps on ``u_pass_west.out_valid`` and global routing at 6,148
units, 4,680 of them beside the output stages (x 520 to 560 um, y 200 to
280 um) on the egress's nets:

.. code-block:: text

   M2             1407496        543330           38.60%             7 /  0 / 2316
   M4             1376005        513739           37.34%             6 /  0 / 1852
   M6             1953872        679915           34.80%             5 /  0 / 1716
   Total         10838647       2914740           26.89%            21 /  9 / 6148

The fence also took the few top-level cells of the west column's paths
(10 of them lay west of x 300 um in the thirteenth pass) into the east
column, which fits the placed miss at the first pass-through stage; the
overflow beside the output stages was not traced further. The glue fence
is reverted; a fence of only the glue that joins the east
units is left for the next pass. The channel step-back stays, since the
specification allows at most 12 um.

