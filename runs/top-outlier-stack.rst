=====================================
Top: outlier stores facing the logic
=====================================

The top's global route on the spread record queues did not converge
(runs/part-relayout.rst, section 3): 21,944 units after ten rounds, most
of them around the four outlier stores, which stood in the outer stack of
the east column with their pins facing the 10 um gap between the stacks.
Each store now takes write data from all four partitions and feeds every
lane of the egress's word registers, so those nets had to leave through
the gap. The runs below place the outlier stores in the inner stack,
facing the column's logic, and the two build stores, with under a third of
the pins, in the outer stack behind them.

Both runs start from synthesis of the RTL of 23a4474 (the egress of
3093e50 included) on the partition's clock-tree views, ``make grt-top
PART_VIEWS=cts TOP_DEPS=none NUM_CORES=4``, beside the partition's
detailed route.

1. Outlier stores inside, build stores at the top of the outer stack
====================================================================

Commit 2e12177. The floorplan check passes 18 of its 19 items. The
utilization fails, because the egress of 3093e50 (chunk queues of 8
words, alternate-cycle banks) adds about 700 um2 of cells:

.. code-block:: text

   FAIL utilization: 58.5% (cells 13152, taps 290, macros 7412 over 35663 um2; target 51% to 57%)
   PASS east_glue: 654 top-level cells between east units, 0 of them outside u_egress's fence, 0 other top-level cells inside it

Placement repair ends at +2.8 ps. A global route of the placed database
alone (no clock tree, ten rounds, the flow's layer settings, a scratch
script) gives 10,094 units after five rounds, 2,752 after ten and 869 at
its end, spread over the channels and none around the stores.

The clock tree stage then inserted 1,930 hold buffers for 4,022 hold
endpoints (12 on the earlier RTL): 772 on the data pins of the ingress's
two input slots, the rest spread over scan inputs, partition inputs and
the outlier stores' write data.
A hold check into an outlier store compares the store's late write clock
(store 2: 957 ps at SS, placement parasitics) with the early clock of the
queue registers that launch its data (808 ps), and the macro asks for
50 ps of hold, so the write data needed two delay cells a bit. Setup
repair ends at -90.1 ps at an egress output register's gate enable. Timed as sign-off
times the functional mode, the worst paths are the write turn's select to
the stores' write data (-156.3 ps, through two of those hold buffers) and
``out_ready`` to the egress's output-register gates (-119.8 ps).

The flow's global route (40 rounds) gave 17,769 units after five rounds
and 10,757 after ten, of them 7,011 in the east column between x 550 and
600 um and y 50 and 100 um, in a band from y 80 to 100 um across the
column, nearly all vertical:

.. code-block:: text

   round   total    east column, y 50-100 um
   5       17,769   6,373
   10      10,757   7,011

The nets there are the outlier unit's (write turns, queue entries, the
stores' hold buffers) and the builder's store buses (key and queue store
data and addresses). The builder's logic fills the foot of the column,
below y 110 um, while its stores stood at the top of the outer stack
(y 92 to 178 um), so its buses crossed the column beside outlier store 2.
The run was stopped in its tenth round.

2. Build stores at the foot of the outer stack
==============================================

The build stores now stand at the foot of the outer stack (y 5.1 to
91.1 um), beside the builder's logic, and the outlier stores keep the
inner stack (y 37.8 to 178.2 um). Placement gives the same utilization
(58.5%, the same single failing item of the floorplan check) and its
repair ends at +13.0 ps. The scratch global route of the placed database
gives 10,095 units after five rounds and 3,971 after ten, again none in
the east column.

The clock tree stage inserted 2,175 hold buffers (4,180 endpoints), 772 of
them again on the input slots' data pins, and setup repair ended at -47.1 ps at an egress
output register's gate enable (2 endpoints). Timed as sign-off times the
functional mode (placement parasitics, slow corner), setup is -93.1 ps at
the write turn's select to the outlier stores' write data and -84.6 ps
inside the builder (tree counts to the count stage); hold is -32.6 ps.
The ``in_data`` buffers come from the 5% on-chip variation on a long
clock insertion. The port budget's reference register (an egress register)
is clocked at 817 ps early and 948 ps late, and the input slots at 938 ps
late, so a hold check from the port to a slot sees 120 ps of clock skew,
and every input bit needs about that much delay (two HB4xp67 cells). The
slots and the reference register lie within 10 ps of each other in the
late arrivals by which the trunk balances the tree.

The flow's global route, against the first run and the seventeenth pass
(runs/top-seventeenth-pass.rst) on the netlist before the spread queues:

=============  ==================  =====================  ==================
Round          Seventeenth pass    Build stores on top    Build stores at
                                   (section 1)            the foot
=============  ==================  =====================  ==================
5              10,134              17,769                 10,218
10             2,318               10,757                 2,003
15             -                   -                      3,479
17             159                 -                      -
20             -                   -                      3,428
25             -                   -                      1,590
30             -                   -                      728
35             -                   -                      981
40             20                  -                      87
=============  ==================  =====================  ==================

After ten rounds 91 units lie in the east column, and the rest on the
rows over the partitions and in the channels where the seventeenth pass
had them. From there the rounds no longer converge as the seventeenth
pass's did, and fall again only after twenty: after twenty rounds 3,345
of the 3,428 units are horizontal,
on gcell rows over the east partitions and in the horizontal channel,
where the west partitions' east buses and the broadcast buses cross on
M6 (``tile_scale``, ``cb_data`` and ``tile_first_beat`` lead the named
nets), and 77 lie in the east column. After 35 rounds 981 units are
left, 51 of them in the east column, and the run ends after 40 rounds
(4 h 5 min) at 87, where the seventeenth pass ended at 20:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1355831        475797           35.09%             0 /  1 / 29
   M6             2267908        607179           26.77%             1 /  0 / 23
   M7             2938113        520215           17.71%             0 /  1 / 13
   Total         11140217       3589625           32.22%             3 /  3 / 87

Its final report places 24 of its units in the east column. ``runs/bfc_top_stack_congestion.png``
is drawn by ``scripts/congestion_png.py`` from the twentieth round's
report over the clock tree's macros.

The constraints check on this placement (``scripts/check_constraints.tcl``
with the clock-tree views, from a scratch folder, since the check reads
the views beside the database) passes in all three readings:

.. code-block:: text

   bfc_top shift: 42763 endpoints, 19683 scan flops, 17609 of them behind 240 clock gates
   bfc_top shift: scan flop data pins timed for setup and hold 39363 (behind gates 35218), setup only 2, hold only 0, constant 1, untimed 0
   Constraints bfc_top shift: PASS

3. Not done
===========

The routes above are of the partition's clock-tree views, and the top has
to be laid out again on the finished partition's views. The horizontal
overflow that twenty rounds leave over the east partitions, where the top
has only M6 for horizontal wires, was not worked on. The hold buffers that
the 5% on-chip variation on the tree's insertion asks for at the input
slots and the outlier stores cost area and, at the stores, setup; a
shorter insertion was not tried. The utilization of 58.5% is over the
floorplan check's 57% and stands in ``signoff/pending``.
