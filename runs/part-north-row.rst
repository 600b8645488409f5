==================================
Partition: north row and outline
==================================

The partition on the record path's RTL (7d19594) ended global routing
with 24,794 units of overflow (runs/part-tile-channels.rst), over the
tile buffers and in the band between the tile ring and the north row.
Over a macro only M5 is free, and M5 runs north-south, so an east-west
wire can cross the ring only in the band. Where a regfile of the north
row stands over a tile buffer the band is 42 um high, and that is where
the ring's read and write bits, the histograms' wires and the symbols
from the predictor all crossed.

Every variant below was built from the same synthesized netlist with
``make grt-part`` (four threads) in a build folder of its own and judged
at global route after ten extra iterations. The congestion report was
binned in 20 um squares, and cell area was summed per unit and square on
the same database, in scratch sessions.

1. Variants
===========

The committed floorplan had the north row in one piece, histograms then
codebooks, from 14% of the core's width. The variants move the north row
first, then the outline, then the histograms.

E
  Codebooks 0 and 1 over the channels of tile buffers 2 and 3, the other
  four at the east end, so that no regfile stands over tile buffers 1 to
  3. West pins from 8% to 74% of the height, below the histogram row.
EC, EM
  E with the ring's held cells spread over 36 rows instead of 12
  (``flow/bfc_part/legalize.tcl``), and EC with the tile buffers
  mirrored (MX) so that their read pins face the band.
A
  The codebooks flush at the east end, histograms at the west end, which
  leaves x 90 to 158 um free at the full height; 36-row spread.
R
  A in the outline that the specification's rule gives at 50%
  (247.914 x 166.860 um, runs/part-tile-channels.rst).
VM
  R with the histograms mirrored (MY), pins and channels on their east
  sides, where most of their logic was placed.
V3
  R with histograms 0 and 1 in the south row, west of the line buffers,
  and histograms 2 to 5 at the north-west corner; the ring moves 15 um
  east into the strip that was blocked anyway, and the west pins lie
  from 24% to 74% of the height, between the two corners.
V3M
  V3 with the north histograms mirrored (MY), built after V3 on three
  threads.

The global route of each:

========  =========  ======  ======  ============
Variant   Overflow   M2      M4      Wire length
========  =========  ======  ======  ============
E         16,874     9,918   6,291   884,332 um
EC        16,532     10,244  5,761   875,952 um
EM        18,472     12,381  5,459   938,957 um
A         10,435     6,626   3,007   873,592 um
R         5,352      3,438   1,572   860,170 um
VM        4,069      2,966   804     847,029 um
V3        878        445     314     827,107 um
V3M       1,197      819     252     822,283 um
========  =========  ======  ======  ============

Variants with the histograms stacked two high at the north-west corner,
and with only the tile buffers mirrored, were built to global route in an
earlier session and were worse than A; their logs were not kept.

2. Findings
===========

In E the overflow moved to the codebooks in the middle of the ring
(2,213 units in the squares around codebook 0 and 1,987 around codebook
1, y 120 to 160 um), where the ring's multiplexers and write queue stand
(u_tile_buffer cells of 225 and 207 um2 in the squares at x 140 and
160 um, y 100 um). A regfile in the middle
takes rows that those cells need, and its wires to the encoder cross
the ring's wires. Mirroring the ring lengthened the wires by 7%.

A and R keep the middle free. The rest of R's overflow sat at the east
end of the histogram row (1,272 units over histogram 5, x 80 to 100 um,
y 120 to 166 um) and over tile buffers 1 to 3 on their read bits:

.. code-block:: text

   srcs: net:g_hist\[3\].u_hist/read_data\[29\] net:g_hist\[4\].u_hist/read_data\[42\] ...
   comment: capacity:5 usage:12 overflow:7
   bbox = (89.4900, 131.6700) - (90.0600, 132.2400)

