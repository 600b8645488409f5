==========================================
Partition: detailed routing and final view
==========================================

Run R1: the committed flow of 05e762b
=====================================

The partition was rebuilt from a clean build folder with the committed
flow (8 threads to the global route, 7 for detailed routing, at most 8
router passes given on the command line with a violation report after
each). Placement, tree and global route repeated the E2 figures of
runs/part-ring-logic.rst exactly (the same repair messages, 451 units
of overflow). Detailed routing took 75 minutes:

=====  ==========
Pass   Violations
=====  ==========
0      7,942
1      7,061
2      1,511
3      1,136
4      857
5      806
6      763
7      713
=====  ==========

Of the 713 violations left, 532 lie in the 20 um square at x 120 to
140 um, y 80 to 100 um, and 93 in the square west of it, the mouth of
the channel of tile buffer 2 above the ring (shorts and end-of-line
spacing on M2 to M4 between ``write_data``, ``ram_data`` and the tile
buffer's own nets). The cells there fill 93 to 99% of the rows: 72 hold
buffers (HB4xp67), 131 BUFx3 and the read multiplexer's gates. The hold
buffers of a tile buffer's pins are put back above the ring at the pins'
x before each legalization, so all of them start at one point.

The final report then stopped on the grid:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (185.220um, 125.541um) - (187.650um, 125.559um), layer: M1.
   [WARNING PSM-0039] Unconnected instance split_67871/VDD at location (187.326um, 125.550um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The macro halos cut the rows below the north row into pieces 2.4 um
wide in the channel mouths, and the piece at x 185.2 um lay between two
M5 straps, so its rails were not joined to the grid. A separate session
on the routed database with extracted parasitics (OpenROAD's extractor,
one SPEF read for each corner) measured:

.. code-block:: text

   setup WNS -245.9 ps  TNS -69,040.6 ps   (slow)
   hold  WNS  -27.3 ps  TNS  -1,016.5 ps   (fast)
   -245.91  u_hist_merge/queue[1][47]$_DFFE_PP_/D, through g_hist[5].u_hist/_3363_ (OA222x2, 226 ps)
   -221.77  g_hist[4].u_hist/u_gate.u_icg/ENA
    -27.27  g_codebook[4].u_codebook.u_table/u_macro/raddr_in[1] (hold)

against -55.5 ps with global-route parasitics: the routed nets from the
histogram row to the merge detour round the macro rows.

Run R2: ties at the channel mouths, short rows removed (33f024d)
=================================================================

Two changes followed, each run from its stage:

- The tie cells of macro pins are put at the mouth of their pins' channel
  before each legalization. Left to the legalizer, the codebook masks'
  ties went east of codebook 5 and their nets crossed it (42 units of
  overflow in R1).
- Row pieces narrower than the strap pitch (5.4 um) are removed with
  their taps and end caps before the grid is built (37 pieces).

A third change, spreading the lifted hold buffers and the split buffers
over a window 20 um wide above each channel mouth, raised the global
route's overflow from 274 to 666 units and was not kept.

The table gives the hold buffers left in the tree's database (cells
named ``hold*``; the repair's own message counts its last pass only) and
the global route's overflow after ten extra iterations.

=========================================  ==========  =================
Run                                        Hold bufs   Global route
=========================================  ==========  =================
R1, committed flow of 05e762b              897         451
ties at the mouths                         -           274
ties, spread mouths                        -           666
R2, ties, short rows removed               835         313
=========================================  ==========  =================

R2's placement passed the CI flow's checks: ``make floorplan-check-part``
(14 of 14 items, utilization 52.1%), ``make constraints-check`` in both
modes and ``signoff run --early``. Placed WNS was +34.5 ps
(``scripts/report_timing.tcl``).

R2 was detail-routed with the same bound (8 threads, 67 minutes):

=====  ==========  ==========
Pass   R1          R2
=====  ==========  ==========
0      7,942       8,498
1      7,061       8,123
2      1,511       1,472
3      1,136       807
4      857         548
5      806         417
6      763         386
7      713         345
=====  ==========  ==========

Of R2's 345 violations, 263 lie in the same square at tile buffer 2's
channel mouth and 36 west of it, mostly shorts and end-of-line spacing on
M2 to M4. The mouth's congestion is the open item of the partition's
routing: its hold and repair buffers and the read multiplexer share a
few rows with the channel's 266 nets. R2's routed database is the
partition of record (commit 33f024d, with the bound of 8 passes now in
``flow/bfc_part/config.mk``).

Final database and sign-off
===========================

R2's routed database was finished by the flow's own finish stage (fill,
final report, GDS), without the ECO stage, and its grid check passed:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

``signoff run signoff/bfc_part.toml`` on that database, both modes:

.. code-block:: text

   OPEN  slack        30 of 36 items passed
           fail setup/func/SS: -0.16873 ns (at least 0), reset$_DFF_P_/QN to g_codebook[5].u_codebook.entry_select[1]$_DFFE_PP_/D; 507 of 20950 endpoints miss
           fail hold/func/FF: -0.028137 ns (at least 0), g_quant[5].u_quant/out_q[2]$_SDFF_PP0_/QN to u_predict/g_line[1].u_line/u_macro/wdata_in[34]; 211 of 20950 endpoints miss
   OPEN  equiv        4 of 6 items passed
           fail registers: 14 of 9674 registers' next states differ from the synthesised netlist: u_tile_buffer.complete_count[0], ...
           fail macros: 4 of 2735 macro inputs differ from the synthesised netlist: u_tile_buffer.g_buffer[3].u_ram.u_macro/addr_in[0], ...
   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 8 endpoints are unconstrained: u_hist_merge/hist_data[33]$_DFFE_PP_/SI, ...
   OPEN  lvs          5 of 7 items passed
           fail shorts: 34 shorts ...
           fail opens: 8 of 71020 nets open: g_codebook[1].u_codebook.u_table/net8962 (u_hist_merge/hist_data[33]$_DFFE_PP_/SI ... does not reach g_codebook[1].u_codebook.u_table/u_macro/raddr_in[2]), ...
   OPEN  drc          3 of 7 items passed
           fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (120.99, 90.54) ...
   SIGNOFF FAIL bfc_part (not signed off): 7 passed; failed: crossings, placement, macros, grid, antenna, corners, parasitics, constrained, rebuilt; open: mutants, gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, slack, clocks, electrical, record

The partition's own mutant draw caught 19 of 30 (63.3% against 85%);
its 11 survivors have no better test yet. The checks under "failed" other than ``constrained`` failed only because
their rows in ``signoff/pending`` had nothing left to hold (placement,
grid, antenna, macros, crossings, corners, parasitics and rebuilt pass
now); those rows were removed. The rest are listed there with their
figures. Three findings were not explained in this session: the 14
registers and four address pins that differ between the synthesized and
the final netlist, the 8 scan-in pins whose nets also reach codebook
read-address pins, and the gate-level workload, which fails on the
synthesized netlist as well as on the final one. The power and IR checks
did not run, because their activity comes from that workload.

The project's own measurements on the final database:

.. code-block:: text

   FAIL utilization bfc_part: 53.8% (cells 9637, taps 69, macros 10861 over a core of 38254 um2), target 50% (47% to 53%)
   PASS slvt bfc_part: 19.0% of cells (13223 of 69766), 15.3% of cell area (1476.7 of 9637.5 um2), limit at most 32% of cells

Flat timing and the clock arrival across levels need the top's final
database and were not run.

The 8 scan-in pins were traced after the run. In ``3_place.odb`` the
pin of ``u_hist_merge/hist_data[33]`` is on ``_0219_`` with its chain
neighbour; in ``4_cts.odb`` it points at
``g_codebook[1].u_codebook.u_table/net8962``, a hold buffer's net that
does not list it. The restitch of the chains after the tree disconnects
every scan-in pin and then removes buffers left without loads, which
took the port buffers that drive a chain's head net, and the net was
then connected again after it had been destroyed. A probe that
restitches ``3_place.odb`` alone and checks that every scan-in pin is on
a live net that lists it:

.. code-block:: text

   flow of 56856de:  Scan: 14 buffers without loads removed
                     DEAD g_hist\[2\].u_hist/queue_data\[2\]\[42\]$_DFFE_PP_ on freed net id 23398   (and 3 more)
   with the fix:     Scan: 0 buffers without loads removed
                     RESULT scan-in pins not on their net's list: 0

The head nets are now kept (``flow/common/scan.tcl``). Whether the
freed nets also account for the equivalence differences above was not
checked; the routed databases of this record were built before the fix.

The routed layout, with fill, is ``runs/bfc_part_routed.png``
(``scripts/layout_png.py``).

ECO stage
=========

``scripts/eco.tcl`` was run once on R2's routed database, outside make
and into a folder of its own (8 threads), while the sign-off ran on the
database without it. Its repair, timed on the extracted parasitics:

.. code-block:: text

   ECO: before, setup -231.62 ps TNS -300234.21 ps (slow), hold -28.14 ps TNS -2240.96 ps (fast)
       final |      21 |     661 |      114 |     35 |     0 |    +0.1% | -123.492 |     -971.3 |   -21241.3 |   1514 | g_hist\[3\].u_hist/u_gate.u_icg/ENA
       final |       2 |     221 |            0 |    +0.4% | -15.915 | -39.464 | g_hist[5].u_hist/u_bins/u_macro/wdata_in[63]
   ECO: 991 cells added, 317 resized, wires taken off 4987 nets
   [ERROR DRT-1231] Pin u_outlier_pack/entries\[12\]\[11\]$_DFFE_PP_/SE does not have access point
   ECO: wires taken off net8770 for DRT-1231 on u_outlier_pack/entries\[12\]\[11\]$_DFFE_PP_/SE

Repair took setup from -231.6 to -123.5 ps and hold from -28.1 to
-15.9 ps with estimated parasitics on the changed nets. Its detailed
route stopped once on DRT-1231 and was started again with that net's
wires taken off. With 4,987 nets' wires removed the router's first pass
worked over the whole partition again (28,337 violations at its start,
7,970 after it, then 6,555 and 4,994 after the next two passes, about
20 minutes for the first with 8 threads), so the ECO
costs about as much as the first detailed route. It had not ended when
this record was written, and no database from it was finished or signed
off. Its repair should next be bounded to the endpoints that miss by
more than the extraction's spread, so that fewer nets lose their wires.

Run R3: chain restitch mended, SRAM leaves by distance
======================================================

Three causes were found after R2's sign-off:

- The gate-level failure at 0.837 ns came from the bench, which judged
  ``pt_out_valid`` before the ``fab_clk`` reset had reached the
  pass-through registers (their random start). The same binary failed on
  the RTL alone with the same seeds. The bench now waits for the third
  ``fab_clk`` edge of the first ``fab_rst_n`` pulse.
- The restitch of the chains after the tree moved the input of the
  furthest buffer behind ``scan_out`` to the new chain end. Placement had
  given chain 13's end (``u_tile_buffer/read_address[0]``) a buffer that
  also drove 7 logic pins, and those pins then read
  ``u_ingress/entries[5][117]``. This accounts for the 14 registers and
  four address pins of the equivalence check, and for the 2,666 registers
  of the RTL comparison. Only the part of a buffer path that serves the
  port alone now moves (``flow/common/scan.tcl``).
- Restitched chain nets were left unbuffered, so ``repair_design`` now
  follows the restitch.

The SRAM clock pins now join, among the leaves of their net within 30 um,
the one whose arrival is nearest the median (the reach doubles until one
is found), since the cost of 1 ps a micron had put an output stage of the
top on a leaf 226 ps of wire away. R3 was rebuilt from the floorplan with
these changes (commit 752d3b2). Global routing ended at 666 units of
overflow (313 in R2) and detailed routing at 676 violations after 8
passes (345 in R2).

The ECO stage started on R3 (repair: 686 cells added, 467 resized, wires
taken off 4,619 nets) was killed by the kernel for memory during its
second router pass, while the top's detailed route (17 GB) ran beside
it. R3 was finished without it, by the flow's finish stage called
directly, and its views were written one corner a session. Its LEF is
byte for byte R2's.

``signoff run signoff/bfc_part.toml`` on R3, both modes:

.. code-block:: text

   PASS  design, bench, coverage, mutants, crossings, macros, placement, grid, size, parasitics, corners, sdc, exceptions
   FAIL  equiv        6 of 7 items passed   fail pending/*: nothing fails under the pending row bfc_part:equiv: remove the row
   FAIL  gatesim      24 of 25 items passed fail pending/*: nothing fails under the pending row bfc_part:gatesim: remove the row
   FAIL  rtl          6 of 7 items passed   fail pending/*: nothing fails under the pending row bfc_part:rtl: remove the row
   OPEN  slack        fail setup/func/SS: -0.25114 ns, reset$_DFF_P_/QN to g_codebook[2].u_codebook.entry_select[0]$_DFFE_PP_/D; 695 of 20958 endpoints miss
                      fail hold/func/FF: -0.015826 ns, u_tile_buffer/first_beat[39]$_DFF_P_/QN to u_tile_buffer/g_buffer[2].u_ram/u_macro/wd_in[39]; 76 of 20958 endpoints miss
   OPEN  lvs          fail shorts: 70 shorts: VDD to VSS to g_codebook[0].u_codebook.read_word[16] ...
   OPEN  ir           fail drop/VDD: 1.0936 % (at most 0.8), 7.65 mV at u_predict/g_line[1].u_line/u_macro (45.98, 15.024)
   SIGNOFF FAIL bfc_part (not signed off): 14 passed; failed: gatesim, equiv, rtl, power, constrained, record; open: structure, routing, ir, drc, lvs, slack, clocks, electrical

The failures of gatesim, equiv, rtl, power and constrained are their
pending rows, which had nothing left to hold, and were removed. The table
compares the two routed partitions.

==============================  ====================  ====================
Check                           R2                    R3
==============================  ====================  ====================
equivalence with synthesis      14 registers differ   pass
RTL comparison                  2,666 registers       pass
gate-level workload             fails at 0.837 ns     pass, 4 starts
unconstrained endpoints         8                     0
mutants                         19 of 30              29 of 30
setup at SS                     -168.7 ps (507)       -251.1 ps (695)
hold at FF                      -28.1 ps (211)        -15.8 ps (76)
router violations               345                   719 (sign-off count)
LVS                             34 shorts, 8 opens    70 shorts, 0 opens
DRC markers                     22                    20
slew misses at SS               313 (scan nets)       340
static drop, VDD                not run               1.09% (share 0.8%)
power                           not run               161.7 mW (130.6 in SRAMs)
utilization                     53.8%                 53.9%
==============================  ====================  ====================

Of R3's 719 violations, 326 lie at tile buffer 2's channel mouth and 195
at codebook 0's, where the VDD to VSS short of the LVS check lies. The
placement, tree and route of R3 were not compared with R2's cell by cell,
so the cause of the higher overflow (666 against 313) is not known; the
tree stage changed (SRAM leaves, repair after the restitch).
