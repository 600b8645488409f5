====
Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and ideal clocks
before the clock tree; WNS and TNS are setup, hold is the worst hold slack.
Placement figures use placement parasitics. A dash means the run did not
reach that stage or did not measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - bench, commit 1c45fc1 and f887c57
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-histogram-readout.rst
   * - bench, commit ada7f26
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-scale-capture.rst
   * - trial synthesis and placement, build of 934f7cb
     - bfc_part
     - detailed placement
     - +75
     - 0
     - -1.2
     - -
     - -
     - 52.4%
     - trial-synthesis.rst
   * - trial placement, build of 6b3e800
     - bfc_top
     - global placement (detailed placement failed on one cell)
     - not meaningful
     - -
     - -
     - -
     - -
     - 54.5% of own area
     - top-outline.rst
   * - mutants, commits 6b3e800 and 8753ea8
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - yosys-readback.rst
   * - synthesis after the area changes
     - bfc_top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 56,108 own cells, 8,950.7 um2
     - top-area.rst
   * - merge and output queue depth
     - top RTL
     - unit synthesis, simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-timing.rst
   * - partition routing trials, floorplans of b2eaf3c to 0316208
     - bfc_part
     - global route (overflow; pin access on the turned column)
     - no violation placed
     - 0
     - 8,151 to 9,143 hold buffers
     - 10,152 to 22,997
     - -
     - 52.1 to 52.4%
     - part-route-channels.rst
   * - first pass, RTL 21b7a0a
     - bfc_top
     - clock tree, stopped in hold repair (RSZ-0060)
     - -2,287 placed
     - -147,462 placed
     - -299
     - -
     - -
     - 55.4%
     - top-first-pass.rst
   * - legalization over partitions, trial netlist 6b3e800
     - bfc_top
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
     - top-legalization.rst
   * - CI, commit f53d67c
     - flow
     - floorplan (make -j3)
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-serial-flow.rst
   * - partition, channels blocked, east strip open (64f4a5d's parent)
     - bfc_part
     - clock tree; global route probe
     - +0.9 placed, -46.6 after the tree
     - -81 after the tree
     - 50 hold buffers
     - 44,422 (3 iterations)
     - -
     - 52.0% utilization
     - part-channel-blockages.rst
   * - partition, channels and east strip blocked
     - bfc_part
     - global route, overflow
     - +0.2 after the tree
     - 0
     - 13 hold buffers
     - 18,096 (5 iterations)
     - -
     - -
     - part-channel-blockages.rst
   * - partition, ring logic fenced (64f4a5d)
     - bfc_part
     - global placement, GPL-0307
     - -
     - -
     - -
     - -
     - -
     - -
     - part-channel-blockages.rst
   * - top, gates split, chains restitched, pass stages fenced
     - bfc_top
     - clock tree; global route not finished
     - -61.5 placed, -895 after the tree
     - -14,685 placed
     - 93 hold buffers, -374 left
     - -
     - -
     - 57.4% own utilization
     - top-clock-gates.rst
   * - partition D3, MX tile buffers, ring cells moved before legalization
     - bfc_part
     - global route
     - -13.6 placed, -130.5 after the tree
     - -
     - -104 at FF, 231 hold buffers
     - 556
     - -
     - -
     - part-ring-logic.rst
   * - partition E2, ring cells held during placement (cc2c417 to 200a363)
     - bfc_part
     - detailed routing, ten passes (not ended)
     - +56.7 placed, +3.9 after the tree, -55.5 at global route
     - 0 placed
     - met after the tree, 1,687 hold buffers
     - 451
     - 33,242 after the first pass, 700 after the tenth
     - 52.1%
     - part-ring-logic.rst
   * - top, second pass (cc2c417 to 200a363)
     - bfc_top
     - global route
     - -57.7 placed, -1,090 after the tree
     - -2,189 placed
     - -327.8 after 12,379 hold buffers
     - 550,580
     - -
     - 57.4% own utilization
     - top-clock-gates.rst
   * - partition R1, committed flow of 05e762b, clean build
     - bfc_part
     - detailed routing, 8 passes; final report stopped (PSM-0069)
     - -245.9 routed and extracted
     - -69,041 routed
     - -27.3 at FF routed
     - 451
     - 713 after the eighth pass
     - -
     - part-routed.rst
   * - partition R2, ties at the channel mouths, short rows removed (33f024d)
     - bfc_part
     - GDS and full sign-off (SIGNOFF FAIL), no ECO stage
     - +34.5 placed, -168.7 routed at SS
     - 0 placed
     - -28.1 at FF (211 endpoints)
     - 313
     - 345 after the eighth pass; 22 DRC markers, 34 shorts and 8 opens
     - 52.1%
     - part-routed.rst
   * - top, third pass: placement step 1.02, clock trunk (dc9f963)
     - bfc_top
     - global route
     - -169.5 placed, -1,052 after the tree
     - -106,492 placed
     - -277.8 after 9,849 hold buffers
     - 363,988
     - -
     - 57.7% own utilization
     - top-trunk.rst
   * - top, soft blockages over the channels (not committed)
     - bfc_top
     - global placement failed (GPL-0305)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-trunk.rst
   * - top, fourth pass: outline from measured area, narrow west column (55cf99c to a6b1682)
     - bfc_top
     - GDS and full sign-off (SIGNOFF FAIL), router bounded to two passes
     - -374.6 placed, -2,580.3 routed at SS
     - -120,605 placed
     - -188.7 at FF after 4,102 hold buffers
     - 78,028
     - 45,583 after the second pass; 5,961 DRC markers, 551 shorts
     - 55.2% placed, 62.5% final own utilization
     - top-fourth-pass.rst
   * - partition R3, chain restitch mended, SRAM leaves by distance (752d3b2)
     - bfc_part
     - GDS and full sign-off (SIGNOFF FAIL), ECO stage killed for memory
     - -251.1 routed at SS
     - -
     - -15.8 at FF (76 endpoints)
     - 666
     - 676 after the eighth pass; 20 DRC markers, 70 shorts
     - 53.9%
     - part-routed.rst
   * - partition R3 with the ECO stage (30358f0)
     - bfc_part
     - ECO on the routed database, router bounded to eight passes after a restart
     - -66.5 at SS (own extraction)
     - -29,503
     - -27.8 at FF
     - -
     - 15,063
     - -
     - part-eco.rst
   * - top, fifth pass: frozen RTL, east units fenced, handshake pins centred (275199f)
     - bfc_top
     - global route (detailed route not run)
     - -1.0 placed, -996.9 after the tree
     - -1.0 placed
     - +8.0 placed, -100.2 after 9,660 hold buffers
     - 16,502
     - -
     - 55.3% placed own utilization
     - top-fifth-pass.rst
   * - make signoff from a clean checkout of 15ca6e2, partition after its ECO stage
     - bfc_part
     - GDS and full sign-off (SIGNOFF FAIL, 19 checks passed)
     - -66.5 at SS
     - -
     - -27.8 at FF (8 endpoints)
     - -
     - 7,796 router violations; 313 DRC markers, 68 shorts
     - 54.1%
     - clean-signoff.rst
   * - make signoff from a clean checkout of 15ca6e2, top fifth pass routed
     - bfc_top
     - GDS and full sign-off (SIGNOFF FAIL, 17 checks passed), router bounded to two passes
     - -1,317.4 at SS
     - -508,200
     - -180.4 at SS, -172.2 at FF
     - 16,502
     - 24,036 router violations; 3,646 DRC markers, 1,030 shorts
     - 62.1% final own utilization
     - clean-signoff.rst
   * - top, sixth pass: gate-copy enables rebuilt before the tree (20e71d5)
     - bfc_top
     - GDS, sign-off of timing, clocks, electrical and routing (DRC, LVS, IR not run)
     - -1.0 placed, -180.6 after the tree, -591.9 routed at SS
     - -8,408 after the tree, -90,920 routed
     - -264.8 at SS, -248.6 at FF routed
     - 16,982
     - 25,642 router violations
     - -
     - top-sixth-pass.rst
   * - rtl check on four databases of one synthesis, then the top synthesized with its register names kept (fae6b67, b582ea5)
     - bfc_top
     - synthesis (rtl check on it: pass)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-check.rst
   * - top, seventh pass: ingress fenced in the west column, grid for the partitions' current, trunk to the partitions' port registers, gate copies clustered locally (54012b9 and 786efff)
     - bfc_top
     - global route (detailed route not started: overflow)
     - -12.1 placed, -134.9 after the tree
     - -
     - +3.3 placed, +38.6 after the tree (SS)
     - 12,707
     - -
     - -
     - top-seventh-pass.rst
   * - narrower revision on the sixth pass's base database, through global route
     - bfc_top_narrow
     - global route (no detailed route)
     - -385.6 after the tree (SS)
     - -
     - -185.5 after the tree
     - 104,779
     - -
     - -
     - top-narrow.rst
   * - partition ECO stage, swaps kept and unchanged cells locked, on R3's routed database
     - bfc_part
     - detailed route, first pass (stopped in the second to free memory)
     - -251.1 before repair at SS
     - -97,762 before repair
     - -15.8 before repair at FF
     - -
     - 29,083 router violations after the first pass (3,673 nets rerouted)
     - -
     - part-eco-incremental.rst
   * - partition, free channel mouths, line buffer straps, tree buffers moved (5f5c5f6, bb33fbb)
     - bfc_part
     - global route (routed figures in the record)
     - +0.1 after the tree
     - -
     - +15.0 after the tree (margin met)
     - 163
     - -
     - 52.1% placed
     - part-mouths-grid-tree.rst
   * - top, eighth pass: east units 6 um clear of the partitions' edge, 16 um between the store stacks (reverted)
     - bfc_top
     - global route
     - -56.6 placed, -288.8 after the tree
     - -
     - +3.7 placed, +37.7 after the tree (SS)
     - 23,142
     - -
     - -
     - top-seventh-pass.rst
   * - bench on the outlier record path that travels with its tile (bench afc6ae7; outliers5 24.000 values a cycle)
     - top RTL
     - simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - tb/README.rst
   * - partition on the record path's RTL (7d19594), committed flow with 12.5 um tile channels
     - bfc_part
     - global route; detailed route stopped in its third pass (55,813 violations after the second)
     - -
     - -
     - -
     - 31,399
     - -
     - 9,726 um2 of cells at placement
     - part-tile-channels.rst
   * - partition, 16 um tile channels (d8a1380), and the ring reordered (dropped)
     - bfc_part
     - global route
     - -
     - -
     - -
     - 24,794; 24,422 reordered
     - -
     - 52.9% placed (CI flow)
     - part-tile-channels.rst
   * - partition outlines at 50%: 247.914 x 166.860 um and 241.488 x 171.450 um (not committed)
     - bfc_part
     - global route
     - -
     - -
     - -
     - 15,878 and 11,227
     - -
     - -
     - part-tile-channels.rst
   * - top, ninth pass: wire estimate at M6 and M7, column-to-column repeaters and drivers, build stores together, no rows in the store gap (5746e49, d8a1380)
     - bfc_top
     - global route
     - +2.5 placed, -361.4 after the tree
     - -26,706.7 after the tree
     - +1.0 placed, +40.6 after the tree (SS)
     - 163,406
     - -
     - 52.1% of the top's own area placed
     - top-ninth-pass.rst
   * - top, tenth pass: gap rows kept, 2.16 um stage fences, west column 12%
     - bfc_top
     - global route
     - +5.5 placed, -231.4 after the tree
     - -1,475.5 after the tree
     - +3.1 placed, +40.4 after the tree (SS)
     - 13,882 (11,824 in the west column)
     - -
     - 52.0% of the top's own area placed
     - top-ninth-pass.rst
   * - top, eleventh pass: west column 14%
     - bfc_top
     - global route (detailed route not started: overflow)
     - +15.9 placed, -113.0 after the tree
     - -2,429.0 after the tree
     - +1.9 placed, +40.4 after the tree (SS)
     - 7,252
     - -
     - -
     - top-ninth-pass.rst
   * - partition north row: codebooks in the ring's middle (E), 36-row spread (EC), ring mirrored (EM), codebooks flush east (A), all in 241.488 x 162.000 um
     - bfc_part
     - global route
     - -
     - -
     - -
     - 16,874; 16,532; 18,472; 10,435
     - -
     - -
     - part-north-row.rst
   * - partition at 50% (247.914 x 166.860 um): A's north row (R), histograms mirrored (VM), two histograms in the south row (V3, committed)
     - bfc_part
     - global route
     - no setup violations placed (R, V3)
     - -
     - -
     - 5,352; 4,069; 878
     - -
     - 49.9% placed (V3, `make floorplan-check-part`)
     - part-north-row.rst
   * - top, twelfth pass: each input slice beside its partition's pins, on the views of partition variant E's tree
     - bfc_top
     - global route (detailed route not started: hold after the tree)
     - no setup violations placed; +0.3 after the tree's setup repair
     - -
     - -93.6 after the tree's hold repair (10,171 endpoints before it, worst -435.3)
     - 2,170 (west column 11)
     - -
     - -
     - top-twelfth-pass.rst
   * - top, thirteenth pass: outline by the rule from the partition at 50% (599.616 x 374.760 um), on the committed partition's tree views
     - bfc_top
     - global route (detailed route not started: south corner, hold after the tree)
     - +37.9 placed, -17.2 after the tree
     - -32.2 after the tree
     - -73.8 after the tree's hold repair (9,365 endpoints before it)
     - 2,135 (east column's south corner 923)
     - -
     - 54.0% of the top's own area placed
     - top-twelfth-pass.rst
   * - partition V3, detailed route without a bound (stopped in pass 12 for the next floorplan)
     - bfc_part
     - detailed route, pass 11
     - -
     - -
     - -
     - 878
     - 600 router violations after pass 11 (29,080 after pass 0)
     - -
     - part-north-row.rst
   * - partition, ring cells held from 12 um above the ring over 48 rows (committed)
     - bfc_part
     - global route
     - +2.9 after the tree
     - -
     - +15.0 after the tree
     - 251
     - -
     - -
     - part-north-row.rst
   * - top, fourteenth pass: channels stepped back onto the snap grid (kept), top-level glue fenced in the east column (reverted)
     - bfc_top
     - global route
     - -168.7 placed
     - -307.2 placed
     - -14.4 after the tree's hold repair
     - 6,148 (beside the output stages 4,680)
     - -
     - -
     - top-twelfth-pass.rst
   * - partition, committed floorplan (ring cells clear of the mouths), detailed route without a bound (stopped in pass 4 at the end of the session)
     - bfc_part
     - detailed route, pass 3
     - -
     - -
     - -
     - 251
     - 1,881 router violations after pass 3 (V3 3,489)
     - 49.9% placed
     - part-north-row.rst
   * - top clock-tree probes V0 to V5 (tree builder alone; own trunk and column taps; balance to the partitions' port registers)
     - bfc_top
     - clock tree, before repair
     - -
     - -
     - -
     - -
     - -
     - -
     - top-clock-spine.rst
   * - top, fifteenth pass: own clk trunk and column taps, east-unit glue fenced (7acd8c3)
     - bfc_top
     - global route
     - +12.4 placed, -25.0 after the tree
     - -25.0 after the tree
     - +15.0 after the tree's hold repair (1,280 buffers)
     - 1,339 (M6 over the east partitions 1,193)
     - -
     - -
     - top-clock-spine.rst
   * - top, sixteenth pass: east registers of west-partition buses at their pins' height
     - bfc_top
     - global route
     - +10.8 placed, +1.0 after the tree
     - 0 after the tree
     - -11.4 after the tree's hold repair (TNS -46.3)
     - 1,259 (M6 1,053)
     - -
     - -
     - top-clock-spine.rst
   * - partition, routed to the router's end, ECO round, finish and sign-off run (1557cef flow, RTL 7d19594)
     - bfc_part
     - sign-off (SIGNOFF OPEN with --record, 22 checks passed)
     - -94.8
     - -1,663.6
     - -16.0 at FF
     - 251
     - 3 router shorts, DRC clean, LVS 1 short
     - 49.9% placed
     - part-north-row.rst
   * - partition, ECO rounds 2 to 4 on the routed partition, finish and sign-off run (flow of 94c025f, RTL 7d19594)
     - bfc_part
     - sign-off (SIGNOFF OPEN, 25 checks passed; open: slack, clocks, electrical)
     - -5.3
     - -6.0
     - +7.8 at FF (ECO stage)
     - 251
     - router 0, DRC and LVS clean
     - 49.9% placed
     - part-north-row.rst
   * - top seventeenth pass, finished partition's views, M6 reserve 10%, 40 global-route rounds (flow of 90b4b8b)
     - bfc_top
     - global route; detailed route, passes at 67,369, 22,281 and 19,837 violations, not finished
     - -4.6 after the tree
     - -
     - -12.9 after the tree's hold repair (TNS -141.5)
     - 20 (1,413 after 10 rounds)
     - -
     - -
     - top-seventeenth-pass.rst
   * - partition laid out again on the RTL of 2dfcd31 (held histogram symbols, new write-queue admission, busy), synthesis to detailed route
     - bfc_part
     - detailed route (running at this record)
     - +1.7 after the tree; -109 at global route
     - -
     - +15.0 after the tree
     - 239
     - -
     - 50.6% placed
     - part-relayout.rst
   * - top on the RTL of 2dfcd31 (spread record queues, tile credit on transfer), partition views from the relayout's clock tree, synthesis to the clock tree
     - bfc_top
     - clock tree
     - +7.6 placed
     - -
     - -
     - -
     - -
     - 56.5% of own area placed
     - part-relayout.rst
   * - bench ``test=worst`` with the noise case (eight tiles, noise of 28 steps, 201 output bits a beat), commit 15d327f: 24.000 values a cycle, 22.036 on the RTL of 95830ea
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - top-outlier-stack.rst
   * - top on the RTL of 23a4474, outlier stores in the inner stack, build stores at the top of the outer one (2e12177), clock-tree views, to the tenth global-route round
     - bfc_top
     - global route, stopped
     - -90.1 after the tree (flow's repair), -156.3 sign-off mode
     - -
     - met by the flow's repair, 1,930 hold buffers
     - 10,757 after 10 rounds (7,011 in the east column)
     - -
     - 58.5% of own area placed
     - top-outlier-stack.rst
   * - top as above with the build stores at the foot of the outer stack
     - bfc_top
     - global route
     - -47.1 after the tree (flow's repair), -93.1 sign-off mode
     - -
     - +15.0 flow's repair, -32.6 sign-off mode, 2,175 hold buffers
     - 10,218 after 5 rounds, 2,003 after 10 (91 in the east column), 87 after 40
     - -
     - 58.5% of own area placed
     - top-outlier-stack.rst
   * - partition, RTL of 2dfcd31, detailed route again with ten threads from the relayout's global route, stopped after pass 23
     - bfc_part
     - detailed route, stopped
     - -
     - -
     - -
     - 239 (global route)
     - 188 router markers
     - 50.6% placed
     - part-relayout.rst
   * - partition floorplans at global route: mouths 5.4 um deep to 5.0 um past the corner; 8.1 to 5.0; 5.4 to 10.0 (committed, fbfb84d); codebook channels of 9.0 um
     - bfc_part
     - global route
     - +1.8, +0.0, +2.2, +0.1 after the tree
     - -
     - +15.0, -1.1, +15.0, +11.6 after the tree
     - 115, 174, 43, 8,670
     - -
     - 50.7%, 50.6%, 50.6%, 50.7% placed
     - part-relayout.rst
   * - bench on the lane histogram with slots (6b85c07) and the set-lanes part of test=worst (60254d6)
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-set-lanes.rst
   * - partition, RTL of 6b85c07, floorplan of fbfb84d, up to 60 global-route rounds; probe of the same placement to 100 rounds
     - bfc_part
     - global route
     - +0.23 after the tree
     - -
     - +15.0 after the tree
     - 631 after 10, 78 after 40, 145 at 60; 168 at the probe's stop after 66
     - -
     - -
     - part-relayout.rst
   * - partition, RTL of 6b85c07, placements: 55% and 40% screens over tile buffer 2 (at 0.70), target density 0.75 (308ace1)
     - bfc_part
     - global route
     - +0.18, +0.66, +0.16 after the tree
     - -
     - +10.7, +15.0, +15.0 after the tree
     - 67 and 35 after 30 (stopped), 0 after 29
     - -
     - -
     - part-relayout.rst
   * - partition, 21 scan chains (ec24216): density 0.75; 0.75 with the 40% screen (2d1cdc0, taken)
     - bfc_part
     - global route; detailed route on the second
     - +0.22, +0.89 after the tree
     - -
     - +15.0, +15.0 after the tree
     - 155 after 30 (stopped); 0 after 14
     - 665 and 449 router markers after passes 7 and 9; rerun bounded at 28 passes (6e529b1): 112, 89 and 75 after passes 18, 20 and 24, 27 at its end after pass 28, all in the read multiplexer's spot
     - 51.8% placed
     - part-relayout.rst
   * - partition as above, read multiplexer's cells spread between their two middle pins (trial, not committed)
     - bfc_part
     - global route
     - +0.73 after the tree
     - -
     - +15.0 after the tree
     - 0 after 33
     - -
     - -
     - part-relayout.rst
   * - top, RTL of ec24216 (132 scan ports), placed on the partition's clock-tree views of 2d1cdc0
     - bfc_top
     - global route (40 rounds, two threads)
     - +0.5 (placement repair), +0.5 after the tree
     - -
     - -1.6 after the tree (flow's repair)
     - 107 after 40 rounds (M6 51), 1,725 after 10, east half
     - -
     - 58.4% of own area placed
     - part-relayout.rst
   * - partition, RTL of ec24216, read multiplexer spread between its middle pins, from an empty build
     - bfc_part
     - global route; detailed route stopped after 40 minutes
     - +0.73 after the tree; -322.3 on global-route parasitics (own probe, tile buffer 4's write data)
     - -
     - met after the tree
     - 0 after 33
     - -
     - 51.8% placed
     - part-relayout.rst
   * - partition as above with split buffers ahead of global placement and repair after global routing (aec95ae)
     - bfc_part
     - global route with repair; stopped in the hold repair
     - +0.66 after the tree; -137.6 before and -2.8 after the setup repair on global-route parasitics
     - -
     - -107.9 at the start of the hold repair, -68.7 when stopped
     - 56 after 60 (M4 49), one column of gcells
     - -
     - 51.8% placed
     - part-relayout.rst
   * - top, shift mode on its clock-tree database (partition's clock-tree views of the run above)
     - bfc_top
     - clock tree, timing read only
     - -2,952.2 (test_mode into clock gates), met after 7057545
     - -
     - -32.8 (u_pass_west)
     - -
     - -
     - -
     - top-shift-timing.rst
