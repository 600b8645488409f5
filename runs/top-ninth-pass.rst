==============================================
Top: ninth to eleventh pass, channel repeaters
==============================================

The seventh pass (runs/top-seventh-pass.rst) ended global routing with
12,707 units of overflow. This pass traces that overflow to the nets that
cause it, on the seventh pass's databases, and is the first top built on
the RTL freeze of 7d19594 (the outlier record path). It runs on the
partition's views written from the rebuilt partition's clock-tree stage
(``PART_VIEWS=cts``, port registers clocked at 409.2 ps at SS, against
373.5 ps in the routed partition of record), so that the top
could start while the partition was routed.

1. Where the overflow came from
===============================

Every overflow entry of the seventh pass's congestion report was assigned
to an area, and each of its nets was followed through buffers and
inverters to the cells at its ends (a script in a scratch session on
``5_1_grt.odb``):

==========================================  ========  ====================================================
Area                                        Overflow  Nets, by entries
==========================================  ========  ====================================================
over the east partitions beside the         3,125     pass-through bus 9,214, ``u_part2`` and ``u_part0``
horizontal channel (x 300-495, y 140-220)             ``enc_data`` 9,883, ``olr_data`` 5,020,
                                                      ``hist_data`` 2,580
east column's west edge (x 495-540,         2,723     egress and ``enc_data`` 1,814, pass-through bus
y 140-210)                                            1,654, builder 1,090
between the store stacks (x 540-590,        2,365     the builder's own nets 11,382 of about 14,000
y 40-110)
east column's south corner (x 490-560,      2,217     register port 3,731, pass-through bus 1,993
y 0-40)
==========================================  ========  ====================================================

The pass-through bus was in three of the four areas, although its pins,
its two stages and the stages' fences all spread evenly over the whole
height of the block. Its bits zigzagged:

.. code-block:: text

   u_pass_west.out_data[140] (4,98) -> BUFx3 (5,98) -> BUFx16f (9,98)
     -> BUFx16f (141,174) -> BUFx3 (261,99) ... -> BUFx16f (265,98)
     -> BUFx16f (264,119) -> BUFx16f (420,173) -> INVx1 (537,99)
   u_pass_west.out_data[11] (4,16) -> BUFx3 (82,6) -> BUFx3 (265,15) ...
     -> BUFx12f (384,5) -> BUFx12f (456,5) -> SDFHx1 (537,15)

repair_design estimates signal wires at the platform's 32 ohm/um, the
average of the lower layers, and so buffered the 530 um bits about every
50 um. Those buffers fall over the partitions, where there are no rows, and
the legalizer moves each to the nearest free edge, which for most bits is
the horizontal channel (y 171 to 183 um) or the south band (y 1 to 9 um).
The wire then runs to the channel and back. The partitions' streams
across the east partitions were buffered the same way. Over a partition the
top can only use M6 and M7, at 12 ohm/um.

The builder's cells lay in the 10 um gap between the two store stacks, at
the pins of the key store, which stood in the outer stack.

2. Changes
==========

