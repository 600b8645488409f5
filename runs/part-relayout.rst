=========================================
Partition laid out again on the new RTL
=========================================

The partition's RTL changed at 8c5fd83 (``STATUS.busy`` and the write
queue's admission) and 7be6933 (the lane histogram's held symbols), and
its shift constraints at 6493d70. The netlist of 2dfcd31 was laid out from
synthesis with the committed floorplan and flow, ``make grt-part
NUM_CORES=8`` and then ``make route-part NUM_CORES=8``, on an empty build
folder.

1. Synthesis and placement
==========================

Synthesis gives 70,256 cells (sign-off's ``size`` figure, which passes).
The placed design fills 50.6% of the core by the specification's rule,
against 49.9% on the RTL of 7d19594, and the floorplan check passes every
item.

.. code-block:: text

   PASS utilization: 50.6% (cells 9567, taps 66, macros 10861 over 40476 um2; target 47% to 53%)
   PASS scan_flops: 10042 scan flops, 0 reset synchronizer flops, 0 plain flops
   PASS scan_chains: 20 chains of 502 to 503 flops, 0 scan flops off the chains

The chains hold 502 to 503 flops of the 512 allowed. After the clock tree
the repair ends with setup met (+1.7 ps) and hold at +15.0 ps, with
placement parasitics. Global routing leaves 239 units of overflow (251 on
the earlier RTL), and its timing estimate gives an achievable period of
1,109 ps, since this flow does not repair after global routing. Synthesis
to global route took 23 minutes on 8 threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841738        283903           33.73%             7 /  0 / 85
   M3             1061049        468875           44.19%             1 /  5 / 67
   M4              818660        254955           31.14%             2 /  0 / 69
   M5              765912        152082           19.86%             0 /  4 / 18
   Total          3487359       1159815           33.26%            10 /  9 / 239

The overflow lies where it lay before, on a line from tile buffer 2's
mouth to codebook 0's corner (``runs/bfc_part_congestion.png``, drawn by
``scripts/congestion_png.py``), so the floorplan keeps its known weak
spot. Detailed routing was started on it against the rule of no overflow,
as for the earlier RTL, whose router ended at 3 shorts there that the ECO
stage removed (runs/part-north-row.rst, sections 5 and 8).

2. Detailed routing
===================

``make route-part NUM_CORES=8`` was started beside the top's runs and
ended with the session after 18 passes. It was started again from the
same global route with ten threads (``NUM_CORES=10``) and gave the same
counts pass for pass. The router's count after each pass, with the
earlier RTL's run below it (runs/part-north-row.rst, section 5):

.. code-block:: text

   passes  0-4:   35,853  9,771  8,485  2,174  1,468
   earlier RTL:   36,989  9,454  8,529  1,910  1,217
   passes  5-9:    1,086    897    649    553    468
   earlier RTL:      977    677    574    479    413
   passes 10-16:     405    283    264    235    197    147    147
   earlier RTL:      297    256    236    232    232    231    209
   passes 17-23:     897    450    263    198    193    192    188
   earlier RTL:      693    221    122    105     99     43     38

From pass 20 the count stayed between 188 and 198 while each pass took 8
to 13 minutes, where the earlier run had fallen to 38. After 4 h 25 min
the run was stopped, since it could not end before the session did and
the router keeps no database between passes. It stalled in one spot of
the band between the rows: after pass 20, 161 of its 198 markers lay
between x 160 and 170 um and y 100 and 110 um (M2 end-of-line keep-outs
and shorts, M4 end-of-line), on the line from tile buffer 2's mouth to
codebook 0's corner where global routing had left its overflow, against
the rule of starting detailed routing only without overflow. The partition
therefore has no routed database of the current RTL; its ECO rounds,
finish, views and sign-off run wait for a floorplan whose global route
is free of overflow (section 5).

3. Top on the new RTL
=====================

