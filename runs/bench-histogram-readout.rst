=====================================================
Workload below 24 values a cycle: histogram readout
=====================================================

The first run of the top-level bench on the full RTL (test=workload, eight
512-beat tiles of the workload, output always ready, commit f887c57 plus
the partition front end of the same day) passed bit for bit against the
model but measured less than the target::

    FIGURE values_per_cycle 23.152
    FIGURE cycles 4246
    BENCH PASS

Cause
=====

A probe (a scratch copy of the bench with monitors inside the design, not
committed) counted why ``bfc_ingress`` held a beat. All 150 lost cycles were
partitions refusing beats, and in partition 0, 119 of them were its ingress
waiting for a histogram bank. The trace of partition 0 showed each tile's
readout finishing only after the next tile had ended::

    600  tile 0 ends at the histogram
    609  readout stream of tile 0 starts
    1112 tile 1 ends at the histogram
    1132 bank of tile 0 freed
    1136 last readout word of tile 0 leaves

The readout took a word only in a cycle in which every lane holding it had
a free read port at once. On the workload each lane's port is busy with the
read-modify-write in most cycles, so such a cycle came only when the input
paused at a tile boundary.

Fix
===

Each lane now reads its finished bank on its own free cycles into a
three-word queue, and ``bfc_hist_merge`` merges the six sorted lane streams,
as the architecture planned.

==========================  ========  =======
Figure                      Before    After
==========================  ========  =======
values_per_cycle            23.152    24.000
cycles for 4,096 beats      4,246     4,096
histogram-bank stalls, p0   119       0
==========================  ========  =======

The cost is about 230 flops a lane (the queue), estimated from the RTL and
not yet synthesized. The worst-case bench data gives 24.000 before and
after, because consecutive symbols of a lane there often share a word; the
specification's derived worst case is a bound that this data does not
reach.