The lanes' logic (2,972 um2, the largest unit) does not fit beside its
histograms in the west part, which the quantizers, the ingress and the
predictor fill, so the placer put about 1,300 um2 of it east of the
row, and its wires ran back over the histograms, which have no
horizontal tracks. Mirroring the histograms (VM) saved one macro
crossing per lane and took 1,283 units off. Moving two histograms to the
south-west corner (V3) shortens the north row to 60 um, so the whole
ring from tile buffer 0 to 2 has the full height above it, and lanes 0
and 1 find rows beside their histograms at the south edge. The overflow
fell to 878 units, in the band at tile buffer 2's mouth and over that
buffer, on its read bits:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841699        272145           32.33%             7 /  0 / 445
   M3             1061049        485211           45.73%             0 /  7 / 91
   M4              818660        258856           31.62%             4 /  0 / 314
   M5              765912        170319           22.24%             0 /  4 / 28
   Total          3487320       1186531           34.02%            11 / 11 / 878

V3 placed without setup violations (``No setup violations found`` after
detailed placement) and is committed: ``flow/bfc_part/floorplan.tcl``,
``flow/bfc_part/pins.tcl``, the 36-row spread in
``flow/bfc_part/legalize.tcl`` and the outline in
``flow/bfc_part/config.mk``. The detailed router's bound of 8 passes is
removed, so that it runs until it converges.

3. Detailed routing of V3, and the channel mouths
=================================================

V3 was routed with ``make route-part`` on eight threads, without a bound
on the router's passes. The violations after each pass:

=====  ==========  =====  ==========  =====  ==========
Pass   Violations  Pass   Violations  Pass   Violations
=====  ==========  =====  ==========  =====  ==========
0      29,080      4      2,369       8      1,170
1      10,829      5      1,872       9      964
2      9,530       6      1,603       10     784
3      3,489       7      1,270       11     600
=====  ==========  =====  ==========  =====  ==========

Each pass took 8 to 10 minutes and removed 8% to 23% of what was left.
The router's report after pass 5 put 1,624 of its 1,872 markers in the
band just above tile buffers 1 to 3 (x 120 to 180 um, y 80 to 100 um),
817 of them end-of-line keep-outs and 561 shorts, on M2 (820), M3 and
M4:

.. code-block:: text

   violation type: Short
     srcs: net:u_tile_buffer/net8080 net:u_tile_buffer/_04138_
     bbox = (162.3370, 89.7120) - (162.4190, 89.7300) on Layer M2

Those are the channel mouths, where every read bit turns out of its
channel into the band, and where the ring's held cells stood: the
multiplexers sit above the mean of the pins that they use, and their
rows started 4 um above the ring. In a build of its own the held cells
were started 12 um above the ring and spread over 48 rows instead of 36
(``flow/bfc_part/legalize.tcl``), so that the mouths keep their rows for
the wires. Global route then ended at 251 units:

.. code-block:: text

   M2              841887        293004           34.80%             5 /  0 / 86
   M3             1061049        505996           47.69%             0 /  6 / 74
   M4              818660        250566           30.61%             2 /  1 / 74
   M5              765912        147182           19.22%             0 /  4 / 17
   Total          3487508       1196748           34.32%             7 / 11 / 251

The rest lies at tile buffer 2's mouth (x 140 to 160 um, 124 units) and
at codebook 0's south-west corner (x 160 to 180 um, 119). The tree stage's repair ended at +2.9 ps setup
and +15.0 ps hold, wire length 841,031 um. The layout after the tree is
``runs/bfc_part_placed.png`` (``scripts/layout_png.py``): histograms in
the north-west and south-west corners, codebooks in the north-east, the
ring along the south edge, and the cells filling the band and the gap
above the ring's middle. The change is committed, and V3's detailed
route was stopped in its twelfth pass (600 violations after
the eleventh) so that this floorplan is routed instead.

The committed floorplan was then routed the same way, beside the top's
fourteenth pass on four threads, and stopped in its fifth pass at the end
of the session:

=====  ===================  ========================
Pass   Committed floorplan  V3
=====  ===================  ========================
0      27,777               29,080
1      9,037                10,829
2      8,253                9,530
3      1,881                3,489
=====  ===================  ========================

Not done: the router did not reach convergence on either floorplan, so
no ECO, finish, views or sign-off run was made on this RTL.

4. Outline
==========