The top's RTL changed at bc699c2 (record queues spread over the outlier
stores, record words at one a cycle) and b8fb201 (the tile credit on the
last word's transfer). Its netlist of 2dfcd31 was placed and given its
clock tree on the partition's views written from the relayout's clock
tree (``PART_VIEWS=cts``), since the routed partition was not ready:
``make cts-top PART_VIEWS=cts TOP_DEPS=none NUM_CORES=6``. These views
give the partition's port registers 479.6 ps of insertion delay at SS, 31
ps more than the finished partition's of the earlier RTL.

.. code-block:: text

   PASS utilization: 56.5% (cells 12461, taps 282, macros 7412 over 35663 um2; target 51% to 57%)
   PASS east_glue: 680 top-level cells between east units, 0 of them outside u_egress's fence, 0 other top-level cells inside it
   Trunk: balance round 2, 17409 registers from 753.9 to 821.5 ps (median 788.2), target 831.3 ps, 281 delay buffers

The top's own cells grow from 11,554 um2 (thirteenth pass) to 12,461 um2,
most of it the egress's word registers and the stores' write turns, so the
placed share rises from 54.0% to 56.5% of the top's own area, inside the
floorplan check's 51% to 57%. Every one of the check's 19 items passes.
Placement repair ends at +7.6 ps. After the tree the repair leaves setup
at +0.6 ps and hold at -1.3 ps at the Huffman queue store's write data
(4,224 hold endpoints before repair, 12 hold buffers), with placement
parasitics.

The global route of this top (``make grt-top PART_VIEWS=cts TOP_DEPS=none
NUM_CORES=5``, 40 negotiation rounds) was started beside the partition's
detailed route. Its reports after the fifth and tenth rounds give 29,633
and 21,944 units of overflow, against 10,134 and 2,318 for the seventeenth
pass on the RTL before the changes (runs/top-seventeenth-pass.rst). Binned
by 50 um, 18,823 units lie in the east column between y 50 and 150 um,
around the outlier stores, and the nets in the report are mostly
``u_outlier``'s (61,076 mentions, against 15,277 for ``u_egress`` and 11,855
for ``u_huff``) (``runs/bfc_top_relayout_congestion.png``, after the tenth
round). Spreading each partition's record queue over the four stores gives
every store a 4-to-1 choice of 64-bit write data from the four partitions
and the egress a 64-bit path from every store to every lane of its word
registers, where each store used to serve one partition and one 64-bit
read path. The stores are placed as before, stacked in the east column, so
those paths meet there. The floorplan (room and halos around the stores,
their order along the column) or the record path's structure (for example
a ring of registers between neighbouring stores in place of the 4-to-1
choice) must change before the top can route; neither was tried.

The rounds went on without converging: 20,267 units after the fifteenth
and 21,081 after the twentieth (159 and about 80 on the seventeenth pass).
The run was stopped in its 22nd round to free the machine for other work,
so it wrote no global-route database.

The constraints check on this placed top in shift mode, with the partition
views of its clock tree, times every scan flop's data pin:

.. code-block:: text

   bfc_top shift: 40409 endpoints, 18514 scan flops, 16577 of them behind 232 clock gates
   bfc_top shift: scan flop data pins timed for setup and hold 37025 (behind gates 33154), setup only 2, hold only 0, constant 1, untimed 0
   Constraints bfc_top shift: PASS

4. Hand-off constraints on the clock-tree database
==================================================

