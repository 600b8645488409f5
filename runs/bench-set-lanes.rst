========================================================
Bench: lane histograms with lanes set against each other
========================================================

The lane histogram gave its read port to the updates first, and the
readout of the finished bank had only the cycles left over. The merges
take a word only when all six lanes and all four partitions show one,
behind lane queues of three words. When the lanes of a partition in turn
spend long runs of symbols on words that they touched before, while the
others touch new words, some lane's readout always waits, and tile
``n+2`` waits at its first beat for tile ``n``'s bank.

Case
====

The ``worst`` run now ends with sixteen full tiles at R = 1.0, output
always ready, in which the lanes of partition 0 follow the histogram unit
test's staggered pattern and the other partitions draw random words
(tb/README.rst, section 4). It was run with Verilator on the RTL before
and after the change (``+test=worst``, seeds 1 to 4).

.. code-block:: text

   abb9e41   FIGURE setlanes_values_per_cycle 21.824    BENCH FAIL (8,192 beats in 9,009 cycles)
   6b85c07   FIGURE setlanes_values_per_cycle 24.000    BENCH PASS

Fix
===

The readout claims the port one cycle ahead whenever it can read, and a
symbol that meets a touched word in a claimed cycle is held in one of
seven slots of the word (specification, section 12.4). Only a word with
seven slots full takes a claimed cycle.

==================================================  ========  ========
Figure                                              Before    After
==================================================  ========  ========
set lanes at the top, values a cycle                21.824    24.000
unit test, staggered case, readout (cycles)         553       69
unit test, staggered case, credit waits (8 tiles)   122       0
unit test, slot attack, readout (bound 124)         -         110
code latency at the ports, worst run (cycles)       1,450     1,435
lane histogram at synthesis (um2)                   512       590
==================================================  ========  ========

The slot attack is new with the slots. It fills the slots of six to eight
words in each lane and spends them lane after lane while the readout
still reads, and loses 41 of the 54 cycles that the bound allows a
partition. No such attack has been run at the top, where the bound on 24
lanes (216 cycles) would delay a code beyond 1,536 cycles at the
builder's stage bounds (signoff/pending, ``build_latency``).

Two mutants survived the bench on the new RTL: a write-mask bit that is
now the low bin bit of slot 4 in one lane, and an encoder remainder
mutant that the draw moved onto. Slot tiles in ``worst`` and a one-beat
tile behind a remainder in ``marks`` catch both (597bf1b). Mutants are 30
of 30 and 19 of 20 at 597bf1b.