The outline of 241.488 x 162.000 um put the frozen netlist at 52.9%,
over the specification's 50%, and no floorplan tried in it came below
10,000 units. The outline at 50% is taken, and the top's outline follows
the rule from it: 599.616 x 374.760 um (224,712 um2), over the locked
goal of 216,650 um2 by 3.7%, with a narrower outline of 599.616 x
352.274 um (211,230 um2). The goal came from the netlists of the first
freeze, before the record path moved into the tile buffers. The miss
stands in ``signoff/pending``.

Mirroring the four north histograms of V3 (V3M) added 319 units, most of
them on M2, so the histograms keep R0.

The layer adjustments that shorten detailed routing elsewhere (0.65 on
M2, 0.5 on M3 and 0.15 above, in place of the platform's 0.25) were set
ahead of V3's global route in a build of its own. They take M2's
capacity from 841,699 to 364,173 and leave 12,292 units, 6,403 of them
on M2, so the platform's setting stays and the adjustments are not
committed.

Not done: the stacked and mirrored-ring variants of the earlier session
were not rebuilt.

5. Detailed routing to the end
==============================

The committed floorplan was routed once more from its global route,
``make route-part NUM_CORES=8`` on 1557cef, and this time the router ran
to its own end: 57 passes in 3 h 56 min (peak 26.6 GB).

.. code-block:: text

   passes  0-4:  36,989  9,454  8,529  1,910  1,217
   passes  5-9:     977    677    574    479    413
   passes 10-14:    297    256    236    232    232
   passes 15-19:    231    209    693    221    122
   passes 20-24:    105     99     43     38     14
   passes 25-29:     18     15     15      7      7
   passes 30-56:  7, 7, 4, 4, 4, then 3 to the end

(The router's own count after each pass; pass 0's 27,777 of the
previous session was read part-way through the pass.) Three shorts are
left, all on M4 at codebook 0's pins (x 164.2 to 166.7 um, y 139.8 to
150.4 um), one of them to VSS:

.. code-block:: text

   violation type: Short
     srcs: net:g_codebook\[0\].u_codebook.u_table/net9618 net:VSS
     bbox = (164.2220, 150.3840) - (166.7390, 150.4080) on Layer M4

The routed partition's timing, from its own extraction in the ECO stage,
is setup -199.62 ps (TNS -73,322.17 ps) at SS and hold -20.09 ps (TNS
-129.47 ps) at FF, where the tree stage's estimate had +2.9 ps and
+15.0 ps.

``runs/bfc_part_routed.png`` is drawn from this routed database
(``5_route.odb``, before the ECO round) by ``scripts/layout_boxes.tcl``
and ``scripts/layout_png.py``: macros orange, cells blue and the M5
wiring, the partition's supply straps among it, in magenta.

6. ECO round on the routed partition
====================================

``make eco-part NUM_CORES=8`` (``scripts/eco.tcl``) repaired the routed
partition on its own extraction: 616 cells added, 124 resized and 176
swapped in place, with the repair's estimate at -15.67 ps setup and
-16.08 ps hold. Its first run stopped in setup repair:

.. code-block:: text

   [ERROR GRT-0013] Net net1178 is not present in FastRouteCore structures when trying to merge with net net9195

A buffer removal merges two nets, which the incremental global router
refused, so setup repair now keeps the buffers it finds
(``-skip_buffer_removal``). The round's router, which the Makefile had
bounded to 8 passes, now runs to its own end; it took the wires off
2,065 nets and went 12,607, 2,184, 1,709, 660, 499, 322, 159, 130, 121,
77, 56, 30, 10, 10 and then 3 or 4 violations to pass 52. After the new
extraction:

.. code-block:: text

   ECO: setup WNS -199.62 -> -94.75 ps, TNS -73322.17 -> -1663.59 ps (slow)
   ECO: hold WNS -20.09 -> -15.99 ps, TNS -129.47 -> -18.53 ps (fast)
   ECO: drc violations 3

The rerouted nets lost 79 ps of the repair's estimate. The three router
violations are the shorts at codebook 0's pins that the routing left.
Not done in this session: a second round, the finish stage's figures,
the views from the finished partition and its sign-off run.

7. Sign-off run
===============

