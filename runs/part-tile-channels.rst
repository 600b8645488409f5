=====================================
Partition: tile ring channels
=====================================

The partition was rebuilt from the RTL of 7d19594, in which each outlier
record travels with its tile in the last 32 bits of the tile buffers'
words. With the committed flow (runs/part-mouths-grid-tree.rst), which
had left 163 units of overflow on the earlier RTL, global routing now
ended with 31,399 units:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              779027        325198           41.74%            10 /  1 / 17873
   M3              984115        530840           53.94%             1 / 11 / 1299
   M4              756183        268594           35.52%             7 /  1 / 11962
   M5              708091        163742           23.12%             1 /  6 / 265
   Total          3227416       1288374           39.92%            19 / 19 / 31399

The placed cell area had grown by 2% only (9,514 to 9,726 um2). The
overflow lay in vertical stripes over the tile buffers, 9,517 horizontal
units between x 120 and 140 um alone, on edges of capacity 0:

.. code-block:: text

   Horizontal capacity:0 usage:2 overflow:2 (128.25, 29.07)
     net:u_tile_buffer/ram_data\[354\] net:u_tile_buffer/ram_data\[98\]

So the router took the ring's read and write bits straight across the
macros because the channels beside them were full. Every tile buffer has
its pins on its west edge and one channel of 12.5 um west of it. On the
earlier RTL each buffer had 202 connected pins and 32 tied ones; with the
records in the words it has 266 connected pins and none tied.

The channels were widened to 16 um (``flow/bfc_part/floorplan.tcl``),
28% more tracks for 32% more wires. The ring ends at 204.8 um instead of
187.3 um, inside the strip east of the ring that is blocked already, so
the rows that the cells can use stay the same.

A second variant reordered the ring. Each read bit is built by synthesis
as a first gate (AO222) that takes tile buffers 0, 1 and 4 and a last gate
(AO221) that takes buffers 2 and 3 and drives the encoder's and the record
reader's registers. In name order buffer 4 stood at the east end, so a
bit's wires crossed the ring's middle several times. The variant placed
the first gate's buffers west and the last gate's east (order 0, 1, 4, 2,
3).

Each variant was built to global route in the build folder (``make
grt-part``):

=============================  ========  ============  ============
Floorplan                      Overflow  Wire length   M3 usage
=============================  ========  ============  ============
earlier RTL, 12.5 um channels  163       745,635 um    45.4%
12.5 um channels               31,399    920,342 um    53.9%
16 um channels                 24,794    928,551 um    54.5%
16 um, ring reordered          24,422    985,382 um    57.3%
=============================  ========  ============  ============

The reorder lengthened the wires and was dropped; the 16 um channels are
kept. Neither variant removes the cause. Wire length by the hierarchy of
each net, summed over its route guides (a script in a scratch session on
each global route), shows where the demand grew:

=================  =============  =====================
Unit               Earlier RTL    16 um, reordered
=================  =============  =====================
``u_tile_buffer``  116,249 um     330,613 um
``g_hist``         246,988 um     294,777 um
top-level nets     169,990 um     213,372 um
``u_outlier_pack``  97,564 um      36,141 um
=================  =============  =====================

The record path moved the record packing into the tile buffer and gave it
an eight-word write queue of 128-bit words and a second 128-bit read
multiplexer for the record reader. Its cells grew from 152 to 1,243 um2,
placed in the band between the ring and the north row at x 100 to 180 um.
The band, 42 um high, carries the symbols from the predictor to the
encoder, the histograms' readout and the codebooks' words as well, and its
horizontal tracks no longer suffice. With 16 um channels, 2,624 units of
overflow are left in the band and 1,465 at the mouths, and the rest spills
across the tile buffers (8,522 units on edges of no capacity) and the
north row (2,206).

Outline by the rule
===================

The placed partition (CI flow at d8a1380) holds 9,304 um2 of cells, 73 of
taps and 10,861 of macros, 52.9% of its 38,254 um2 core. At the
specification's 50% the core must be 40,476 um2. Two outlines of that
area were built to global route in build folders of their own, with the
16 um channels. The band above the ring grows with the height:

==================================  ========  ============  =============
Outline                             Overflow  Wire length   Band height
==================================  ========  ============  =============
241.488 x 162.000 um (in use)       24,794    928,551 um    42.0 um
247.914 x 166.860 um                15,878    880,722 um    46.8 um
241.488 x 171.450 um                11,227    837,872 um    51.4 um
==================================  ========  ============  =============

The middle outline is the one that the top's outline rule admits: with the
top's own cells of the ninth pass (11,588 um2, 257 of taps, 7,412 of
macros) at 54%, the rule gives a base outline of 599.616 x 374.760 um
(224,712 um2, over the locked goal of 216,650 um2 by 3.7%) and a narrower
one of 599.616 x 352.274 um (211,230 um2), and two partition rows of
166.86 um then leave a band of 5.47 um below them, just above the
floorplan's minimum of 5.4 um. A taller partition does not fit below the
north strip. In every outline the overflow stays over the tile buffers
(8,980 units on edges of no capacity in the middle outline) and in the
band (3,198), at x 120 to 160 um, where the ring's multiplexers and write
drivers stand. A band of the height needed is not reachable by the outline
alone. The ring's floorplan has to change, for example with the ring in
the middle of the partition's height, so that every channel opens into a
band at both ends.

None of these outlines is committed: the outline in use stays until the
partition's floorplan routes, since the top's outline, grid and feed
points follow it.

Not done: detailed routing of the rebuilt partition was started once on
the 12.5 um global route and stopped in its third pass (55,813
violations after the second), since that guide has 31,399 units of
overflow. The partition's band needs more horizontal room than its
outline of 241.488 x 162.000 um gives with this RTL, for example a taller
band, which changes the outline of the top as well; that is left open.