* ``flow/bfc_top/parasitics.tcl`` (the flow's ``LAYER_PARASITICS_FILE``)
  estimates signal wires at M6 and M7, in every stage that reads the
  estimate, and ``flow/bfc_top/detail_place.tcl`` reads it again after the
  flow's detailed placement step, which reloads the platform's.
* ``flow/bfc_top/repeaters.tcl``, after global placement, gives each net
  from the west column to the east column one repeater (BUFx12f) in the
  vertical channel at the mean height of its ends, so that each half
  crosses one partition straight at its own height. Buffers and inverters
  that global placement left between the columns on such a net are pulled
  next to their loads first. 580 nets got a repeater (the 513 of the bus
  and 67 from the ingress to the egress), and 1,828 cells were pulled.
  The first version made the repeaters dont_touch, and repair_design then
  stopped on the nets into them (RSZ-3006). This pass's database was
  mended in a scratch session, which cleared dont_touch on the 513
  repeaters named ``channel_repeater*`` and resumed the flow at
  repair_design; the 67 that insert_buffer had named inside ``u_egress``
  and ``u_ingress`` kept it. The committed script sets none, so a rebuild
  differs from this pass in those 67 cells.
* ``flow/bfc_top/floorplan.tcl`` puts both build stores in the inner stack
  and the four outlier stores in the outer one, and removes the rows of the
  gap between the stacks. A placement blockage in the gap was first tried;
  global placement subtracted its area (1,410 um2) from the free area of
  every fence, so the 4 um fences of the pass-through stages got a target
  density of -4.98 and placement diverged (GPL-0305).

3. Results
==========

The first run of this pass placed the repeaters alone. repair_design then
still buffered the half from the west stage to the repeater, since the
stage's flop or inverter cannot drive 260 um of M6, and the legalizer put
676 of those buffers into the horizontal channel. The second run adds a
BUFx12f beside each net's driver (``column_driver``), and is the one
routed globally. The placement was measured by cell area in each zone
outside the partitions, and the buffers of repair_design (``wire``) in the
horizontal channel:

==========================  ===============  ===============  ===============
Zone                        Seventh pass     Ninth, first     Ninth, second
==========================  ===============  ===============  ===============
horizontal channel          3,403 cells,     1,222 cells,     365 cells,
                            710 um2          193 um2          68 um2
south band                  1,850, 353 um2   1,117, 171 um2   871, 135 um2
vertical channel            3,699, 471 um2   1,931, 306 um2   1,706, 273 um2
``wire`` buffers in the     2,373            1,001            144
horizontal channel
buffers of repair_design    4,673 in 1,966   2,531 in 652     392 in 111
                            nets             nets             nets
==========================  ===============  ===============  ===============

The table compares the stages of the second run with the seventh pass.
Timing is from ``scripts/report_timing.tcl`` at SS with placement
parasitics, on the new estimate for this pass:

================================  ==============  ==============
Figure                            Seventh pass    Ninth pass
================================  ==============  ==============
Placed setup WNS                  -12.1 ps        +2.5 ps
Placed hold WNS                   +3.3 ps         +1.0 ps
Setup WNS after the tree          -134.9 ps       -361.4 ps
Setup TNS after the tree          (not kept)      -26,706.7 ps
Hold WNS after the tree           +38.6 ps        +40.6 ps
Global route overflow             12,707          163,406
================================  ==============  ==============

The pass-through bus left the channels, but global routing overflowed
more than ten times as much, 98,846 of the report's units in the east
column's south half (x 525 to 575 um, y 25 to 125 um). Its nets there are
the builder's (``u_huff.u_count`` 109,716 entries, ``u_depth`` 35,026,
``u_tree`` 32,573). Cell area in 12.5 by 25 um bins of the east column was
at about 80% of each bin in both passes, and up to 98% beside the inner
stack in this one. The gap's rows had taken about 1,170 um2 of cells in the
seventh pass, and without them the builder's cells were packed around the
two build stores. The worst paths after the tree also lie in the east
column (``u_egress`` ``ring_read`` to ``reader_left``, 14 levels, and
``u_huff.u_depth``, 17 levels).

So the east column is too full for its units: about 9,400 um2 of cells
at 80% of the rows that its SRAMs leave. Detailed routing was not started.

4. Tenth pass
=============

The tenth pass gave the east units more rows: the gap between the store
stacks kept its rows, the pass-through stages' fences shrank from 4 to
2.16 um (one flop a row; they were three quarters empty), and the west
column took 12% of the columns instead of 15% (10.854 um). Together that
is about 2,400 um2 more rows for the east units. The build stores stay in
the inner stack.

