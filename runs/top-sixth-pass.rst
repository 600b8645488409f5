=====================================
Top: sixth pass, gate-copy enables
=====================================

The fifth pass (runs/top-fifth-pass.rst) placed the top at -1.0 ps and
missed setup by 996.9 ps after its clock tree. The tree stage's database
was timed again at SS with propagated clocks and placement parasitics
(-1,068.8 ps in this session's timing script, which reads only the slow
libraries) and its worst paths were read before any change.

Cause
=====

Every path under -500 ps ended at a copy of the ingress's hold gate. The
tree stage splits each clock gate into copies of at most 40 sinks and then
runs repair_design, which buffered the gate's enable as one chain of 25
BUFx2 repeaters about 17 um apart along the horizontal channel, from the
enable's NAND at x 399 um to the copies at x 4 to 332 um:

.. code-block:: text

   u_ingress/_7365_  NAND2xp33   399.3  175.8  fanout 1
   wire31720         BUFx2       385.5  176.0  fanout 1
   wire31719         BUFx2       368.1  176.8  fanout 1
   ...
   wire31697         BUFx2         3.9  175.8  fanout 3
   u_ingress/u_hold_gate.u_icg    4.9  135.3

The chain took 1.1 ns. The tree then clocked each copy 250 to 320 ps
before the flops that drive its enable, since the copy's own subtree lies
below it (318 ps for ``u_hold_gate.u_icg_split1``: copy at 582 ps, launching
``ready_copy[1]`` at 900 ps). Setup repair after the tree had been left
out since the fourth pass, where it ran for hours.

Fix
===

``flow/bfc_top/clock.tcl`` (20e71d5) now runs setup repair right after the
split, while the clocks are still ideal, with a clock latency of -250 ps
on every clock gate's clock pin, so that the enables are rebuilt for the
early clock that the tree will give them. The latency is removed before
the tree is built. After the tree, setup repair runs ahead of hold repair.

.. code-block:: text

   worst slack max -968.88       (after the split, gate clocks 250 ps early)
   ...
   worst slack max -111.94       (218 s of repair)

   final | 11 | 331 | 22 | 3 | 6 | +0.0% | -10.645 | -10.6 | -26.0 | 3 | u_pass_west.u_data_gate.u_icg_split15/ENA

The tree stage's own setup repair ended at -10.6 ps (TNS -26 ps), and its
hold repair, which may not break setup, stopped with RSZ-0064 at -97.0 ps
and a hold TNS of -1.9 ns. The stage then legalized the new cells, which
took the second, wider reach for eight cells (DPL-0036 at the first).

Results
=======

The table compares the two tree-stage databases, timed at SS with
propagated clocks and placement parasitics by the same script.

==================================  ==============  ==============
Figure                              Fifth pass      Sixth pass
==================================  ==============  ==============
Setup WNS                           -1,068.8 ps     -180.6 ps
Setup TNS                           -144.8 ns       -8.4 ns
Setup endpoints failing             1,711           217
Hold WNS at SS                      -17.9 ps        -28.0 ps
Hold endpoints failing at SS        27              40
Cells named hold* in the database   3,331           3,491
Global route overflow               16,502          16,982
==================================  ==============  ==============

The worst setup paths left are the pass-through bus into stage 2
(``u_pass_east.out_data[404]``, -180.6 ps, 550 um on the signal layers'
mean resistance of placement estimates, which M6 beats by a factor of 2.7),
the egress's chunk head words (-151.2 ps) and outlier store 2's write data
(-149.0 ps). The worst hold paths are the key store's write data
(``u_huff.u_queue_store`` ``wd_in``, -28 ps).

The fifth pass's record gave 9,660 hold buffers from the tree stage's log
(RSZ-0032). That line counts buffers that the repair later removed again.
The database held 3,331 cells named hold*.

Congestion
==========

Global routing took 23 minutes and left 16,982 units of overflow, 11,166
on M6. Binned by 50 x 30 um, nearly all horizontal overflow lies in the
horizontal channel's east half (x 400 to 500 um, y 150 to 210 um), with a
smaller patch at the south end of the east column. The nets named there
are mostly the ingress's (its tile records and their gate enables), whose
cells were placed in the channel next to the east column: 407.6 um2 of the
ingress's cells lie in the channel between x 400 and 500 um, a third of
that stretch's area, against 19.8 um2 between x 300 and 400 um. The next pass
needs those cells out of the channel, or a channel route for them, before
detailed routing can end clean.