No finished partition exists yet, so the hand-off SDC writer
(``scripts/write_handoff_sdc.tcl``) and the hand-off reading of the
constraints check (``CHECK_HANDOFF=1``) were run on the relayout's clock
tree (``4_cts.odb``) into a scratch folder, each mode in a session of its
own, with the commands of ``make handoff`` and ``make handoff-check``.
The functional file states ``set_case_analysis 0`` on ``scan_en`` and
``test_mode``, the shift file ``set_case_analysis 1`` on ``scan_en``, and
every port delay as a number (350 ps, the top's side of the cycle):

.. code-block:: text

   bfc_part func: scan flop data pins timed for setup and hold 20083 (behind gates 14648), setup only 0, hold only 0, constant 1, untimed 0
   Constraints bfc_part func: PASS
   bfc_part shift: scan flop data pins timed for setup and hold 20083 (behind gates 14648), setup only 0, hold only 0, constant 1, untimed 0
   Constraints bfc_part shift: PASS

The files of the final database, and the top's, are still to be written.

5. Mouths of the channels at global route
=========================================

The router's stall lies where global routing overflows, at tile buffer
2's mouth and codebook 0's corner, where the channels' nets fan out to the
band between the rows. Six floorplans were taken from the same synthesis
to global route, each in a build folder of its own (``make grt-part
NUM_CORES=7``, two at a time). The mouth blockages keep the first rows at
each channel's mouth free of cells, ``depth`` um deep and from the
channel's outer edge to ``reach`` um past the macro's corner:

============================================  ========  ======================================
Floorplan                                     Overflow  Where
============================================  ========  ======================================
depth 2.7, reach 2.5 (section 1)              239       tile buffer 2's mouth, codebook 0's corner
depth 5.4, reach 5.0                          115       the same two places
depth 8.1, reach 5.0                          174       the same two places
depth 5.4, reach 10.0                         43        14 units at each of the two places
depth 5.4, reach 15.0                         93        -
depth 5.4, reach 20.0                         43        -
codebook channels of 9.0 um in place of 6.5   8,670     -
============================================  ========  ======================================

Reaches of 15 and 20 um, run after the others, left 93 and 43 units, so
the reach has done what it can, and the last units need another cause
found. The wider codebook channels move the codebook row 12.5 um west; where
their 8,670 units lie was not looked at, and they are dropped. The floorplan now keeps depth 5.4
and reach 10.0. On it the floorplan check passes all 14 items (50.6%), and
the clock tree stage ends at setup +2.2 ps and hold met with placement
parasitics. The global route still has 43 units, so it does not yet meet
the rule for detailed routing, and no detailed route was run on it.


6. Lane histograms with slots
=============================

The lane histogram's readout now claims the read port first and holds
symbols in seven slots of their words (6b85c07). Each lane's histogram
grew from 512 to 590 um2 at synthesis (19,453 to 19,929 um2 for the
partition with its macros), and its slot levels add 384 flops. The flow
of that commit was run from synthesis, ``make grt-part NUM_CORES=8``, on
the floorplan of fbfb84d, with up to 60 negotiation rounds of global
routing in place of 10.

Global routing did not converge. The overflow lies where it lay before,
between tile buffer 2's mouth and codebook 0's corner, where 4,219 cells
of the tile ring share 30 x 55 um with 1,600 cells of the lane
histograms, the histogram merge and the encoder at 58% density (50% on
the RTL before, with 1,000 such cells). Total wire grew from 817 to
910 mm (``runs/bfc_part_density_070.png``, overflow after 10 rounds).

.. code-block:: text

   Rounds      10    20    30    40    50    60    end
   Overflow   631   492   359    78    99   157    145

A probe of the same placement with up to 100 rounds stopped after 66 at
168 units (``GRT-0230``, the overflow may not increase any more).
Three placements were taken from the same floorplan to global route, each
in a build folder of its own with four threads. Two put a partial
blockage over the band during global placement only (the global placer
honours its density; the instance padding of ``set_placement_padding``
left the placement unchanged). The third raised the target density of the
global placement pass from 0.70 to 0.75.

============================================  ======  ======  ======  ==========
Placement                                     10      20      30      End
============================================  ======  ======  ======  ==========
target density 0.70 (the committed flow)      631     492     359     145 (60)
55% screen over x 138-172, y 84-132 um        128     71      67      stopped
40% screen over x 130-180, y 84-145 um        64      38      35      stopped
target density 0.75                           125     49      -       0 (29)
============================================  ======  ======  ======  ==========

The screens cut the band's density after global placement from 0.48 to
0.28 and 0.19. At 0.75 it falls only to 0.45, but the cells stay nearer
their nets (868 mm of wire) and the route ends without overflow after 29
rounds (``runs/bfc_part_density_075.png``, after 10 rounds). The clock
tree stage ends at setup +0.16 ps and hold met with placement parasitics.
The flow takes 0.75 for the global placement pass (308ace1).

The floorplan check then failed on the scan chains: 10,588 scan flops in
twenty chains of 529 to 530, over the 512 allowed. The partition now has
21 chains and scan ports (3fe3243, ec24216), and the top 132. That changes
the netlist, so placement and global routing were run again.

With 21 chains (``make grt-part NUM_CORES=12`` on ec24216) the target
density of 0.75 alone left 533, 270 and 155 units after 10, 20 and 30
rounds. A build with the 40% screen added, in its own folder on four
threads from the same floorplan, ended without overflow after 14 rounds
(860 mm of wire), and its results were taken into the build once the
screen was committed (2d1cdc0; its script is the trial's, comments
aside). The clock tree stage ends at setup +0.89 ps and hold met with
placement parasitics, and the floorplan check passes all 14 items.

.. code-block:: text

   PASS utilization: 51.8% (cells 10044, taps 63, macros 10861 over 40476 um2; target 47% to 53%)
   PASS scan_chains: 21 chains of 504 to 505 flops, 0 scan flops off the chains
   Total          3492232       1215032           34.79%             0 /  0 /  0

Detailed routing was started on it with 13 threads
(``make route-part NUM_CORES=13``), beside CI and the top's placement.
Its passes ended at the counts below, and it was still running when this
record was committed. After pass 5, 709 of the 885 markers lay in x 160
to 170 um, y 100 to 110 um, mostly M2 shorts between the tile ring's
nets and ``ram_data``, where the earlier route stalled (section 2). The
cells there fill 37% of the area, with the ring's gated clock buffers.
Four buffered nets of the ring (``place8137`` and its neighbours, BUFx2
and BUFx3) carry 57 to 88 loads each within about 12 x 10 um and take 254
of the markers, and two inverter nets with 42 and 70 loads another 93.
Why the screen left these loads packed together was not looked at.
Padding the ring's cells in detailed placement, which the legalizer
honours, has not been tried.

.. code-block:: text

   Pass         0       1      2      3      4     5     6     7     8     9
   Markers  38,975   9,910  8,432  1,757  1,055   885   749   665   572   449

The screens' boxes are placed by hand from the layout picture and not
derived from the floorplan, so a change of the floorplan needs them
checked again.

The partition's clock-tree views of this placement were written and the
top synthesized and placed on them with two threads (``make place-top
PART_VIEWS=cts NUM_CORES=2``), beside the detailed route, to see the
top's netlist with 132 scan ports in its floorplan. Placement repair ends
at +0.5 ps, and the floorplan check passes 18 of 19 items. Utilization
fails as before (58.4% against 57%), and the scan chains item passes with
132 chains.

.. code-block:: text

   FAIL utilization: 58.4% (cells 13129, taps 289, macros 7412 over 35663 um2; target 51% to 57%)
   PASS pin_sides: 2021 pins, 0 on a wrong edge or layer
   PASS scan_chains: 132 chains of 0 to 423 flops, 0 scan flops off the chains

The top's clock tree stage on the same views (``make cts-top
PART_VIEWS=cts NUM_CORES=2``) ends with setup at +0.5 ps and hold at
-1.6 ps (one outlier store's write data, RSZ-0064, 4,259 endpoints before
repair), with placement parasitics. The top was not routed.


