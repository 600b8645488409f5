=====================================================
Top rtl check: registers that synthesis renamed
=====================================================

The ``rtl`` check of ``signoff run signoff/bfc_top.toml`` failed on the fifth
pass's routed top, while ``equiv`` (final netlist against the synthesized
one) and the gate-level workload passed::

   fail registers: 2246 of 17312 registers' next states differ from the RTL: u_merge.g_queue[1].head_bins_register[0], ...
   fail macros: 24 of 2152 macro inputs differ from the RTL: u_part3/in_beat[0], ...
   note: 94 registers of the RTL have no partner: u_huff.tree_record_address[7], u_regs.answer_toggle, u_egress.g_bank_write[0].u_high_gate.enable, ...

1. Cause
========

The check pairs the final netlist's flip-flops with the RTL's by name and
guesses the rest from their behaviour after reset. Synthesis did not keep
the registers in the table below under their RTL names. A register that is
paired with the wrong row, or has no partner, makes its readers doubtful,
and the check then drops whole vectors from its pairing (``slot_valid``,
``source_beat``, ``hold_beat``, ``open_sequence`` and more, listed on both
sides under the same names). That carries into the input slots,
``hold_data``, ``beat_data``, the credits, the tile records, the egress's
high halves and merge queues 2 and 3, which make up the 2,186 unmatched
registers.

The registers concerned are listed below.

================================  ==============================================  ======================================
RTL register                      Synthesized netlist                             Seen in the check
================================  ==============================================  ======================================
``u_ingress.ready_q``             merged into ``port_ready``                      no partner, input slots unmatched
``u_ingress.read_slot``           merged into a ``g_head_slice`` ``read_copy``    no partner, slot state unmatched
``u_egress.load_high[b]``         merged into ``row_loaded[b]``                   high gates and 256 ``high_half`` flops
``u_merge.store_read[4]``,        memories widened to two words, so               queue 1 heads differ, queues 2 and 3
``u_merge.queue_fill[4]``         ``queue_fill[1]`` holds queues 2 and 3          unmatched
``u_huff.u_tree.record_address``  bits 7 to 5 tied to 110 (no reset in the RTL)   key store ``addr_in[7:6]`` differ
================================  ==============================================  ======================================

The gate split is not the cause. The same synthesized netlist lies under
every database in the next table, and the placed database, which has no
gate copies yet, fails like the fifth pass's routed top. The sixth pass's
routed top, with 382 gate copies, passes. Whether a database passes depends
on the check's second reading of the RTL, which repeats Yosys's merges and is
taken only if it finds no difference at all.

The check was run on each database of the same synthesis as follows.

================================  ============  ==========================================  =======
Database                          Gate copies   Registers and macro inputs                  Verdict
================================  ============  ==========================================  =======
fifth pass, routed                yes           2,246 of 17,312 registers, 24 macro inputs  fail
sixth pass, ``3_place.odb``       none          2,231 of 17,345 registers, 26 macro inputs  fail
sixth pass, ``1_synth.odb``       none          key store ``addr_in[7:6]``, 69 undecided    fail
sixth pass, routed                382           17,804 of 17,804 proved, 2,152 of 2,152     pass
================================  ============  ==========================================  =======

2. Fix
======

The registers above now keep their RTL names through synthesis. None of the
changes adds a cycle or alters a function.

- In ``bfc_ingress`` the block that holds ``ready_q``, ``read_slot`` and
  ``port_ready`` is kept, as the read-pointer copies already were.
- In ``bfc_egress`` the ``g_bank_write`` block is kept, so ``load_high``
  stays apart from ``row_loaded``.
- In ``bfc_merge`` the arrays ``store_read``, ``store_write``, ``store_fill``
  and ``queue_fill`` are packed, and synthesis keeps packed arrays as
  flip-flops.
- In ``bfc_huff_tree`` only the 5-bit ``record_offset`` is a register, and
  ``record_address`` is ``{3'b110, record_offset}``.

3. Results
==========

The top was synthesized again with the fix (``make synth-top``) and the check
was run on both synthesized databases::

   PASS  rtl          7 of 7 items passed, 451 s
         note: not a full proof: 20 of 55164 compare points rest on 20000 random cycles (u_huff.u_depth.excess[0], ...)

The table compares the two synthesized databases.

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
Registers proved                  17,356 of 17,425      17,400 of 17,420
Undecided registers               69                    20, on random cycles
Macro inputs differing            2 of 2,152            0 of 2,152
RTL registers with no partner     2                     0
rtl check                         fail (519 s)          pass (451 s)
Flip-flops (with clock gates)     17,652                17,656
Cells, whole top                  64,245                64,125
Area with macros (um2)            98,429.6              98,418.9
================================  ====================  ====================

The unit tests of the top's units and the builder's unit test pass on the
fixed RTL, and so does the top bench (``--only lock,design,bench``, 17 of 17
items, 24 values a cycle as before).

4. Not run or not checked
=========================

The flow was not run beyond synthesis with the fix, so no routed top holds
it, and ``equiv`` and the rest of sign-off were not run on one. Before the
fix the check failed on two of the three databases after synthesis, so only
a routed top of the new RTL can show that it passes there.

Two kinds of register still rely on the check's search. ``u_regs.answer_toggle``
has the same next state as ``request_seen`` and is merged into it. It had no
partner in the three runs that showed the spread (the fourth and fifth
passes' routed tops and the sixth pass's placement), with
``u_answer_sync.stage1`` unmatched, and was found in the others. Feeding
the answer synchronizer from ``request_seen`` would remove it, and the
crossing entry already names ``request_seen``. The builder's arrays (``next_code``, ``first``, ``bucket`` and more, about 1,600
flops) are widened by synthesis to a single word each, so their first row
pairs by name and the rest are found by behaviour. They were found in every
run.

The pending row ``bfc_top:rtl`` has nothing under it on the sixth pass's
routed top.
