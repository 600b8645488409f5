=====================================
Top: ninth pass, channel repeaters
=====================================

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

The placement was measured by cell area in each zone outside the
partitions:

=======================  ==================  ==================
Zone                     Seventh pass        Ninth pass
=======================  ==================  ==================
horizontal channel       3,403 cells, 710    1,222 cells, 193
                         um2                 um2
south band               1,850 cells, 353    1,117 cells, 171
                         um2                 um2
vertical channel         3,699 cells, 471    1,931 cells, 306
                         um2                 um2
buffers of repair_design 4,673 in 1,966      2,531 in 652 nets
                         nets
=======================  ==================  ==================

Placed timing (``scripts/report_timing.tcl``, SS, placement parasitics on
the new estimate): setup +5.3 ps, hold +1.0 ps; the seventh pass read
-12.1 ps and +3.3 ps on the platform's estimate.
