=========================================
Logic depth in the merge and output queue
=========================================

The placed top at the slow corner (5% OCV, 30 ps setup uncertainty,
placement parasitics) missed setup on two groups of paths that start in RTL
of the top's own units. Both were fixed in the RTL without a change at the
top's ports. The cycle behaviour of both units is unchanged.

1. Report
=========

The failing groups are listed below as the placed top's timing report gave
them.

=======================================  ==========================================  ======  ==========
Start                                    Ends                                        Levels  Worst miss
=======================================  ==========================================  ======  ==========
``u_merge/queue_read[*][*]``             ``pick_bins``, ``outlier_count``,           29-34   613 ps
                                         ``queue_read``, ``hist_ready``,
                                         ``pick_last``, ``pick_outliers``,
                                         ``queue_count``, ``done``
``out_ready`` (500 ps input delay)       ``u_egress/g_out_entry[*].entry[*]``,       11-13   508 ps
                                         the entry clock gate enables,
                                         ``out_entry_valid[*]``
=======================================  ==========================================  ======  ==========

The merge paths arrived at about 1,550 ps in a 1,000 ps cycle.

2. Causes
=========

``bfc_merge`` selected each queue head from its read pointer through an
AND-OR over the six entries, found the lowest head index with a running
minimum (four comparators in series), compared every head with that minimum
to decide the pops, and only then updated the pointers, the word counts, the
ready flags and the pick registers. The counts were updated through an adder
behind the pop decision.

``bfc_egress`` computed its output queue's kept count as the entry count
less the transfer (``out_valid`` and ``out_ready``), decoded it into shift
and load enables, and used the shift enable as the data select of all 257
bits of each of the three entries. ``out_ready`` therefore reached 549 flops
through a subtractor, a decoder and a buffer tree for the wide select.

3. Changes
==========

Merge. Each partition queue is now a head register in front of a five-word
ring, which keeps the six words of storage. The head is loaded from the ring,
or straight from the port when the ring is empty, in the cycle it is taken
or while it is empty. The lowest head is found by comparing every pair of
heads at once. The ring and queue fill levels are thermometer codes, and
both outcomes of the pop (next fill level and next ``hist_ready``) are
prepared from registers, so that the pop only selects between them.

The holding register ``outlier_count`` was removed. Its only load was a pop
of word 63 outside the tile's final step. Word indices increase within a
tile (Boarfish-COMP interface, section 8.4), so word 63 is always a
partition's last word, and every partition still in the tile pops its word
63 in the same step, which is the tile's final step. The register was
therefore always zero when read. The coverage exclusion for that branch was
dropped from the top's sign-off configuration with it.

Egress. The three-entry output queue keeps its entries, count and issue
rule. An entry now takes its upper neighbour whenever that neighbour is
valid and the landing word otherwise, so the data select comes from the
entry flags alone. For each entry the load enable and the next valid flag
are prepared for both cases (word transferred or held), and the transfer
only selects between them. ``out_ready`` now reaches the three entry clock
gate enables, the three valid flags and the emitted-tile counter, 35 flops
in total.

4. Results
==========

Logic depth was measured with Yosys on each unit alone (``synth -flatten``,
then ABC mapping to simple gates with AOI and OAI cells, enables and
synchronous resets unmapped to gates, clock gates kept as cells, then
``ltp -noff``). The table below gives the longest path. For the egress it is
the longest path starting at ``out_ready``.

=====================================  ======  =====  ===========================
Path                                   Before  After  Longest path after
=====================================  ======  =====  ===========================
``bfc_merge``, any start               34      17     head index to a ring slot
                                                      clock gate enable
``bfc_merge``, generic gates           44      29
``bfc_egress`` from ``out_ready``      6       4      emitted-tile counter
Flops reached by ``out_ready``         549     35
=====================================  ======  =====  ===========================

The merge measure reproduces the 34 levels of the placed report. The egress
measure counts no buffers, and the placed path added a buffer tree for the
257-bit select, which is gone. The merge grew from 4,315 to 4,620 cells in
this mapping (the head load multiplexers), the egress from 18,129 to 18,140.

The top's sign-off checks ``design``, ``bench`` and ``coverage`` passed
(twelve runs, 24.000 values a cycle in every run, 100% of lines and
branches). Every bench log matched the one from the RTL before the change,
apart from the simulator's own timing lines. The egress unit test passed
with every seed and gave the same word and cycle counts as before. The
register-port unit test in the same script fails with 3 errors both before
and after, and neither unit was changed here. Timing of the placed top was
not run again and is still to be measured.
