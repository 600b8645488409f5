==========================================
Partition: tile ring logic north of the ring
==========================================

The committed partition floorplan of the previous pass (channels and the
strip east of the ring blocked) placed, but its global route overflowed
because the read multiplexer sat west of the ring at the height of the
tile buffers' pins (runs/part-channel-blockages.rst). CI also failed on
it, in the early sign-off check of the placed database:

.. code-block:: text

   FAIL  placement    1 of 2 items passed, 10 s
           fail tapped_rows: 35.773 % (at most 2), of the rows lie over 30 um from a tap, as a row at (57.08, 31.32)

The taps in the blocked channels had been removed so that the legalizer
accepted them, which left the rows under the channels without taps. The
rows are now cut where they cross a hard blockage before the taps go in
(``flow/bfc_part/floorplan.tcl``), so no row lies under a channel, and the
taps are no longer removed. The early check's placement item passes on
every run below.

Five runs followed, each from the same netlist (build of cc2c417's RTL,
frozen at 21b7a0a). Global-route figures of the first four are from a
probe with three extra iterations on the placed database; the last column
is the flow's own global route with ten.

==========  =======================================================  ==========  ============  =============  ===================
Run         Change                                                   Placed WNS  After tree    GRT, 3 iter.   GRT, flow (10)
==========  =======================================================  ==========  ============  =============  ===================
B           previous pass: channels and east strip blocked            +0.9 ps     +0.2 ps       18,096 (5)     -
D1          tile buffers in MX (read pins toward the band)            -           -             10,296         -
D2          D1, ring cells lifted once after global placement         -           -             13,108         -
D3          D1, ring cells moved north before each legalization       -13.6 ps    -130.5 ps     7,119          556
E           R0, one buffer a macro pin on shared nets, D3's move      -95.4 ps    -134.5 ps     9,709          stopped
E2          E, ring cells held north of the ring during placement     +56.7 ps    +3.9 ps       -              303, then 451
==========  =======================================================  ==========  ============  =============  ===================

D1 turned the tile buffers to MX so that their read pins, the lower 37 um
of the macro in R0, face the band between the rows. The read bits then
routed, but the write drivers were placed west of the ring at the height
of the write pins, and the congestion report named them:

.. code-block:: text

   u_tile_buffer/net7114: .../g_buffer\[2\].u_ram/u_macro/wd_in[24]@(121.112,38.94)
       .../g_buffer\[1\].u_ram/u_macro/wd_in[24]@(91.892,38.94)
       .../g_buffer\[0\].u_ram/u_macro/wd_in[24]@(62.672,38.94)
       u_tile_buffer/place7115/Y(BUFx5_ASAP7_75t_L)@(7.395,40.905)

D3 moved every cell on a tile buffer's signal net that lies below the
ring's top into the band north of it, above the mean of its pins, before
each legalization (``flow/bfc_part/legalize.tcl``). Its global route
converged to 556 units in the flow's ten iterations (24 minutes), but in
MX the clock and address pins are at the bottom of the macro, 85 um from
any leaf of the tree: the tile buffers were clocked 70 to 125 ps after the
flops, hold repair needed 231 buffers and left -104 ps at the fast corner.

E went back to R0 (clock and address pins at the top) and gave every pin
of a net that reaches several macros (the ring's write data and address,
the codebooks' broadcast) a buffer of its own at the mouth of its channel,
851 buffers, so that no such net runs along a row of pins. Its placed
timing showed the cost of moving the ring's cells after placement: the
encoder had been placed beside the multiplexer's first position, west of
the ring, and the read path ran back across the partition:

.. code-block:: text

   125.7  796.5 v u_tile_buffer/_1123_/Y (AO222x2_ASAP7_75t_SL)
   153.0  949.6 v u_tile_buffer/place7461/Y (BUFx12f_ASAP7_75t_SL)
   201.7 1151.3 v u_tile_buffer/_1124_/Y (AO221x2_ASAP7_75t_SL)
   138.2 1289.5 v u_encoder/place7128/Y (BUFx12f_ASAP7_75t_SL)
   ...
  -134.5   slack (VIOLATED)   u_encoder/lookup_symbols[14]$_DFF_P_/D

E2 moves the ring's 529 cells north of the ring before global placement
and holds them there (FIRM) while it runs (``flow/bfc_part/global_place.tcl``),
so that the encoder and the predictor are placed around them; they are
freed again for repair and legalization. After the tree setup was met
(+3.9 ps, 6 buffers inserted) and hold was met with 1,687 hold buffers.

The SRAM clock pins now join the leaf of their net with the least sum of
arrival error against the median leaf and distance (1 ps a micron). In D3,
with arrival alone within 80 um, a codebook was clocked late; at the top the
nearest leaf had clocked an output stage 350 ps after its flops.

E2 placed with setup met (+56.7 ps, ``scripts/report_timing.tcl`` on the
placed database of a clean checkout of cc2c417, which also passed every
item of the CI flow's checks). Its first global route ended at 303 units
of overflow after 18 minutes, and then spent over an hour in the flow's
incremental routes after repair. Two causes were found in the log:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/10
   ...
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: global_route.tcl, 121 GRT-0116

The router takes the clock tree's non-default rule off one net each time
its extra iterations leave overflow, and starts them again (6 of the 46
nets in 75 minutes), and the flow's incremental routes carry no
``-allow_congestion``, so the stage stopped on the overflow meant for the
detailed router. ``flow/common/route.tcl`` now takes the rules off before
routing and adds ``-allow_congestion`` to incremental routes. With those,
the global route took 6 minutes and ended at 451 units. Timing repair with
global-route parasitics then worked through 2,786 endpoints at about one a
second with WNS held at -55.5 ps (``u_hist_merge/queue``), so this pass
skips it and leaves the misses to an ECO on the routed database.

Detailed routing of E2 (8 threads, at most 20 passes) had not ended when
the session closed. The violation count after each pass:

=====  ==========
Pass   Violations
=====  ==========
0      33,242
1      7,833
2      7,424
3      1,679
4      1,022
5      897
6      859
7      750
8      722
9      700
=====  ==========

The first pass took about 30 minutes and each later one about 20, with the
count falling by under 5% a pass from the fifth on, so the bounded router
would have ended with several hundred violations. No routed database was
written, and where the remaining violations lie was not read.