After the ECO round the partition went through the finish stage, its
views (one corner a session; port registers at 448.6 ps at SS, against
490.1 ps in the clock-tree stage's views) and a full
``signoff run signoff/bfc_part.toml``:

.. code-block:: text

   SIGNOFF FAIL bfc_part (not signed off): 20 passed; failed: ir, drc, record; open: routing, lvs, slack, clocks, electrical

========================  =============================  ==============================
Check                     Earlier RTL (15ca6e2)          This RTL, after the ECO round
========================  =============================  ==============================
setup at SS               -66.5 ps (53 endpoints)        -94.8 ps (81 endpoints)
hold at FF                -27.8 ps (8 endpoints)         -16.0 ps (3 endpoints)
router violations         7,796                          3 (M4 shorts)
DRC                       313 markers                    none beyond a stock block's
LVS                       68 shorts                      1 short (VSS to a codebook net)
static IR drop            1.09%                          within the partition's share
clock slew at TT          83.4 ps at 27 pins             71.5 ps at 16 pins
port skew                 56.5 ps                        within 50 ps
slew over 0.32 ns at SS   321 pins                       607 pins
========================  =============================  ==============================

``drc`` and ``ir`` fail only because nothing fails under their pending
rows, which are removed. ``record`` fails because the figures of this
RTL and floorplan were not yet in runs/signoff.csv. The run with
``--record`` that followed wrote them and ended at ``SIGNOFF OPEN bfc_part
(not signed off): 22 passed; open: routing, lvs, slack, clocks,
electrical``, every miss on the pending list. Mutants, gate-level simulation,
the ``rtl`` check and equivalence pass.

8. Second and third ECO rounds
==============================

The first round's routed result missed setup by 94.8 ps on a path from
the tile buffer's queue pointer to tile buffer 1's write data that held
two hold buffers (HB4xp67, 107 and 136 ps at SS); on the extracted wires
their outputs met hold by 127 and 54 ps. The ECO stage now runs further
rounds from the round before (``scripts/eco.tcl``; the Makefile's
``eco-part``), each on its own extraction. They were run from the first
round's database of the session before, with the stage's stamps recorded
after them, since the first round's steps did not change.

Second round (``5_4_eco2.odb``): setup repair aiming 20 ps past zero, hold
repair, then each HB4xp67 on a path within 30 ps of setup swapped for a
BUFx2 where its output keeps 15 ps of hold, and the two nets of the first
round's shorts rerouted. Three tries stopped before the router:

============================  ===================================================
Try                           Stop
============================  ===================================================
slew repair first             RSZ-0074 in ``repair_design`` (a net whose global
                              route reached 7 of its 8 pins); with placement
                              estimates in a probe it left 136 pins over the
                              limit and hold at -39.1 ps, so it is not used
swap before repair            SIGABRT in ``get_property`` on a timing path
                              after ``replace_cell``; then EST-0104
                              (inconsistent parasitics state) in the repair
                              after the swaps, also with the parasitics
                              estimated and read again (probe)
swap after repair, 100 ps     197 swaps and 47 taken back in 20 minutes, on
                              the first of its passes; stopped
============================  ===================================================

A probe also showed the timer's incremental worst slack going stale after
a swap (-591.9 ps, where a full update and ``report_checks`` read
-26.4 ps), so each swap is now timed afresh. The round that ran: repair's
estimate +3.25 ps (41 endpoints under the 20 ps aim), 48 hold buffers,
37 swaps, 63 cells added, 83 resized and 67 swapped in place, wires taken
off 298 nets; the router went from 6,197 violations to 2 in its passes.

.. code-block:: text

   ECO: setup WNS -94.75 -> -42.63 ps, TNS -1894.41 -> -1418.10 ps (slow)
   ECO: hold WNS -15.99 -> 7.84 ps, TNS -18.53 -> 0.00 ps (fast)
   ECO: drc violations 2

net9609's short is gone; net9618 (codebook 0's read address bit 5, driven
from a hold buffer below the macro) shorts again to the macro and to VSS,
now at y 139.7 um. The worst path is the same, 52 ps faster by threshold
swaps on its first cells; its two hold buffers were not swapped, since on
the repair's estimates the path lay more than 30 ps inside setup, which
the routed wires did not bear out.