7. Hot spot of the detailed route
=================================

The cells in the hot spot were counted on the global route's database
(``5_1_grt.odb``) in a box of x 158 to 172 um and y 98 to 112 um. Of
its 374 cells, 337 belong to ``u_tile_buffer`` and 245 of those are
AO221x1, the tile buffer's read multiplexer, which selects the word of one
of the five tile buffer macros. Of the multiplexer's 271 AO221x1 cells,
191 lie in the one 10 x 10 um bin from x 160 and y 100 um.

.. code-block:: text

   masters: AO221x1_ASAP7_75t_SL 245 BUFx24_ASAP7_75t_L 26 HB4xp67_ASAP7_75t_R 18 SDFHx1_ASAP7_75t_L 17 ...
   net 84 87 u_tile_buffer/net8141
   net 83 89 u_tile_buffer/net8136
   net 82 88 u_tile_buffer/net8135
   net 71 71 u_tile_buffer/_04262_

(Cell count in the box, then for each net its pins in the box and in
all.) The four nets with 82 to 89 loads are the select lines of the
multiplexer, buffered by placement repair (BUFx3 ``place8137`` and its
neighbours). Each bit's inputs come from the five macros along the south
edge, whose centres lie at x 90, 123, 155, 188 and 221 um, so every bit
is drawn to the same point above tile buffer 2, between its mouth and
codebook 0's corner. The cells fill only 37% of the box, but their pin
density (six pins on M1 for each AO221x1) is what the router cannot
resolve on M2. The density screen of section 6 did not move them, because
the multiplexer's cells are not placed by the global placer at all.
``bfc_lift_ring_cells`` (``flow/bfc_part/legalize.tcl``) holds every cell
on a tile buffer's pins at the mean x of those pins, in 48 rows above the
ring, and the tile buffers' data pins lie on their west edges (x 81.5,
114.2, 147.0, 179.7 and 212.4 um). Each multiplexer cell that joins
buffers 2 and 3 therefore gets x 163.3 um, and the legalizer spreads the
stack only locally.

