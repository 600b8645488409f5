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
