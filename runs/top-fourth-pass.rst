==========================================
Top: fourth pass, outline and east column
==========================================

The third pass (runs/top-trunk.rst) ended global routing at 363,988 units
of overflow, with the channels between the partitions full of the top's
cells. A count by region on its tree database showed why:

=====================  ==============  ==================
Region                 Rows (um2)      Top's cells (um2)
=====================  ==============  ==================
west column, 20.9 um   about 7,000     1,391
east column, 66.0 um   14,768 free     9,255
channels               about 9,800     3,684
=====================  ==============  ==================

The east column, after its eight SRAMs, could not hold the east units, and
the west column stood four fifths empty.

Changes
=======

- The outline is derived again by the plan's rule with the third pass's
  measured placed area (cells 11,964 um2 and taps 277 um2 against the
  estimate of 10,667 um2 used before): 587.412 x 367.200 um, narrower
  587.412 x 345.168 um (``flow/bfc_top/config.mk``, doc/plan.rst, section
  Sizes and margins).
- The west column takes a tenth of the columns' width (9.0 um) instead of
  a quarter, so the east column is 81.3 um wide instead of 66.0 um.
- An SRAM clocked behind a split clock gate takes the gate copy whose
  sinks lie nearest its clock pin. In a first run of this pass the build
  store stayed on the first copy and joined a leaf 628.6 um away:

  .. code-block:: text

     Clock: u_huff.u_queue_store/u_macro on clknet_1_0__leaf_u_huff.builder_clk, 628.6 um away, 0.0 ps from the median leaf
     ... hold repair: -1685.218 ps at u_huff.u_queue_store/u_macro/wd_in[11]

  With the change it is 13.1 um from its leaf.
- The chain restitch after the tree no longer moves logic pins that share
  a buffer with a chain's end (found on the partition, where 7 pins of the
  tile buffer's read address had moved to another flop), and restitched
  chains get ``repair_design``.

Results
=======

Placement passes the floorplan check (14 of 14, own utilization 55.2%,
cells 12,421 um2, taps 290, macros 7,412 over 36,444 um2). Placed timing
(``scripts/report_timing.tcl`` on ``3_place.odb``) is worse than the
third pass's -169.5 ps, on internal paths of the egress and the builder:

.. code-block:: text

   worst slack max -374.55
   tns max -120604.77
   slack  -374.6 ps  arrival  1294.6 ps  levels  24  u_egress/enc_head[*]$_SDFFE_PN0P_ -> u_egress/g_stage[*].u_stage/u_macro/wd_in[*]
   slack  -295.0 ps  arrival  1242.5 ps  levels  33  u_huff.u_depth/prefix[*]$_SDFFCE_PN0P_ -> u_huff.u_depth/boundary_offset[*][*]$_SDFFCE_PN0P_

The tree stage took 15 minutes. The trunk needed 26 delay buffers to bring
the partitions' pins (790 ps) to the top's flops (1,020 ps, median), and
hold repair inserted 4,102 buffers (9,849 in the third pass) and ended at
-152.1 ps on an output stage's write data.

Global routing ended at 78,028 units (363,988 in the third pass), 51,304
of them on M6:

.. code-block:: text

   M2             1415622        578805           40.89%             8 /  1 / 8836
   M4             1366951        544645           39.84%             7 /  1 / 8300
   M6             2323394       1007309           43.36%             8 /  1 / 51304
   Total         12082711       4017462           33.25%            28 / 15 / 78028

After five extra iterations, 57% of the congestion report's overflow lay
in the 100 um square at x 400 to 500 um, y 100 to 250 um, where the
horizontal channel meets the east column and every net from the channel
enters the column over the east partitions.

Clock-gate enables
==================

A probe on the tree database with propagated clocks (slow libraries,
placement parasitics) found the worst setup path at the input register's
clock-gate copies: -1,915.9 ps from ``in_valid``. Splitting the gate into
copies of at most 40 sinks spreads the copies along the channel, and the
enable net reaching them was buffered by the repair after the split as a
chain of 28 BUFx2 cells (at placement the same path had 445 ps to spare
with ideal clocks). Ten passes of ``repair_timing -setup`` in that probe
took the worst slack to -946.7 ps in 10 minutes, so setup repair after the
tree stays off, and these misses stand in signoff/pending.

Detailed routing
================

The router's first pass took 38 minutes (7 threads) and left 97,384
violations; the second was on course for 45 minutes, so the run was
stopped and started again with the router bounded to
``DETAILED_ROUTE_END_ITERATION = 1``, which runs passes 0 and 1. The
restarted run (8 threads, sharing the machine with the partition's
sign-off and CI) took 110 minutes:

=====  ==========
Pass   Violations
=====  ==========
0      97,384
1      45,583
=====  ==========

