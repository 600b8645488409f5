=============================================
Top: clock gates on the macro tree, and chains
=============================================

The first top clock tree (runs/top-first-pass.rst) stopped in hold repair
with RSZ-0060 at -299 ps on scan-in pins. The next attempt, with the chains
restitched in tree order after the tree, was stopped during setup repair,
which had spent 430 passes at -868 ps on one clock-gate enable:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 187 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 782 sinks.
   [INFO CTS-0011]  Clock net "u_huff.builder_clk" for macros has 27 sinks.
        0* | ... | -1392.335 | ... | u_huff.u_tree/g_head\[2\].u_gate.u_icg/ENA
       430* | ... |  -868.081 | ... | clone_1_u_ingress/g_entry_gate\[0\].u_gate.u_icg/ENA

A separate run of the tree on the same placement (``lead`` probe, slow
corner, placement parasitics) showed the cause. The tree builder puts all
213 clock gates on the macro tree together with the four partitions, and
balances each gate by the latency of its own subtree. The register tree is
delayed to match the partitions' insertion delay (344 to 526 ps in their
views), through a chain of about 27 delay buffers. A gate that clocks
hundreds of flops spread over a column therefore receives its clock 300 to
450 ps before the flops that drive its enable:

============================================  ==================  ==================
Path                                          launch clock (ps)   gate clock (ps)
============================================  ==================  ==================
core reset to ``u_ingress`` entry gate         1,135               821
fabric reset to ``u_pass_east`` data gate        680               241
============================================  ==================  ==================

The flops below a gate and the ungated flops were balanced against each
other, so the gates' enable paths took the whole loss. Setup repair cannot
recover clock skew, which is why it stalled.

Fixes in the next run:

- Each clock gate with more than 40 sinks is split before the tree into
  copies with the same clock, enable and test enable, one for each group of
  at most 40 sinks cut by location (``flow/common/clock.tcl``,
  ``::bfc_gate_sinks`` set by ``flow/bfc_top/clock.tcl``). A copy sits at
  its group's centre, so its own subtree is short, and it is clocked close
  to the flops that drive its enable. The split added 376 gates to 213 on
  the placed top.
- The chains are cut again after the tree in tree order
  (``bfc_restitch_chains`` in ``flow/common/scan.tcl``). At the partition
  this took hold repair after the tree from 8,884 buffers to 50.
- Hold repair may use the delay cells HB1xp67 to HB4xp67, which the
  platform's list of cells not to use bars with every xp cell.
- The two pass-through stages are fenced into 4 um strips beside their
  pins. Placed freely, stage 2 spread along the bus and its paths to the
  east pins were 157 ps short at placement (run below).

Placed timing of the run before these fixes (RTL 21b7a0a, partition views
from an earlier partition's clock tree), from ``scripts/report_timing.tcl``:

.. code-block:: text

   worst slack max -156.62
   tns max -3400.06
   slack  -156.6 ps  levels   4  u_pass_east.out_data[*]$_DFF_P_ -> pt_out_data[*]
   slack  -125.2 ps  levels  14  out_ready -> u_egress/tiles_emitted[*]$_SDFFE_PN0P_
   slack   -17.9 ps  levels   4  u_pass_east.out_valid$_SDFF_PN0_ -> pt_out_valid

The register-port reset no longer appears: ``reg_rst_n`` now carries only
the register port's budget on ``reg_clk`` (constraints/bfc_top.func.sdc,
resets), where its path into ``reg_ack`` has +339 ps after the tree.

Two fence attempts failed before the strips: fences over whole columns
left the other cells no room (GPL-0301, 124% utilization), and a strip
1 um from the east SRAMs lay inside their 10 um placement halo (DPL-0008,
381 cells outside their region).

Result of the run with these fixes (working tree after commit 64f4a5d,
partition views from an earlier partition's clock tree,
``PART_VIEWS=cts``). The run used an earlier form of the fence removal
with the same commands as ``bfc_drop_fences``.

