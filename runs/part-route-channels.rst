========================================================
Partition: global-route overflow beside the tile buffers
========================================================

The first partition run past its clock tree (build of commit f3ce2e2's
parent, RTL of b2eaf3c) did not converge in global routing. After 20 of
its 30 extra iterations it was stopped. A separate global route of the same
``4_cts.odb`` with five extra iterations gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              738391        294232           39.85%             7 /  2 / 16381
   M3              971297        379424           39.06%             2 /  5 / 1203
   M4              753447        150589           19.99%             5 /  1 / 4872
   M5              710225         72613           10.22%             0 /  5 / 541
   Total          3173360        896858           28.26%            14 / 13 / 22997

Usage was low on every layer, and 20,236 of the 21,536 overflow units lay
in GCells of zero capacity, all between x = 90 and 212 um and below
y = 85 um. That is the row of the five tile buffers (``fakeram_256x128``,
16.72 x 84.0 um), which obstruct M1 to M4 and have all pins on their west
edge. The nets named in the report are the tile buffers' ``ram_data`` and
the outlier packer's. Each channel west of a tile buffer was 9.6 um wide,
of which the 4 um halos leave 1.6 um, and it has to take all 256 data bits
of its macro up to the middle band, because nothing crosses the row on M2
to M4.

The clock tree step also inserted 8,884 hold buffers (+3.2% area). Of
their loads, 2,639 are scan-in pins and 2,705 other hold buffers, so most
of them mend shift paths between neighbours on different clock leaves. They
add to the crowding but were not the cause of the overflow.

Three floorplans were tried, each judged by a global route of its
``4_cts.odb`` with five extra iterations:

===================================================  ===============  ===================  =========================
South macro row                                      Total overflow   In zero-capacity     Main nets
                                                                      GCells
===================================================  ===============  ===================  =========================
row over 70% of the core, 9.6 um channels            22,997           20,236 of 21,536     ``ram_data``, outlier packer
row over 86% of the core, 15 um channels             18,272           17,066               ``ram_data``, outlier packer
the same with soft blockages in the channels         21,737           21,440               ``ram_data`` (15,594)
===================================================  ===============  ===================  =========================

The flow's own global route did not converge in any of them (stopped after
20, 30 and 27 of 30 extra iterations). Wider channels were not the cure.
``ram_data`` is each tile buffer's read word, and bit ``i`` of the five
words meets in one AND-OR gate of the read multiplexer. The five pins of a
bit lie at the same height on five west edges, so every such net wants to
run east-west through the row, and M2 to M4 are blocked there.

The fourth floorplan turns the tile buffers (R90) and stacks them in a
column, pins facing south into channels of their own. Bit ``i`` of all five
words then lies at the same x, so its nets run north-south on M5, which
is free over the macros, and the channels become east-west corridors for
the rest of the logic. The macros are put on the site and row grid, since
the legalizer stopped with ``bad optional access`` on the first attempt,
whose column was off the row grid.

Turned column: result
=====================

The column floorplan placed and built its clock tree (no setup violation
after placement, 8,151 hold buffers after the tree). A global route of its
``3_place.odb`` with five extra iterations, before the tree, gave:

.. code-block:: text

   M2              738180        289345           39.20%             4 /  0 / 1163
   M3              977485        333216           34.09%             1 /  5 / 7991
   M4              748893        166415           22.22%             4 /  0 / 934
   M5              713511         72197           10.12%             0 /  2 / 64

The overflow fell from about 20,000 to 10,152, now mostly on M3 over the
column (y = 80 to 100 um), where M3 is blocked and M5 is nearly empty.

The flow's global route of the column stopped before routing, in pin
access, on one pin of each tile buffer:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_buffer/g_buffer\[0\].u_ram/u_macro/rd_out[0] (fakeram_256x128).

``rd_out[0]`` is the pin next to the turned macro's corner (216.660 to
216.684 um, on the macro's south edge at y = 8.640 um, 0.048 um from its
east edge). Every other pin found an access point. The cause was not found
in this session, so the partition has no routed database yet. Candidates
are the mirrored turn (MYR90), which puts that pin at the west end of the
edge, and a column edge off the row boundary, where the M2 rail runs.

Figures of the runs:

==========================================  ========================  ===============================
Run (build of)                               Stage reached             Result
==========================================  ========================  ===============================
row, 9.6 um channels (b2eaf3c)               global route, stopped     overflow did not converge
row, 15 um channels (f3ce2e2)                global route, stopped     overflow did not converge
row, soft blockages (7436326)                global route, stopped     overflow did not converge
column (floorplan of 0316208)               global route, failed      DRT-0073 on 5 pins
==========================================  ========================  ===============================

A pin-access test on the column's floorplan database (``pin_access`` after
turning the five macros) failed on ``rd_out[0]`` in every turned
orientation (R90, MYR90, MXR90, R270) and with the column moved by half a
row. The turn has a second fault that decided against it: the macro's
supply bars are on M4 along its long side, so turned they run north-south,
parallel to the partition's M5 straps, and the grid can no longer reach
them on M5, the partition's top layer. The floorplan went back to the row
with 15 um channels, and global routing now hands its remaining overflow to
the detailed router (``-allow_congestion``, at most 20 detailed-routing
iterations).
