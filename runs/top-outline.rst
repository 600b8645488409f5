===============================================
Top outline from measured areas, and placement
===============================================

The plan's outline (about 493 x 308 um) came from estimates. The first top
placement on 574.1 x 358.8 um, an outline sized from the height rule alone,
put the top's own cells at 77% of their area and failed legalization::

    [ERROR DPL-0036] Detailed placement failed.

Derivation
==========

The outline follows the plan's rule with measured areas: the four
partitions at their placed size (241.488 x 162.0 um, 52.4% utilized) in a
2 x 2 grid with 12 um channels, the top's own cells, taps and macros at 54%
of what remains in the narrower outline (W x 0.94 H), 1.6:1 for the base,
which adds the empty north strip. The top's own area is taken from a trial
placement of the top synthesized from commit 6b3e800, after buffering.

=================================================  =================
Item                                               Value
=================================================  =================
four partitions                                    156,484 um2
channels                                           9,828 um2
top's own cells, buffered                          14,570 um2
top's own taps                                     288 um2
top's own macros                                   7,412 um2
top's own total                                    22,270 um2
own area at 54%                                    41,241 um2
narrower outline area                              207,553 um2
H = sqrt(area / (1.6 x 0.94))                      371.485 um
W = 1.6 H                                          594.376 um
=================================================  =================

Rounded to the site and row grid, the base die is 594.378 x 371.520 um
(220,823 um2) and the narrower outline 594.378 x 349.229 um (207,574 um2).
The columns beside the partition grid share 97.2 um, 23.3 um west and
73.9 um east.

Placement
=========

Global placement and buffering complete on this outline. Detailed placement
still fails on a single repair buffer::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire9163
    [ERROR DPL-0036] Detailed placement failed.

The first failure was ``u_merge/queue_bins[3][265]`` under ``u_part3``; a
rerun of detailed placement with a 60 um displacement limit left the
``BUFx16f`` ``wire9163`` at (81, 1.5) um under ``u_part2``. The south scan
pins lie under the south-west partition, which sits on the core's bottom
edge, so there is no row for their buffers. The fix is a band of rows south
of the south partitions (the outline has about 12 um to spare) or scan pins
only in the channels, and a new global placement.

Figures from the failed database (104,873 of 104,874 cells legal, after
buffering, before timing repair):

==============================  ==============================================
Check                           Result
==============================  ==============================================
utilization of the top's area   54.5% (cells 14,785, taps 287, macros 7,412
                                over 41,262 um2)
floorplan check                 11 passed; failed: macros (the one cell under
                                u_part2), supply_pins (global connection not
                                run after the failure), scan_chains (16
                                chains of 1,310 flops against 512)
signoff --early                 lock, placement (taps), exceptions, constrained
                                and sdc pass
setup WNS at SS                 -3,520 ps, not meaningful: the partition's
                                Liberty view was written before its clock
                                tree and carries a 3.2 to 7.5 ns clock path
setup WNS, partition arcs cut   -2,546 ps: reg_rst_n to reg_ack, where a
                                set_max_delay of 1,000 ps meets an output
                                delay of 1,600 ps; egress internal paths
                                -1,207 ps; pt_in to the west stage -379 ps
==============================  ==============================================

Not done: a legal top placement, timing repair, and timing views of the
partition written after its clock tree.
