=====================
Top's own cell count
=====================

The first synthesis of the top counted 87,257 cells of its own against the
size bar of 51,000 (1.5 times 34,000) in the top's limits. The egress and the
builder held three quarters of them. This record gives the causes found, the
changes to the RTL and the counts before and after.

Causes
======

Units were synthesized alone with Yosys, mapping to the ASAP7 RVT library,
and parts were resized or removed one at a time to see what they cost. The
largest items were these:

* The egress read two words out of each six-word chunk queue through indexed
  selects and then chose between four partitions and the code record for
  each of its two bank write registers. The chunk queues alone cost about
  12,800 of the egress's 27,900 cells in this mapping. Indexed selects of
  wide words mapped to about seven cells a bit, against about three for the
  same select written as AND-OR over decoded selects.
* The code stage wrote its 1,024-bit length record one word at a time through
  a decoded enable, and the egress picked each 256-bit row out of it again.
* The count stage added the four keys of every merged word to 92 bucket
  counters in one cycle, which made 92 comparators and adders four wide.
* The tree stage shifted its bucket, leaf and head queues by up to two
  entries a cycle and inserted at a moving position.
* Many wide registers with a load enable (merge queues, tile records, header
  ring, block links) kept a hold multiplexer on every bit.

Changes
=======

Egress. Rows are now gathered in two steps. The first word of a pair waits in
a 128-bit low half per bank, and the second is written into the output stage
straight from its queue head, so each chunk queue is read at its head only.
The chunk's bit count is kept from its last word's arrival in a ring of
eight beside the block start, which takes it out of the queue words. Length
rows are gathered from the codebook broadcast into one 256-bit row per bank
and written ahead of chunk rows. The builder starts a broadcast only while the
egress has a free header slot (``code_room``), and the record now carries the
outlier counts only. The queue heads, bank buses, chunk and header rings are
AND-OR selects, and the header ring, chunk rings and block links are behind
clock gates.

Builder. The count stage writes the keys as before and then reads them back,
one read every four cycles, counting one key a cycle. Words without a used
symbol are passed over without a read. The tree stage's queues are rings. The
depth stage updates its depth counts through one shared adder, because the
walk goes down one level at a time, and forms one offset subtraction for
each length. The code stage counts each boundary's remaining symbols down from
its offset, so a symbol compares its place in the word with that count.

Merge, ingress and outlier stores. The merge queue slots and the pick and sum
registers, and the ingress tile records, are behind clock gates. Queue heads
and the outlier read are AND-OR selects.

The count stage now takes 353 cycles a tile instead of 95, and the code
stage's bound grows from 163 to 227 cycles because the count stage's reads
come before it on the key store. The builder's latency bound grows from 1,090
to 1,412 cycles and the worst latency in the unit test from 892 to 1,209.
The specification's builder sections give the new schedule, and its
worst-case input rate section now states when the latency on that data can
exceed three tile periods.

A chunk queue of five words was tried and dropped, because the egress unit
test then took 15% more cycles at the partitions' nominal rates.

Counts
======

The counts below are from the flow's synthesis of the top (Yosys through
ORFS, hierarchical, slow corner, LVT, RVT and SLVT), run with the partition
views of the main build copied in and the variables of the Makefile's
``orfs`` macro. Buffers and ties are left out, as in
``scripts/cell_count.tcl``, which gives the totals::

    before  Cells 87257 against the estimate of 34000 (257%), 8638 buffers and ties
            Cell area 12226.5 um2, 0.127 um2 a cell, macros 7288.0 um2
    after   Cells 56108 against the estimate of 34000 (165%), 4784 buffers and ties
            Cell area 8950.7 um2, 0.147 um2 a cell, macros 7288.0 um2

The units are compared in the table below. The top level row holds the
pass-through stages, the register port, the reset synchronizers and the
builder's credit counters.

==================  ========  ========  =======
Unit                Before    After     Change
==================  ========  ========  =======
bfc_egress          32,551    19,765    -39%
bfc_huff_code       10,967    4,897     -55%
bfc_huff_count      8,272     5,229     -37%
bfc_huff_depth      7,689     6,674     -13%
bfc_huff_tree       7,352     4,860     -34%
bfc_ingress         7,214     5,421     -25%
bfc_merge           8,537     4,563     -47%
bfc_outlier         1,656     1,656     0%
top level           3,019     3,043     +1%
total               87,257    56,108    -36%
==================  ========  ========  =======

The flops fell from 16,835 to 15,742. The top is still 5,108 cells over the
size bar, and the remaining bulk is in flops that the interfaces size: the
chunk queues (3,096), the pass-through stages (1,026), the input slice, held
beat and beat register of the ingress (about 1,650) and the merge queues
(1,320).

Checks run
==========

After each change ``signoff run signoff/bfc_top.toml --only design,bench``
passed all 12 bench runs, with ``values_per_cycle`` and
``worst_values_per_cycle`` at 24.000. The builder's unit test
(``tests/unit/builder/run.sh``) passed on 92 codes, and the egress and
ingress unit tests (``tests/unit/top_rtl/run.sh``) passed. The egress test
was seen to fail (144 errors) with the length row address taken from the
wrong index bit. The register port's unit test fails before and after these
changes (3 errors), and was not looked into. On the final RTL
``--only mutants`` caught 30 of 30 mutants and 19 of 20 control mutants, the
survivor being in the partition's encoder (``rotate_last`` stuck at 0,
``bfc_encoder.sv`` line 448), and ``scripts/four_state.tcl`` passed on the RTL.

Not run: the flow past synthesis, so the outline in the top's flow settings
still rests on the earlier placed area of 14,570 um2, and timing of the new
paths (queue head to output stage write data, count key to bucket counter)
is not yet checked.
