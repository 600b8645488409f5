=====================================================
make signoff from a clean checkout of 15ca6e2
=====================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 15ca6e2, with
``build/`` linked to a build folder that held the earlier stages. Stages
whose inputs had the same content were kept (``scripts/stages.py``): the
partition through its ECO and finish stages, and the top through global
routing (the fifth pass, runs/top-fifth-pass.rst). The run then wrote the
partition's views one corner a session, routed and finished the top, ran
``signoff run`` on both levels in both modes and then the project's own
checks. It is the first run of the whole target.

The first attempt resynthesized the partition, because results were dated a
minute back while the clone's files were seconds old. It was stopped, and
``scripts/stages.py`` now dates kept results after the newest source
(48eaba7).

Steps
=====

The table gives each step's time on this machine, which ran other jobs
beside it.

=============================================  ==========  ===========
Step                                           Time        Peak memory
=============================================  ==========  ===========
partition stages, GDS merge                    kept, 13 s  -
partition views, three corners                 about 4 min -
top detailed route, two passes                 1 h 45 min  24.0 GB
top fill, final report, GDS                    about 8 min 4.1 GB
signoff run bfc_part                           17 min      -
signoff run bfc_top                            49 min      -
own checks                                     about 1 h   -
=============================================  ==========  ===========

The router ended its second pass with 24,827 violations (the fourth pass
left 45,583). Sign-off counted 24,036.

Sign-off results
================

Both levels are SIGNOFF FAIL. The partition passed 19 checks and the top 17.
The table lists the checks that did not pass.

==========  ======================================================  ======================================================
Check       bfc_part (after its ECO stage)                          bfc_top (fifth pass)
==========  ======================================================  ======================================================
slack       setup -66.5 ps at SS (53 endpoints), hold -27.8 ps      setup -1,317.4 ps at SS (2,617 endpoints, the hold
            at FF (8 endpoints)                                     gate's enables), hold -180.4 ps at SS and -172.2 at
                                                                    FF (``in_data`` into the input slots), pulse width
                                                                    -240 ps at an input slot's clock
routing     7,796 violations in 23 rules                            24,036 violations in 37 rules
drc         313 markers in 8 rules (85 of 425 windows)              3,646 markers in 18 rules
lvs         68 shorts                                               1,030 shorts
ir          1.09% on VDD (share 0.8%)                               12.2% on VDD, 11.6% on VSS in ``u_part2``
clocks      port skew 56.5 ps, clock slew 83.4 ps at 27 pins        port skew 198 ps (``clk``), clock slew 638 ps at an
                                                                    input slot's gate copy
electrical  slew over 0.32 ns at 321 pins                           slew over 0.32 ns at 4,327 pins (1.78 ns worst),
                                                                    3 pins over capacitance, ``scan_in[44]`` unbuffered
size        -                                                       59,658 cells against 51,000
rtl         -                                                       2,246 of 17,312 registers' next states differ
crossings   -                                                       failed: the reset-level entry named registers that
                                                                    the frozen RTL renamed (mended in de15d2c, then 9 of
                                                                    9 on this database)
record      setup and hold moved (renewed in the record file)       six figures moved (not renewed, see below)
==========  ======================================================  ======================================================

The ``rtl`` check compares each register's next-state function with the
RTL. It listed 217 registers in the fourth pass and 2,246 here, the merge's
queue head registers first. The final netlist equals the synthesized one
(``equiv`` passes) and the gate-level workload passes, so the differences
lie between the RTL and the synthesized netlist. Their cause was not traced.

The top's record figures were not renewed, because the sixth pass
(runs/top-sixth-pass.rst) changes the top's tree stage.

Own checks
==========

================================  ======  ==================================================================
Check                             Result  Figure
================================  ======  ==================================================================
floorplan-check (both levels)     pass    14 of 14 items each, on the placed databases
constraints-check                 pass    func and shift
measure-utilization               fail    partition 54.1% (47% to 53%), top 62.1% of its own area (51% to 57%)
measure-channels                  fail    horizontal channel 11.976 um against the planned 12.000 um
measure-slvt                      pass    partition 19.3%, top 9.0% of cells
measure-clock-arrival             fail    partitions' port registers 131 to 144 ps after the top's, spread
                                          169 ps (slow)
flat-timing                       fail    slow: setup -1,317.4 ps, hold -86.5 ps; across the partitions'
                                          edges setup -500.6 ps (broadcast copy to ``cb_data_q``) and
                                          -296.7 ps (``hist_valid`` to a merge gate), hold -86.1 ps
                                          (broadcast copy to ``u_part1`` ``cb_data_q``); fast: hold -136.4 ps
scan-shift-part                   pass    20 chains of 483 to 484 flops, 548 shift cycles
scan-shift-top                    pass    128 chains (the top's 48 and the partitions' 80), 81 to 484 flops
four-state (RTL)                  pass    4,041 samples, no control output unknown
================================  ======  ==================================================================

The hold misses across the partitions' edges are the new broadcast
registers, placed next to each partition's ``cb_`` pins, whose partitions
see the clock 131 to 144 ps after the top's flops.

Not run or not judged
=====================

``make signoff`` runs the four-state check on the RTL only; the netlist run
was made separately (README). The whole target ended at 19:20 after 3 h 37
min and failed, as it must while checks miss. The top's record figures stand at the fourth
pass's values. The narrower revision was not built.