================================  ==============  ==============  ==============
Figure                            Seventh pass    Ninth pass      Tenth pass
================================  ==============  ==============  ==============
Placed setup WNS                  -12.1 ps        +2.5 ps         +5.5 ps
Placed hold WNS                   +3.3 ps         +1.0 ps         +3.1 ps
Setup WNS after the tree          -134.9 ps       -361.4 ps       -231.4 ps
Setup TNS after the tree          (not kept)      -26,706.7 ps    -1,475.5 ps
Hold WNS after the tree           +38.6 ps        +40.6 ps        +40.4 ps
Global route overflow             12,707          163,406         13,882
================================  ==============  ==============  ==============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1404238        573265           40.82%             3 /  0 / 281
   M3             1798752        661612           36.78%             0 /  7 / 4358
   M4             1367270        526498           38.51%             5 /  1 / 644
   M5             1355120        385144           28.42%             0 /  5 / 2909
   M6             1900618        639809           33.66%             5 /  1 / 3374
   M7             2819021        278711            9.89%             1 /  6 / 2316
   Total         10645019       3065039           28.79%            14 / 20 / 13882

The east column is nearly clear: about 850 units are left there, at its
south corner. The overflow moved to the west column, 11,824 units between
y 75 and 175 um, 9,396 of them vertical, on the ingress's nets (38,192
entries) and the input pins' (3,682). The column had lost a fifth of its
vertical tracks, about 490 in all, and the overflow averages 54 tracks a
gcell row there, so the column needs about 11% more width than 10.854 um.
The worst paths after the tree moved with it: ``u_ingress`` ``hold_valid``
to ``next_sequence`` (-231.4 ps, 14 levels) and the credits from the
egress to the ingress (-123.4 ps). Total wire demand fell from 3,888,176
in the ninth pass to 3,065,039 units, below the seventh pass's 3,244,542.

5. Eleventh pass
================

The eleventh pass gives the west column 14% of the columns (12.636 um),
which returns 1.78 um of the 2.65 um that the tenth pass had moved east, and keeps every other change of the tenth.

================================  ==============  ==============  ==============
Figure                            Seventh pass    Tenth pass      Eleventh pass
================================  ==============  ==============  ==============
Placed setup WNS                  -12.1 ps        +5.5 ps         +15.9 ps
Placed hold WNS                   +3.3 ps         +3.1 ps         +1.9 ps
Setup WNS after the tree          -134.9 ps       -231.4 ps       -113.0 ps
Setup TNS after the tree          (not kept)      -1,475.5 ps     -2,429.0 ps
Hold WNS after the tree           +38.6 ps        +40.4 ps        +40.4 ps
Global route overflow             12,707          13,882          7,252
================================  ==============  ==============  ==============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1410733        568554           40.30%             3 /  1 / 449
   M3             1804494        671456           37.21%             0 /  6 / 1724
   M4             1373618        527248           38.38%             5 /  1 / 483
   M5             1357999        394198           29.03%             0 /  4 / 1461
   M6             1899435        645167           33.97%             4 /  1 / 2478
   M7             2819021        275529            9.77%             0 /  3 / 657
   Total         10665300       3082152           28.90%            12 / 16 / 7252

The map (runs/bfc_top_congestion.png, from the eleventh pass's report)
shows three places left. The west column still holds 3,687 units (2,959
vertical) beside the south-west partition at y 90 to 150 um; the east
column's south corner holds 1,318 units on top-level nets (8,689 entries),
where the register port's and the scan pins meet the column; and 919 units
lie beside the output stages at y 250 to 275 um on the egress's nets. The
worst paths after the tree are inside the egress (``data_offset`` to
``free_blocks``, 11 levels). Detailed routing was not started, since the
global route still overflows.

6. Not done
===========

All three passes ran on the partition's views written from its clock-tree
stage, so the trunk was balanced to 409.2 ps of partition insertion
instead of a routed partition's figure, and none of them is a candidate
for sign-off until the partition routes. Detailed routing, extraction,
sign-off, flat timing and the clock-arrival script were not run on any of
them. The narrower revision's flow re-places the base's final netlist and
does not yet put the channel repeaters back into the vertical channel.