A trial in a build folder of its own spread each group of cells with the
same pins evenly between its two middle pins, where a cell's distance to
its macro pins is least and does not change, and kept everything else.
It was judged at placement and global route only:

=============================================  ==========  ==========
Figure                                         Committed   Spread
=============================================  ==========  ==========
multiplexer cells in the fullest 10 um bin     191         63
signal pins in the fullest 5 um bin            618         546
setup after the tree (placement parasitics)    +0.89 ps    +0.73 ps
global route: rounds to no overflow            14          33
global route: wire length                      860 mm      881 mm
=============================================  ==========  ==========

Its detailed route was not run, since the committed route was still
running and two routers do not fit in the machine's memory. A trial that
only padded the multiplexer's cells by two sites and lowered the screen
to 15% over the bin left 186 of them in the bin, as the cells stay held
during global placement.

The router is now bounded at 28 passes (6e529b1), since its late passes
over this spot took 8 to 30 minutes each, one worker on the spot while the
others waited. The first ECO round routes the nets of the router's last
violations again, in at most 16 passes (f91731a). The route was started
again from the same global route with 13 threads and repeated the earlier
counts pass for pass, then went on:

.. code-block:: text

   Pass     17    18    19    20    21    22    23    24    25    26    27    28
   Markers  142   112   102    89    81    77    75    75    75    75    27    27

After pass 20, 85 of its 89 markers lay in the box above (49 M2 end-of-line
keep-outs, 14 shorts, 12 spacing). Pass 27, which the router names its
stubborn tiles pass, took the count from 75 to 27, and the run ended after
its 29 passes (0 to 28) in 5 h 29 min (peak 29.7 GB) with 27 markers on
23 nets, every one of them in the box (10 shorts, 7 M2 end-of-line
keep-outs, 6 spacing; 15 on M2).

The ECO rounds were started on it (``make eco-part NUM_CORES=14``). The
first round's own extraction of the routed database gives setup -184.3 ps
at SS (2,858 endpoints, TNS -95.8 ns, worst at tile buffer 3's write data
``wd_in[10]``) and hold -12.3 ps at FF. Its repair reaches -29.8 ps on 56
endpoints in its own estimate (worst at ``u_encoder/u_pipe_gate.u_icg/SE``)
with 552 cells added and 595 resized, and 503 hold buffers, with hold left
at -21.3 ps at tile buffer 2's ``wd_in[35]`` (RSZ-0064). The 21 nets of
the route's last markers lost their wires with the 1,446 nets that repair
changed. Its router stopped twice with DRT-1231 on pins of cells that
repair had not touched (``g_hist[0]``'s ``newer_word[32]`` scan input and
``u_tile_buffer``'s ``entries[913]`` data input); each time the script took
the net's wires off and started it again. The third attempt's passes
ended at 16,141, 4,771, 4,383, 3,455, 3,304, 3,255, 3,246 and 3,232
violations, so it was not converging to a clean route within its 16
passes when this record was committed, and where the violations lie was
not read. The script allows no fourth attempt.

8. Top global route on the clock-tree views
===========================================

The top of section 6 (RTL of ec24216, partition views from the clock-tree
stage of 2d1cdc0) was globally routed with the flow's 40 rounds on two
threads, beside the partition's detailed route (``make grt-top
PART_VIEWS=cts TOP_DEPS=none NUM_CORES=2``). Overflow in the reports that
the router writes every fifth round (gcells over capacity), against the
seventeenth pass on the finished views of the earlier RTL
(runs/top-seventeenth-pass.rst):