The sign-off run on it (``build/signoff14/bfc_part``): hold now passes
at every corner (35 of 36 slack items), setup -42.6 ps at SS (25 of
21,883 endpoints, 0.31 ns in all), LVS 1 short (net9618 to VSS), clock
slew 71.5 ps at 16 pins at TT, slew over 0.32 ns at 623 pins at SS.

Third round (``5_4_eco3.odb``): no repair, only the swap, on the second
round's extraction, and net9618 rerouted once more. 86 hold buffers were
swapped (setup -26.34 ps on the extracted wires before routing); the
router went 1,126, 363, 295, ... 16, then 2 violations from pass 13 to
its end, again net9618.

Fourth round (``5_4_eco4.odb``): setup repair with cells of the same
footprint only (``-match_cell_footprint``, no buffering, cloning or pin
swaps), aiming 5 ps past zero. The repair's estimate went from -23.5 ps
to +5.2 ps with 13 cells (11 sized up, 2 threshold swaps), 8 of which
changed their pin shapes, so 15 nets lost their wires; the router went
782, 87, 19, 7, 7, 2, ... and reached 0 violations at pass 34, the short
of net9618 gone with them.

A fifth round, threshold swaps alone (``-sequence vt_swap``) with the
router skipped since no net had lost its wires, made 3 swaps (-10.26 to
-10.14 ps in the stage's timing). Its sign-off run, stopped before the
end, found the 9 nets on those three cells open (LVS opens, and no or
partial parasitics at every corner), so a swapped cell's wires need the
router after all; the round and the skip were taken out, and the stage
ends at the fourth round.

=================  ===============  ===============  ==========
Round              Setup at SS      Hold at FF       Router
=================  ===============  ===============  ==========
first (d06549f)    -94.75 ps        -15.99 ps        3
second             -42.63 ps        +7.84 ps         2
third              -23.54 ps        +7.84 ps         2
fourth             -10.26 ps        +7.79 ps         0
=================  ===============  ===============  ==========

Figures are the ECO stage's own extraction and timing (``ECO: setup WNS``
lines of ``build/bfc_part/logs/5_4_eco*.log``); TNS went -1,894.4,
-1,418.1, -870.9 and -82.6 ps.

Sign-off run on the fourth round, after the finish stage
(``signoff run signoff/bfc_part.toml --record``, ``build/signoff14/bfc_part3``):

.. code-block:: text

   SIGNOFF FAIL bfc_part (not signed off): 22 passed; failed: routing, lvs; open: slack, clocks, electrical

``routing`` and ``lvs`` fail only because nothing fails under their
pending rows any more (0 router violations, no short, no open), so both
rows are removed. The rest:

=========================  ====================  ==========================
Check                      First round           Fourth round
=========================  ====================  ==========================
setup at SS                -94.8 ps (81)         -5.3 ps (2 endpoints, the
                                                 synchronized reset register
                                                 to g_hist[5]'s clock-gate
                                                 enable)
hold                       -16.0 ps at FF (3)    met at every corner
router violations          3 shorts              0
LVS                        1 short               clean
DRC, IR drop               pass                  pass
clock slew at TT           71.5 ps at 16 pins    71.5 ps at 16 pins
slew over 0.32 ns at SS    607 pins              625 pins
capacitance                1 pin (25.6 fF)       1 pin (25.7 fF)
=========================  ====================  ==========================

The figures went into runs/signoff.csv with ``--record``. After the fifth
round was dropped, the finish stage rebuilt ``6_final`` from the fourth
round, and a plain sign-off run on it (``build/signoff14/bfc_part4``)
ended:

.. code-block:: text

   SIGNOFF OPEN bfc_part (not signed off): 25 passed; open: slack, clocks, electrical

with the same figures (setup -5.29 ps at 2 endpoints), every miss on the
pending list and the record check passing. The slew
misses are the scan inputs of the restitched chains and the scan enables,
whose nets were last repaired on placement estimates; the ECO stage's slew
repair stopped with RSZ-0074 (above). The clock slew is one leaf of
g_hist[0]'s gated clock whose wire runs to its bins SRAM's clock pins.
The partition's views were not written again in this session, so the
top's seventeenth pass rests on the first round's views.
