=================================================
Top, seventeenth pass: final views and M6 reserve
=================================================

The seventeenth pass is the first top pass on the finished partition's
views (the routed partition after its first ECO round, commit d06549f,
``PART_VIEWS=final``), where the passes before it took the views of the
partition's clock-tree stage. It ran from synthesis (``make grt-top
TOP_DEPS=none``, eight threads to the tree, six for the second global
route) with two changes ahead of global routing, both in
``flow/bfc_top/route.tcl``.

1. Views
========

Written one corner a session from ``6_final.odb``; the slow view's session
clocks the partition's port registers at 448.6 ps (490.1 ps in the
clock-tree-stage views), so the tree's target for the top's registers fell
from 841.6 ps to 796.7 ps (partition pins at 348.1 ps plus 448.6 ps of
insertion). The tree stage's log (``build/bfc_top/logs/4_1_cts.log``):

=====================================  =========================================
Step                                   Figure
=====================================  =========================================
balance round 1                        16,342 registers 507.9 to 781.9 ps
                                       (median 638.2), 382 delay buffers
balance round 2                        728.3 to 792.3 ps (median 758.5),
                                       295 delay buffers
partition trim                         top flops 802.1 ps (median of 4,085
                                       next to the partitions), 5.4 ps past
                                       the partitions' port registers
setup repair after the tree            -139.2 ps (51 endpoints, a Huffman
                                       tree gate's enable) to -4.6 ps
hold repair after the tree             -457.5 ps (3,660 endpoints, the west
                                       pass-through stage's scan enables)
                                       to -12.9 ps (TNS -141.5 ps) at the
                                       Huffman queue store's write data
=====================================  =========================================

The sixteenth pass (clock-tree-stage views) ended the tree at setup
+1.0 ps and hold -11.4 ps at the same SRAM input. Figures use placement
parasitics.

2. M6 reserve
=============

On the sixteenth pass the whole overflow was horizontal over the east
partitions, at most 2 wires over gcells of 1 to 3 M6 tracks. The platform
keeps a quarter of every layer's tracks back for pin access and vias. M6
holds no pin of the top, and over the partitions it carries only straight
wires, so its reserve is now a tenth; the layers with pins keep the
quarter.

A reserve by region was tried first in a probe on the sixteenth pass's
tree-stage database (one call of ``global_route`` with no extra rounds,
two threads): ``set_global_routing_region_adjustment`` with 0.5 over the
west half of the die gave M6 13,636,872 resources against 2,770,817
tracks (the resource table's reduction read -392%) and 117,877 units of
overflow, against 65,927 without it. The region command is therefore not
used. The layer command alone gave:

==========================  ==============  ==============
Figure (probe, no rounds)   M6 at 0.25      M6 at 0.05
==========================  ==============  ==============
M6 resources                1,953,872       2,268,766
M6 overflow, first route    65,927          66,334
==========================  ==============  ==============

The flow's global route with M6 at 0.10 and the flow's 10 extra rounds
(seventeenth pass, first run):

==========================  ==============  ==================
Figure                      Sixteenth pass  Seventeenth pass
==========================  ==============  ==================
M6 resources                1,953,872       2,267,716
M6 usage                    32.88%          30.56%
overflow, total             1,259           1,413
overflow, M6                1,053           1,282
==========================  ==============  ==================

The extra tracks did not lower the overflow: it stayed in gcells of 3
tracks with 4 wires (836 of 1,389 reported gcells), and 432 units lay in
one gcell row at y 53 um, where four bits of the south-east partition's
input slice (``beat_data[320]``, ``[330]``, ``[343]``, ``[345]``) run from
the ingress in the west column over the south-west partition to the
south-east partition's west pins. The overflow was still falling when the
rounds ended (10,134 units after the fifth round, 2,318 after the tenth,
1,404 in the final report), so the second run gives the router 40 rounds.

3. Second global route, 40 rounds
=================================

The same tree-stage database, routed again with 40 extra rounds (six
threads, beside the partition's ECO rounds): 3 h 35 min, against 13 min
for 10 rounds on eight threads, since the later rounds took 4 to 10
minutes each. Overflow in the reports that the router writes every fifth
round:

======  ================  ================
Round   Gcells over       Units over
======  ================  ================
5       10,078            10,134
10      2,205             2,318
15      154               159
20      80                -
25      28                -
30      15                -
35      3                 -
final   16                20
======  ================  ================

The final report: 20 units (M5 10, M6 4, M3 3, M7 3), at most one wire
over a gcell, on buses to the east column (``tile_scale``, ``beat_scale``,
``enc_bits``); total wire length 2,138,092 um (1,821,470 um after 10
rounds), M6 at 24.7% of its resources. ``runs/bfc_top_congestion.png``
(``scripts/congestion_png.py`` on the final report) shows the 16 gcells.

Detailed routing was started on this global route, with 20 units of
overflow left in 16 gcells, against the rule of none: a further global
route would have taken another three to four hours, which this session
did not have, and the router's own passes work over single wires in
isolated gcells. The route stage (``make route-top TOP_DEPS=none
NUM_CORES=10``) began once the partition's ECO rounds had left memory,
at 04:09. Its passes ended at 67,369 violations (about 65 minutes, 22 to
24 GB), 22,281 and 19,837, and the fourth stood at about 17,300 at
06:15; the router had not finished when this record was written, so the top has no routed database of the current flow yet, and
its ECO stage (``make eco-top``) has not run.