======  ==========  ================
Round   This run    Seventeenth pass
======  ==========  ================
5       10,162      10,078
10      1,663       2,205
15      3,829       154
20      3,511       80
25      1,338       28
30      772         15
35      758         3
======  ==========  ================

After round 35, 713 of the 758 gcells over capacity are horizontal and lie
over the east half of the die (x 250 to 550 um), with one long net
(``net18611``) in 136 of them and a codebook broadcast bit (``cb_data[156]``)
in 106. The final report, after 4 h 25 min of routing, gives 107 units
(M6 51, M5 23, M4 14), against 20 on the seventeenth pass, and 2,362 mm
of wire (2,138 mm):

.. code-block:: text

   M5             1355846        481873           35.54%             0 /  1 / 23
   M6             2267908        601829           26.54%             1 /  0 / 51
   Total         11140392       3594590           32.27%             3 /  3 / 107

Why the overflow rose again after round 10 was not looked at. The top
waits for the partition's final views in any case.


9. Write data strung through the ring
=====================================

The build folder was empty, so the flow was run from synthesis with the
spread of section 7 in ``bfc_lift_ring_cells`` (``make grt-part
NUM_CORES=12``). It repeated the trial: 63 multiplexer cells in the fullest
10 um bin, setup +0.73 ps and hold met after the tree, and a global route
without overflow after 33 rounds (881 mm). Its detailed route was started
and stopped after 40 minutes, once the global route's own timing had been
read.

That timing was read on ``5_1_grt.odb`` with global-route parasitics and
propagated clocks at SS, in a session of its own. It is far from the
placement estimate after the tree:

.. code-block:: text

   PATH slack -322.3 end u_tile_buffer/g_buffer[4].u_ram/u_macro/wd_in[1]
   PATH slack -130.1 end sts_busy$_SDFF_PP0_/D
   PATH slack -123.6 end g_hist[5].u_hist/u_bins/u_macro/wdata_in[7]
   PATH slack  -98.6 end u_tile_buffer/entries[174]$_DFF_P_/D
   PATH slack  -80.8 end u_hist_merge/queue[1][26]$_DFFE_PP_/D

The worst path's write data bit leaves its driver at x 148 um and reaches
tile buffer 4 (x 206 um) through four buffers at x 148, 21, 57 and 162 um,
with 293 and 313 ps on two of its wires. The timing-driven global
placement buffers long nets as it goes (2,846 buffers in 735 nets here),
and the split buffers at the channel mouths were only added ahead of
legalization, so the placer saw each write data net running through the
ring at the macro pins' height. In ``3_4_place_resized.odb`` those buffers
stand at y 41 to 66 um, inside the ring, and legalization moved each one
out to the nearest free rows, some west of the ring, keeping the chain's
order.

The split buffers are now made ahead of global placement, held there with
their output nets kept from buffer removal, and freed with the ring's
cells (``flow/bfc_part/global_place.tcl``, ``flow/bfc_part/place.tcl``).
``bfc_lift_ring_cells`` counts a macro pin behind a split buffer for the
cells on the buffer's input, so the ring's write drivers are held where
they were. The timing repairs after global routing are switched on again
(``SKIP_INCREMENTAL_REPAIR = 0``), since the first ECO round of section 7,
which had to make them on the routed database, changed 1,446 nets and its
router did not converge.

The same synthesis was placed and routed globally again with both changes:

========================================  ==========  ==========
Figure                                    Spread      Split first
========================================  ==========  ==========
buffers kept by global placement          2,846       2,420
utilization, floorplan check              51.8%       51.8%
multiplexer cells in the fullest bin      63          64
setup after the tree (placement)          +0.73 ps    +0.66 ps
global route: overflow at the end         0 (33)      56 (60)
global route: wire length                 881 mm      873 mm
setup on global-route parasitics          -322.3 ps   -137.6 ps
========================================  ==========  ==========

The spread's setup figure is the probe's above, with no repair on the
global route. The second one is where the flow's ``repair_timing`` started,
after ``repair_design`` had run on the global route.