The top was placed, clocked and routed on the partition's R2 views. The
partition of record is now R3, whose LEF is the same and whose timing
views differ, so the top's stamps from the floorplan on were removed and
``make`` builds the top again on R3's views. The finish stage of this
database (fill, final report, GDS with R3's layout) was called directly.

Measurements on the final databases
===================================

The project's own checks on the top's final database (this pass) and R3's:

.. code-block:: text

   FAIL utilization bfc_part: 53.9% (cells 9696, taps 69, macros 10861 over a core of 38254 um2), target 50% (47% to 53%)
   FAIL utilization bfc_top base: 62.5% (cells 15351, macros 7412 over 36444 um2 ...), target 54% (51% to 57%)
   PASS slvt bfc_part: 18.8% of cells (13219 of 70273)
   PASS slvt bfc_top: 11.8% of cells (10740 of 90667)
   FAIL horizontal channel, west column: 11.976 um, planned 12.000 um (at most 12 um)
   PASS north strip: 0 cells, 0 macros or partitions, 0 signal pins above y = 345.168 um
   FAIL clock arrival slow u_part0: top's 1536 registers at 1026.1 ps, partition's 482 port registers at 1216.3 ps, difference -190.1 ps, limit 50.0 ps
   FAIL clock arrival slow u_part2: top's 1536 registers at 1004.9 ps, partition's 482 port registers at 1216.9 ps, difference -212.0 ps, limit 50.0 ps
   SCAN SHIFT PASS (partition R3: 20 chains, 9,668 flops, 548 cycles)
   FOUR STATE PASS (RTL)

The top's own cells grew from 12,421 um2 placed to 15,351 um2 in the
final database (hold buffers, trunk and repair), so the outline that
gives 54% at placement gives 62.5% at the end. The horizontal channel
is 24 nm narrower than planned because the north partitions' y is
snapped to a 0.048 um grid when they are placed.

Flat timing (``make flat-timing``: both final netlists with parasitics
extracted by OpenROAD, one corner a session, the top's functional SDC):

.. code-block:: text

   FAIL setup slow: worst slack -2580.3 ps, TNS -1766918.4 ps, limit 0 ps
   FAIL hold slow: worst slack -166.1 ps, TNS -17464.5 ps, limit 0 ps
   FAIL setup slow partition to top: worst slack -1328.7 ps from u_part2/enc_valid$_SDFF_PP0_/QN to clone_1_u_egress/g_queue[2].g_slot[5].u_gate.u_icg_split3/ENA
   FAIL hold slow top to partition: worst slack -166.1 ps from u_ingress/beat_data[91]$_DFF_P_/QN to u_part0/in_data_q[91]$_DFF_P_/D
   FAIL hold fast: worst slack -188.7 ps, TNS -54284.6 ps, limit 0 ps
   FAIL hold fast top to partition: worst slack -141.1 ps from u_huff.u_code/cb_data[58]$_SDFFCE_PP0P_/QN to u_part2/cb_data_q[58]$_DFF_P_/D
   PASS hold fast partition to top: worst slack 53.9 ps

The partitions' port registers are clocked about 190 ps after the top's
registers. The trunk balanced the partitions' pins (790 ps) against the
view's mean insertion of 223.5 ps; in flat timing the same registers sit
about 420 ps behind the pins, so the view understates the partition's
insertion by about 200 ps, and the hold misses into the partitions
follow from it. The cause of the difference between the view and flat
timing was not found in this pass.

Sign-off
========

``signoff run signoff/bfc_top.toml`` on the fourth pass, both modes, with
R3's views and GDS for the partitions (37 minutes):

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, exceptions, constrained, sdc, goals
   OPEN  slack        fail setup/func/SS: -2.5803 ns, u_ingress/ready_copy[2]$_SDFF_PN0_/QN to u_ingress/g_entry_gate[0].u_gate.u_icg_split7/ENA; 4583 of 33784 endpoints
                      fail hold/func/FF: -0.18875 ns, u_egress/store_read_partition[0]$_SDFF_PN0_/QN to u_outlier/word_return[1]$_SDFF_PN0_/D; 1243 of 33780 endpoints
   OPEN  ir           fail drop/VDD: 12.204 % (at most 2.2), 85.4 mV at u_part2 (132.75, 88.108)
   OPEN  lvs          fail shorts: 551 shorts: VDD to VSS to _0021_ to _0024_, in_data[6] to u_ingress/_0907_, ...
   OPEN  rtl          fail registers: 217 of 15699 registers' next states differ from the RTL: u_huff.u_code.next_code[1][0], ...
   OPEN  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to clone_1_u_ingress.g_entry_gate[1].u_gate.u_icg_split14.ENA (clk)
   SIGNOFF FAIL bfc_top (not signed off): 9 passed; failed: gatesim, equiv, structure, placement, macros, grid, antenna, power, corners, parasitics, rebuilt; open: size, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels, record

The eleven failed checks failed only on pending rows that had nothing
left to hold, so equivalence with the synthesized netlist, the gate-level
workload, power (745.7 mW), the grid and the macros pass at the top. The
rows were removed. The crossing entry for the reset-gated entry gates now
also names repair's clones, and the crossings check then passed on the
final netlist (``--only crossings``). The figures of the open checks
stand in signoff/pending: DRC 5,961 markers beyond a stock block's, 36,027
router violations in the final database, port skew up to 196 ps, clock
slew 315.9 ps at 227 pins, 5,113 slew misses (2.0 ns at worst, in
``u_merge``).

The static drop of 12.2% lies inside ``u_part2``, fed from the top's
mesh through the partition grid's M5 to M6 connection; the partition's
own drop is 1.09%. Whether the partitions' straps are joined to every M6
strap above them was not checked in this pass. The RTL comparison's 217
registers were not traced either.

A second full run with ``--record``, after the pending rows above were
removed and the crossing entry was extended, ended with 19 checks passed
and the rest open on their rows (size, rtl, routing, ir, drc, lvs, slack,
clocks, electrical, levels); its figures are in runs/signoff.csv.
