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

Detailed route and sign-off
===========================

The sixth pass was routed with the same two bounded passes (69 minutes
at 12 threads, after a first attempt was stopped by the out-of-memory
killer while three jobs shared the machine). The router left 26,476
violations, and sign-off counted 25,642 (24,036 in the fifth pass). Sign-off
ran on the routed database with ``--only
parasitics,corners,slack,clocks,electrical,routing,crossings,equiv``; DRC,
LVS, IR and the rest were not run on it within the session.

.. code-block:: text

   fail setup/func/SS: -0.59185 ns (at least 0), u_outlier/g_store[2].input_word[18]$_DFF_P_/QN to u_outlier/g_store[2].u_store/u_macro/wdata_in[18]; 1208 of 37100 endpoints miss, by 90.92 ns in all
   fail hold/func/SS: -0.2648 ns (at least 0), in_data[329] to u_ingress/g_slot_gate[1].data[329]$_DFF_P_/D; 150 of 37096 endpoints miss, by 5.617 ns in all
   fail hold/func/FF: -0.24861 ns (at least 0), in_data[329] to u_ingress/g_slot_gate[1].data[329]$_DFF_P_/D; 2578 of 37096 endpoints miss, by 88.71 ns in all
   fail pulse_width/func/SS: -0.46905 ns (at least 0), u_ingress/g_slot_gate[1].data[306]$_DFF_P_/CLK; 10 of 17392 endpoints miss, by 3.133 ns in all

The table compares the two routed tops in sign-off.

===================================  ===============  ===============
Figure (sign-off, extracted)         Fifth pass       Sixth pass
===================================  ===============  ===============
Setup WNS at SS                      -1,317.4 ps      -591.9 ps
Setup endpoints failing at SS        2,617            1,208
Setup TNS at SS                      -508.2 ns        -90.9 ns
Setup WNS at TT / FF                 -608.9 / -268.9  -190.6 / -56.7
Hold WNS at SS / FF                  -180.4 / -172.2  -264.8 / -248.6
Hold endpoints failing at FF         1,632            2,578
Pulse width at an input slot clock   -240.2 ps        -469.1 ps
Port skew, clk / fab_clk at SS       198 / 60.5 ps    266.5 / 165.6 ps
Clock slew at TT                     638 ps           866 ps
Router violations (sign-off)         24,036           25,642
Crossings                            7 of 9           9 of 9
===================================  ===============  ===============

Setup improved by 726 ps and the failing endpoints halved. Hold became
worse, because hold repair after the tree now runs after setup repair and
may not take back the setup it gained (RSZ-0064 at -97 ps in the tree
stage), and the worst hold paths are the input port into the ingress's
slots, whose gate copies lie along the channel with a clock slew that
the router's left violations on their clock nets make worse (the pulse
width misses at the same slots). The clocks check also got worse: port skew
266.5 ps on ``clk`` (177 of 1,037 port registers, the input slots first)
and 165.6 ps on ``fab_clk`` (129 of 1,026, ``u_pass_east``), and a clock
slew of 866 ps at TT at an input slot's gate copy (90 pins over 60 ps),
against 198 ps, 70.5 ps and 638 ps in the fifth pass.

Open
====

- Hold at the input slots: the input port's hold against the slot gate
  copies' late clock needs delay on ``in_data`` at the west edge and a
  repair margin that setup leaves room for.
- The ingress's cells in the channel's east half, which hold most of the
  global-route overflow.
- The pass-through bus (``u_pass_west`` to ``u_pass_east``) at -190.6 ps
  at TT and -143.1 ps at its output port at SS.
