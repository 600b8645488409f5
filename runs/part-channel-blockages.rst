=============================================
Partition: blocked macro channels and ring
=============================================

The row of tile buffers overflowed in every global route so far
(runs/part-route-channels.rst). The congestion report of the row with
15 um channels named predictor and encoder nets next to ``ram_data``:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: net:u_predict/_0392_ net:u_predict/_0449_ net:u_predict/r_raw\[0\]
        comment: capacity:0 usage:3 overflow:3
        bbox = (93.4800, 37.0500) - (94.0500, 37.6200) on Layer -

The placer filled the channels between the macros with logic whose nets can
only run east-west across the macros, where M2 to M4 are blocked and M5 is
vertical. Each channel now carries a hard placement blockage
(``flow/bfc_part/floorplan.tcl``), with 12.5 um channels at the tile
buffers, 9 um at the line buffers and 6.5 um at the north row. The blockage
stops at the macro's edge, because the macro placer that runs after the
script counts an overlap twice and stopped with MPL-0065 on the first
try. Taps in the channels are removed (``flow/bfc_part/pdn.tcl``), since
the legalizer's row check failed on them (DPL-0004, 6,363 taps and end
caps). Repair buffers that land in a channel or on a macro are moved to the
nearest free edge before each legalization (``flow/common/legalize.tcl``,
now shared with the top); without that, 356 and then 158 wire buffers
failed to legalize (DPL-0034).

With the channels blocked, the partition placed with no setup violation
(WNS +0.9 ps) and passed every floorplan check (utilization 52.0%). After
the tree, with the chains restitched in tree order, hold repair inserted 50
buffers (8,884 before), and setup was -46.6 ps on 4 endpoints. A global
route of the placed database with three extra iterations still overflowed:

.. code-block:: text

   M2              734027        307593           41.90%             5 /  0 / 28944
   M4              749998        229463           30.60%             4 /  0 / 15428
   Total          3160514       1005057           31.80%             9 /  5 / 44422

Of the overflow, 20,602 units lay in zero-capacity GCells over the tile
buffers, and 15,533 report entries named ``u_tile_buffer/ram_data``. The
read multiplexer's gates had been placed east of the ring at the height of
the pins they read:

.. code-block:: text

   u_tile_buffer/ram_data\[275\]: .../g_buffer\[2\].u_ram/u_macro/rd_out[19]@(121.1,6.6) u_tile_buffer/_1109_/B1@(230.4,7.1)
   u_tile_buffer/ram_data\[537\]: .../g_buffer\[0\].u_ram/u_macro/rd_out[25]@(62.7,8.4)  u_tile_buffer/_1093_/A2@(200.3,8.5)

so each read bit ran straight through the macros. The strip east of the
ring was then blocked up to the ring's top as well, with the place density
raised from 0.60 to 0.70 for the smaller free area (66.5% of it used).
That run placed and built its tree with setup met (+0.2 ps) and 13 hold
buffers, but the flow's global route still overflowed, 18,096 units after
five extra iterations, 17,539 of them in zero-capacity GCells and 20,019
report entries on ``ram_data``. The gates had moved to the west strip, again
at the height of their pins:

.. code-block:: text

   u_tile_buffer/ram_data\[543\]: .../g_buffer\[0\].u_ram/u_macro/rd_out[31]@(62.7,10.1) u_tile_buffer/_1079_/A2@(13.1,10.7)
   u_tile_buffer/ram_data\[285\]: .../g_buffer\[2\].u_ram/u_macro/rd_out[29]@(121.1,9.5)  u_tile_buffer/_1084_/B1@(3.2,9.6)

The global placer minimizes wire length only, and any open area beside the
row at pin height draws the multiplexer. A fence that held the tile ring's
logic (1,094 cells) in an 8 um strip north of the ring, with the east strip
open again, made global placement diverge (GPL-0307, HPWL +51%), and the
session ended there. The committed floorplan is the one with the east strip
blocked, which places and builds its tree but does not route. The next
candidates are a fence that global placement can converge with (wider, or
the multiplexer's gates only) and a blockage over the open area west of
the ring at the ring's height.

=====================================  ============  =============  ==========================
Run                                    Placed WNS    Hold buffers   GRT overflow
=====================================  ============  =============  ==========================
row, 15 um channels, open              0 ps          8,884          18,272
channels blocked, east strip open      +0.9 ps       50             44,422 (3 iterations)
channels and east strip blocked        +0.9 ps       13             18,096 (5 iterations)
ring logic fenced, east strip open     GPL-0307      not reached    not reached
=====================================  ============  =============  ==========================

Not run: detailed routing, GDS and sign-off of the partition.