The second global route's 56 units (49 on M4) lie in one column of gcells
at x 163.0 to 163.6 um, y 88 to 131 um, at the west edge of tile buffer
3's channel mouth, and the nets in them are mostly the tile ring's. Its
cause was not found. Repair on the global-route parasitics took setup from
-137.6 ps on 2,728 endpoints to -2.8 ps on 10, removing 33 buffers and
resizing 349 cells. Its hold repair then started from -107.9 ps on 593
endpoints, most of them at the lane histograms' SRAM inputs, where hold had
been met by the 15 ps margin after the tree, and it was still at -68.7 ps
(TNS -790.9 ps) after 620 iterations and about 75 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 2728 endpoints with setup violations.
       final |      33 |     349 |       93 |      9 |    41 |    +0.1% |   -2.825 |    -1712.4 |      -17.7 |     10 | g_quant\[5\].u_quant/s1_value\[10\]$_DFF_P_/SE
   [INFO RSZ-0046] Found 593 endpoints with hold violations.
         620 |      11 |      24 |            0 |    +0.6% | -68.709 | -790.857 | g_hist[4].u_hist/u_bins/u_macro/raddr_in[1]

The run was stopped there, before it wrote its database, for the fault of
section 10. The setup repair after global routing now keeps every buffer
(``SKIP_BUFFER_REMOVAL``, set by ``flow/bfc_part/route.tcl``), so that it
cannot take out the hold buffers that the tree stage put in. Whether that
shortens the hold repair has not been run yet.

10. Scan chains after the tree
==============================

The constraints check on the top placed on these views failed in both
modes with four chain ports untimed, ``scan_in[68]``, ``[89]``, ``[110]``
and ``[131]``, the 21st chain of each partition. The partition's views have
no timing arc on ``scan_in[20]``, because in the partition's tree database
that port drives nothing. The flow stitches 21 chains after global
placement, and the floorplan check reads that placement (21 chains of 504
to 505 flops), but the clock tree stage cuts the chains again in tree order
from a count of its own, which had stayed at 20:

.. code-block:: text

   Scan: chain 20 holds 505 flops
   Scan: chain 19 restitched in tree order, 530 flops

So every partition laid out since ec24216, the detailed route of section 7
included, has 20 chains of 529 to 530 flops, over the 512 allowed, and an
open ``scan_in[20]``. Both stages now take the count from the partition's
``scan_in`` ports (``flow/bfc_part/place.tcl``, ``flow/bfc_part/clock.tcl``).
No check sees chains after the tree before the final database, where the
scan shift simulation runs. The flow was started again from synthesis with
these changes (``make grt-part NUM_CORES=12`` on 7b479ba). Its tree stage
restitches 21 chains of 504 to 505 flops, and setup after the tree is
+0.66 ps with hold met on placement parasitics. Its global route was still
running when this record was committed.

11. Top global route on the new clock-tree views
================================================

The top of the same RTL was placed and given its clock tree on the
partition's clock-tree views of section 9's first run (``make cts-top
PART_VIEWS=cts TOP_DEPS=none NUM_CORES=2``): after the tree the flow's
repair leaves setup at -40.4 ps (an egress clock gate's enable) and hold
met, with 1,850 hold buffers, on placement parasitics. Its own cells fill
58.3% of its area (13,093 um2), over the floorplan check's 57%; 7,175 um2
of them are scan flops. The global route (``make grt-top``, one thread)
was read at the router's reports, in gcells over capacity:

======  ==========  ===============
Round   This run    Section 8's run
======  ==========  ===============
5       10,124      10,162
10      2,011       1,663
15      2,011       3,829
20      3,516       3,511
25      1,141       1,338
======  ==========  ===============

After round 15, 1,943 of the 2,011 gcells are horizontal, in bands over
the two east partitions, along the west edge of the south-east partition
and in the horizontal channel (``runs/bfc_top_cts_round15.png``, drawn by
``scripts/congestion_png.py``). The nets named most often are
``tile_scale`` (267), the codebook broadcast ``cb_data`` (157) and the
pass-through bus between ``u_pass_west``'s flops and their output
inverters (``_0269_`` and its neighbours, 135 and fewer each). Why the
route stays in these bands was not found. The run was still going when
this record was written.
