===========================================
Top: first pass to the clock tree
===========================================

The top was built from the frozen RTL (21b7a0a) on the outline derived at
freeze, with the partition's views written from its clock tree
(``PART_VIEWS=cts``, the row floorplan of commit b2eaf3c's partition run).

Placement
=========

Global placement, buffering and detailed placement completed. The
legalizer moved 4,114 cells off the partitions first
(runs/top-legalization.rst). Placed timing at the slow corner, from
``scripts/report_timing.tcl`` on ``3_place.odb``:

.. code-block:: text

   worst slack max -2287.33
   tns max -147461.83
   worst slack min 21.00
   slack -2287.3 ps  arrival  1687.3 ps  levels   1  reg_rst_n -> reg_ack
   slack  -769.4 ps  arrival  1769.4 ps  levels   2  reg_rst_n -> _2393_/A1
   slack  -294.3 ps  arrival  1224.5 ps  levels   5  pt_in_data[*] -> u_pass_west.out_data[*]$_DFF_P_
   slack  -290.6 ps  arrival  1237.3 ps  levels  15  out_ready -> u_egress/tiles_emitted[*]$_SDFFE_PN0P_
   slack  -272.1 ps  arrival   692.1 ps  levels   6  u_pass_east.out_data[*]$_DFF_P_ -> pt_out_data[*]
   slack  -229.6 ps  arrival  1137.5 ps  levels  22  u_egress/enc_head[*]$_SDFFE_PN0P_ -> u_egress/g_link[*].u_gate.u_icg

Compared with the placement before the merge and output-queue changes
(same outline, RTL of 7436326), the merge paths (-613 ps, 32 to 34 levels)
are gone. The register-port reset paths lead: ``reg_rst_n`` reaches
``reg_ack`` through one gate, but the arrival is 1.7 ns, and the bound of
1.0 ns on asynchronous inputs minus ``reg_ack``'s 1.6 ns output budget
leaves -0.6 ns even for a path of no delay. That is a conflict between the
interface (``reg_ack`` is a register AND ``reg_rst_n``) and the limits, not
a placement problem. The scan-port paths seen here were excluded in func
afterwards (commit of the func constraints), since ``scan_en`` is held low
there.

Clock tree
==========

The tree step stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 16723 endpoints with hold violations.
       12050 |       6 |   16321 |            0 |    +0.7% | -298.815 | -306367.312 | u_egress/enc_queue[505]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Setup after the tree and before hold repair was -2,472 ps (``reg_ack``),
TNS -181 ns over 3,843 endpoints. The tree builder put 185 sinks on the
macro tree of ``clk`` (the partitions and the clock gates) and 782 flops on
its register tree, and built a subtree under every clock gate. The worst
hold misses are scan-in pins whose neighbours in a chain hang under
different gates, up to 300 ps apart, since the chains were stitched by
location before the tree. Stitching again after the tree, by clock leaf,
and balancing the gated subtrees against the partitions' insertion delay
are the next changes. The top has no routed database yet.
