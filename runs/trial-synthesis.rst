==================================
Trial synthesis against estimates
==================================

The first synthesis of each level (Yosys through the flow's synthesis step,
hierarchical, ASAP7 at the slow corner, LVT then RVT then SLVT, no adder
map) counted far more cells than the plan's estimates. Counts leave out
buffers and ties (``scripts/cell_count.tcl`` on the synthesis report)::

    bfc_part  Cells 60989 against the estimate of 24000 (254%), 4809 buffers and ties
              Cell area 8256.1 um2, 0.125 um2 a cell, macros 10638.6 um2
    bfc_top   Cells 86900 against the estimate of 17000 (511%), 8500 buffers and ties
              Cell area 12117.2 um2, 0.127 um2 a cell, macros 7288.0 um2

The partition figure is from commit 934f7cb's RTL (after the histogram
readout queues); the top figure is from the RTL before the histogram and
builder changes of the same day.

=====================  ========  ===================================================
Unit                   Cells     Main cause
=====================  ========  ===================================================
bfc_outlier_pack       8,888     21-word record queue in flops and a six-record
                                 compaction network
bfc_part_ingress       6,367     8-entry 136-bit input queue in flops
bfc_hist (x6)          2,562     read-modify-write pipeline, touched bits, queue
bfc_quant (x6)         2,005     8 x 24 multiplier, 104-bit alignment, exact compare
bfc_hist_merge         5,628     six-lane carry-save sum
bfc_encoder            5,285     prefix sum, rotate and merge of 128-bit words
bfc_egress             36,483    per-partition word queues (3,480 bits) and the
                                 256-bit packing and selection paths
bfc_huff (4 stages)    36,856    92 bucket counters, the 1,024-bit length record,
                                 four-symbol code stage
bfc_merge              9,473     four six-word queues and the sum
=====================  ========  ===================================================

Decision on LANES
=================

LANES stays at 6. Four lanes cannot carry the 24-value beat at one beat a
cycle, and eight leave a quarter of the lanes idle while adding per-lane
histograms, codebooks and quantizers. Most of the excess lies in logic that
does not scale with the lane count (the top's egress and builder, the
partition's record packer and input queue), so changing LANES would not
bring either level near its estimate.

Consequences
============

* The partition passes the size bar of its limits (72,000 cells, 1.5 times
  48,000); the top does not (51,000, 1.5 times 34,000). That miss stands in
  ``signoff/pending``.
* The partition was re-floorplanned from the measured area at 50%: 241.5 x
  162.0 um (1.49:1) in place of the plan's 209 x 139 um.
* The top's outline follows the plan's rule from the measured areas
  (section 12 of the specification); the first placement at 574 x 359 um
  put the top's own cells at 77% and failed legalization (DPL-0036).

Not done: reducing the egress and builder, which is the next work on area.
