===================================================
Narrower revision: flow, pin comparison and views
===================================================

The narrower revision places, clocks and routes the base top's final
netlist in the outline without the north strip. No final database of the
current pass existed, so the flow was proved on the previous pass's base
top and partition, with at most four threads at a time.

Floorplan
=========

``make floorplan-narrow`` read the base's final database, cut the die at
0.94 of its height and kept the pins, macros, taps and rows, all of which
lie below the strip. It removed the routing, the fill, the grid and the
clock tree, and rebuilt the grid with the base's grid script::

    Narrow: base die 587.412 x 367.200 um, narrower die 587.412 x 345.168 um
    Narrow: routing of 89934 nets, the grid and 91193 fill cells removed
    Narrow: 3001 clock tree buffers and 1257 dummy loads removed
    Narrow: 83856 standard cells left for placement
    Narrow: 2013 pins as in the base

A first version ran the base's floorplan script on the narrower die to place
the macros and draw the fences. It stopped, because that script's west
column rule (15% of the columns) has changed since the previous pass placed
``u_part0`` at x = 10.128 um (a tenth)::

    Error: floorplan.tcl, 218 u_part0 placed at R0 14640 182928, the base has R0 10128 182928

The macros now stay where the base's database has them. The fences are
drawn from those places by the base's own procedure
(``flow/common/top_fences.tcl``), up to the narrower die's north edge.

Fences
======

The narrower floorplan drew a copy of the base's fences that had fallen
behind the base. Its pass-through stage strips were 4.0 um wide where the
base's are 2.16 um, and the 652 top-level cells between the east units,
which the base fences with the east column, were left free. Both revisions
now call one procedure. The floorplan check reads the fences from each
revision's floorplan database, because global placement drops them, and
``make floorplan-check-narrow`` runs it on the narrower revision.

No final base database existed, so the base's floorplan database (current
netlist, partition views from the partition's floorplan) stood in for it,
with its fences removed. The narrower floorplan was made from it with the
old fence code and with the shared procedure. The check on the old fences::

    FAIL stage_strips: target 2.160 um wide, the east one 12.000 um west of the output stages, 2 faults {u_pass_west 4.000 um wide} {u_pass_east 4.000 um wide}
    FAIL east_glue: 652 top-level cells between east units, 652 of them outside u_egress's fence, 0 other top-level cells inside it _1986_ _1987_ _1988_ _1989_ _2028_

The fence checks on both floorplans are listed below.

==================  ==========================  ==========================
Check               Old fence code              Shared procedure
==================  ==========================  ==========================
``fences``          pass                        pass
``stage_strips``    fail, 4.000 um strips       pass, 2.160 um
``fence_edges``     pass                        pass
``fence_members``   pass, 62,985 cells          pass, 62,985 cells
``east_glue``       fail, 652 of 652 outside    pass, 652 inside
==================  ==========================  ==========================

The shared procedure draws the base's regions exactly, and the base's
floorplan database is byte for byte the same before and after its fence
code moved into it. ``make floorplan-check-cases`` keeps the old fence code
as a bad input on a small top in the narrower outline (``tests/cases/fences``)
and passes 2 of 2.

Two checks outside the fences fail on both narrower floorplans. The core
ends at the top row (352.080 um), below the north edges of ``u_part0`` and
``u_part1`` (352.188 um) and of the upper output stage (352.224 um), so
``macros`` reports those three outside the core. ``scan_chains`` fails on
every floorplan database, because the top's chains are stitched after global
placement. Neither was changed.

Placement
=========

``make place-narrow`` ran the flow's placement with the base's settings and
kept the base's scan chains. The placer's buffer removal took out 23,664 of
the base's buffers, and port buffering and repair added 14,352 cells.

The placed figures are compared with the base's below.

==============================  ========================  ========================
Figure                          Base                      Narrower
==============================  ========================  ========================
die                             587.412 x 367.200 um      587.412 x 345.168 um
die area                        215,698 um²               202,756 um²
rows, top edge                  345.060 um                345.060 um
setup after placement repair    +0.133 ps                 +0.096 ps
==============================  ========================  ========================