.. code-block:: text

   worst slack max -61.55
   tns max -14684.81
   slack   -61.5 ps  levels  12  out_ready -> u_egress/tiles_emitted[*]$_SDFFE_PN0P_
   slack   -53.8 ps  levels   5  u_ingress/ready_q$_SDFF_PN0_ -> in_ready
   slack   -45.0 ps  levels  19  u_huff.u_tree/head_read[*]$_SDFFE_PP0P_ -> u_huff.u_tree/g_head[*].entry[*]$_DFF_P_
   FAIL utilization: 57.4% (cells 11865, taps 277, macros 7412 over 34065 um2; target 51% to 57%)
   Clock: 376 clock-gate copies added, at most 40 sinks a gate
   final | 34 | 1733 | 234 | 5 | 99 | +0.0% | -895.215 | -322625.6 | ... | u_ingress/g_entry_gate\[1\].u_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 93 hold buffers.

=========================================  =================  =================
Figure                                     before the fixes   with the fixes
=========================================  =================  =================
placed WNS                                 -156.6 ps          -61.5 ps
hold buffers after the tree                16,325 (RSZ-0060)  93
setup after the tree and repair            -868 ps, stopped   -895 ps
=========================================  =================  =================

Placed timing is now within 7% of the period, and the shift paths need
almost no hold buffers, but the clock-gate enables still miss by up to
895 ps after the tree: splitting the gates did not bring their clock
close to the launching flops, so the gate is still clocked early on the
macro tree. Hold repair ended at -374 ps on an output-stage SRAM data pin
(``u_egress/g_stage[0].u_stage/u_macro/wd_in[7]``). The top's own
utilization rose to 57.4%, just over the check's window. The run was in
global routing when the session ended; it has no routed database.

Second pass (commits cc2c417 to 200a363)
========================================

The top was placed again by the committed flow (partition views from an
earlier partition's clock tree, ``PART_VIEWS=cts``). Placed WNS was
-57.7 ps (``u_egress/tiles_emitted[31]``), TNS -2.19 ns. A probe of the
tree on that placement (slow corner, placement parasitics) measured the
clock arrival at each kind of sink:

==============================  =======  =========  =======  =========
Sinks                           count    10th pct.  median   max
==============================  =======  =========  =======  =========
top flops                       15,730   1,098 ps   1,137 ps 1,358 ps
clock gates                     591      980 ps     1,035 ps 1,089 ps
partition clock pins            4        523 ps     548 ps   564 ps
==============================  =======  =========  =======  =========

The register tree is delayed by about 590 ps (441 delay buffers) so that
the top's flops meet the partitions' flops, whose pins are reached at
about 550 ps through the macro tree and which add their own insertion
delay. The worst gate enable in the probe was a nested gate of the
builder, 875 ps of logic from ``u_huff.u_tree/fifo_read[1]`` into
``u_huff.u_tree/g_leaf[0].u_gate.u_icg/ENA`` with the gate clocked 210 ps
before the launching flop (-102 ps); after the flow's repair the worst
enable was -1,090 ps (``u_ingress/g_entry_gate[1]`` copy 14). Setup repair
after the tree ran 900 and then 596 iterations with no gain, with
``-max_passes 200`` and then ``-max_iterations 300`` given, and was
stopped both times. This pass repairs hold only after the tree
(``flow/bfc_top/clock.tcl``): 12,379 hold buffers, ending at -327.8 ps
on ``u_egress/g_stage[0].u_stage/u_macro/wd_in[244]``
(RSZ-0064). Timing repair after global routing is skipped as well
(``flow/bfc_top/config.mk``).

Next for the tree, from these figures: the partitions' clock pins should
be reached early by a trunk of their own from the root (the plan's route
up the vertical channel and along the horizontal one), and the register
tree delayed once at its root, instead of a macro tree that also carries
the 591 gates; the nested builder gates need their enable logic shortened
or their gate clocked with the flops that drive it.

The top's global route of this pass (10 extra iterations, 62 minutes)
ended far from routable, so its detailed routing was stopped at once:

.. code-block:: text

   M2             1352400        683536           50.54%            31 /  3 / 159041
   M6             2282938        993324           43.51%            26 /  1 / 100646
   Total         11742929       4355074           37.09%            94 / 74 / 550580

Of the first 20,000 entries of the congestion report (154,458 units),
73,197 lie in the 50 um square at the south-east corner (x 550 to 584 um,
y 0 to 50 um) and 124,872 within 100 um of it, where the east column's
south end holds ``bfc_regs``, the output stages' data pins and the east
output pins. The 12,379 hold buffers of this pass were legalized beside
the output stages' pins there. Global routing of the top is judged again
once the tree no longer needs those buffers.
