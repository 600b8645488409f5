====================================================
Mutation testing: the RTL as Yosys reads it differed
====================================================

The first ``signoff run signoff/bfc_top.toml --only mutants`` stopped before
drawing mutants::

    ERROR mutants      0 of 1 items passed, 412 s
        error run: with no mutant on, run test=workload of bfc_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL

The header's code lengths and outlier counts came out zero. Each unit was
then read through Yosys (read_slang, proc) on its own and simulated in place
of its RTL with the full bench, the rest staying RTL: ``bfc_huff_tree``,
``bfc_huff_code`` and ``bfc_hist`` failed, every other unit passed.

Cause
=====

A write to a variable part-select, such as
``code_lengths[16*key_index +: 16] <= lengths_next``, becomes a shift in
Yosys, and its written-back Verilog holds an out-of-range part-select that
Verilator reads as zero. Yosys's own netlist of a small test module was
correct, so synthesis was not affected; the written-back form that mutation
testing simulates was.

Fix
===

Each such write is a loop over constant slices with an index compare
(commit 6b3e800). With it the workload passed, and the second run stopped
at ``test=rst_min``::

    ERROR 9817.000 ns: tile 0: R 3f800000, the first beat expects 40063333 or 40833333

That was a design fault, found because the Yosys form starts from another
power-up state: after a core reset the input took two beats while
``CTRL.enable`` was 0, with SCALE at its reset value, so the next tile used
R = 1.0 although software wrote SCALE before setting enable. ``in_ready`` now
also needs ``CTRL.enable`` (commit 8753ea8), and all twelve runs pass on the
RTL.
