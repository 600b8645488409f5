=========================================
Partition: the ECO stage as a local round
=========================================

The ECO stage of runs/part-eco.rst took the wires off every net whose
cells changed, threshold swaps included, and unlocked the swapped cells
for legalization. After DRT-1231 it called the router again from its
first pass. It ended at 15,063 router violations where R3's route had
676.

Changes
=======

``scripts/eco.tcl`` now

- compares each cell's footprint (size, and every pin's layer and shapes)
  with the one it had before repair, so a threshold swap keeps its place
  and stays locked with the unchanged cells,
- takes the wires off a net only when a pin was added or removed, or when
  a cell on it moved or changed its pin shapes,
- after DRT-1231, takes the named nets' wires off and routes again, at
  most twice more.

The router itself needed no change. On a routed block it keeps the wires
it finds and routes the nets without them. On the flow's gcd example, with
the wires of 8 nets taken off, these router runs changed the wiring of:

==================================================  =================
Router run                                          Nets rewired
==================================================  =================
plain ``detailed_route``, five passes               14 of 441
one pass by ``drt::detailed_route_step_drt``,       10
rip-up mode 3 (unrouted nets only)
one pass, rip-up mode 1 (every net in each worker)  252
==================================================  =================

The earlier stage's restart came from its second call after DRT-1231,
which began again from the database as it was before the first call. A
retry still does so, since the router writes nothing before it ends, but
it now has far fewer nets to route.

Run
===

The stage ran on a copy of R3's routed database before the ECO
(``5_3_fillcell.odb``, copied as ``5_route.odb`` by the flow), outside
make with the make target's settings and 4 threads:

.. code-block:: text

   ECO: before, setup -251.14 ps TNS -97762.43 ps (slow), hold -15.83 ps TNS -510.10 ps (fast)
   [INFO RSZ-0051] Resized 562 instances: 79 up, 0 up match, 0 down, 483 VT
   [INFO RSZ-0046] Found 542 endpoints with hold violations.
   ECO: 686 cells added, 60 resized, 407 swapped in place
   ECO: wires taken off 3673 nets, kept on 946 nets with swapped cells only
   [INFO DRT-0199]   Number of violations = 29083.
   [INFO DRT-0267] cpu time = 01:19:09, elapsed time = 00:20:52, memory = 23239.40 (MB), peak = 24506.60 (MB)

Repair matched the earlier stage exactly. The earlier stage took the wires
off 4,619 nets, and 946 of them keep their wires now. Of the 686 new cells,
603 are HB4xp67 hold buffers (the hold repair's 15 ps margin reaches 542
endpoints, where 76 missed at R3's sign-off) and 83 setup buffers and
clones.

The router's first pass took 20 min 52 s and left 29,083 violations. A second run, pass by pass with the first pass in
rip-up mode 3 and the later ones in mode 0 (rip-up near violations only),
left exactly 29,083 after its first pass (19 min 43 s), so the plain
first pass was as local as it can be.
The violations are net-to-net shorts and spacing on M2 to M4 between the
rerouted nets and the wires kept around them, as in the earlier stage's
report (3,919 M2 shorts, 2,518 M2 end-of-line keep-outs of 15,063). The
second run's mode 0 pass had covered 10% of the block after 5 min, about
50 min a pass at that rate, while the earlier stage's passes took 9 to 15
min with 8 threads and its second pass left 9,801. The pass-by-pass
schedule was not kept. Both runs
were stopped in their second pass to free the router's memory for the
rebuild (runs/part-mouths-grid-tree.rst), so no database came out of
them.

============================  ====================  ====================
Figure                        Earlier ECO stage     This stage
============================  ====================  ====================
cells that move               1,153 (686 + 467)     746 (686 + 60)
nets without wires            4,619 + DRT-1231 nets 3,673
violations after first pass   28,934                29,083
violations at the end         15,063                not reached
setup at SS (extracted)       -66.5 ps              not reached
hold at FF (extracted)        -27.8 ps              not reached
============================  ====================  ====================

Not reached
===========

No database was written, so the router's final count, the extracted setup
and hold after the stage, and its run time are still open. Before and
after timing of this table is from the earlier stage's record. The next
lever is the hold repair, whose 603 buffers give most of the nets that
lose their wires.
