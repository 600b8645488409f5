=====================================
Top: legalizing cells over partitions
=====================================

With the band of rows below the south partitions in place, the trial top
(netlist of commit 6b3e800, partition views from its placement) passed
global placement and buffering, and detailed placement failed again on a
single buffer::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_egress/wire37995
    [ERROR DPL-0036] Detailed placement failed.

``wire37995`` (``BUFx16f``) was at (301.7, 245.1) um, inside ``u_part1``,
which spans 277.9 to 519.4 um in x and 187.0 to 349.0 um in y. Repair
buffers are put on their nets' routes, and long nets between the columns
cross the partitions. The legalizer's reach (500 sites and 100 rows, about
27 um) ends inside a 241.5 x 162.0 um block.

Two fixes were run on the same ``3_4_place_resized.odb``:

=============================================  =============================  ==========================
Fix                                            Result                         Time of detailed placement
=============================================  =============================  ==========================
``-max_displacement {130 90}`` on every call   legal                          about 8 minutes
the same, only after the stock call fails      legal                          over 10 minutes
cells over a partition moved past its nearest  legal, 2,790 cells moved       under 2 minutes
edge first, then the stock call
=============================================  =============================  ==========================

``flow/bfc_top/legalize.tcl`` now wraps ``detailed_placement`` in every
stage of the top (placement, clock tree, global route): it moves each
movable cell whose origin lies over a partition to just beyond the
partition's nearest edge that has rows, then calls the stock legalizer, and
falls back to the wide reach only if that fails.

The trial's timing was not judged: its partition views predate the
partition's clock tree, and the netlist predates the area work.