The sign-off command was run on the placed narrower database for the checks
that do not need routing. Its results are listed below.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
frozen                      logic, pins and pin order 0 changes against the base
placement                   legal, every cell within 12.42 um of a tap
macros                      19 of 19 items
goals, ``die_area_um2``     202,756 um², at most 203,651 and 216,650
==========================  ==============================================================

The ``[frozen]`` table first listed the supply pins as exceptions. The check
does not compare supply pins, so on the floorplan it failed with
``2 frozen.except names that match no change: VDD, VSS``, and the exceptions
were dropped. The goals check also asked for the bench's figure, which a
layout run does not measure.

Clock tree
==========

``make cts-narrow`` ran the base's clock script with the chains kept. The
trunk was balanced to the partitions' insertion delay with 13 delay
buffers::

    Trunk: top flops 939.1 ps (median of 4071), partition pins 320.8 ps, insertion 373.5 ps, difference -244.8 ps
    Trunk: 13 delay buffers, top flops 939.1 ps, partition pins 560.8 ps, difference -4.8 ps

The stage ended with setup repair at -101.4 ps and hold repair unable to
close within its margin. The frozen check still passed, with 27,531 cells
added, 23,726 removed and 2,057 resized. Timed afterwards at SS with
propagated clocks and placement parasitics, in ``func`` with the test
controls held, the two clock tree databases compare as below.

=====================  ===========================  ===========================
Figure                 Base, previous pass          Narrower
=====================  ===========================  ===========================
setup                  -265.3 ps, TNS -23.5 ns      -385.6 ps, TNS -199.7 ns
hold                   -138.0 ps                    -185.5 ps
=====================  ===========================  ===========================

The worst setup paths run from the ingress into ``u_part0`` ``in_data`` and
into the egress's chunk-queue gate enables, and on ``fab_clk`` into
``u_pass_east``. The base's figures come from that pass's own scripts, so
the two columns differ in more than the outline.

Global route
============

``make grt-narrow`` ended after its ten extra iterations with 104,779 units
of overflow, most of it on M6, M3 and M5, against 16,982 in the previous
pass's base. The route's resources are compared below.

=====================  ===========================  ===========================
Figure                 Base, previous pass          Narrower
=====================  ===========================  ===========================
resources, M2 to M7    12,071,974                   8,669,852
usage                  26.1%                        41.6%
overflow               16,982                       104,779
wire length            2,056,448 um                 2,373,233 um
=====================  ===========================  ===========================

The die lost 6% of its area, but the route lost 28% of its resources. The
narrower revision's grid comes from the current grid script (M7 straps
every 4 um, M8 and M9 every 6 um, M6 straps every 2.7 um over the
partitions), while the previous pass's base had M7, M8 and M9 straps every
25 um. The grid is the likely cause, but the two effects were not
separated, since no base with the current grid had been routed. The
current pass's base is to be routed with the same grid before the narrower
revision's congestion can be judged.

Pin comparison
==============

``make compare-pins-cases`` passed 5 of 5. The comparison fails on a pin
moved north by one M4 track and on a pin in the strip, and passes on
identical inputs::

    FAIL pin in_valid: base M4 (0.000 4.032 0.192 4.056), narrower M4 (0.000 4.080 0.192 4.104)
    FAIL pins: 1 difference between tests/cases/pins/base.lef and tests/cases/pins/narrow_moved.lef

The base's LEF abstract and its pin order file, read from its database,
agree on all 2,013 pins.

Hand-off
========

``make handoff-part handoff-bfc_top`` wrote the base's views of the previous
pass, 1.4 GB in all, in about ten minutes. Each corner's session took about
three minutes, most of it extraction. The slow and fast Liberty views carry
the estimate line. The views were then removed.

Not run
=======

No detailed route was run on the narrower revision, because of the memory
it needs while other routes run. The global route was started with make's
``-o`` on the clock tree database, because a later edit to the floorplan
script (a check of the macro places before writing) would otherwise have
redone every stage. Its routing, final database, GDS, sign-off,
hand-off views and the LEF half of the pin comparison are still to be run on
the current pass's base. The floorplan check has not been run on a placed
narrower database. The hand-off Liberty of the base was read
back by the timing tool, but its arcs were not compared with sign-off's
timing.
