=====================================
Shift timing on the clock-tree views
=====================================

The shift constraints of 6493d70 hold ``test_mode`` only at the reset
synchronizers' bypass logic, so the clock gates' CLK to GCLK arcs stay
enabled and the registers behind them are timed in shift. Neither level
has a routed database of the current RTL, so shift timing was read on the
clock-tree databases, each in a session of its own, at SS with placement
parasitics and propagated clocks: the partition's ``4_cts.odb`` of the run
in runs/part-relayout.rst, section 9, and the top's ``4_cts.odb`` placed on
the partition's clock-tree views of the same placement (``make cts-top
PART_VIEWS=cts TOP_DEPS=none``). These are estimates. The fast corner was
not read.

1. Setup across the register clock
==================================

=====================  ============  ===========
Level                  Setup (ps)    Hold (ps)
=====================  ============  ===========
partition              +5,820.8      +4.7
top                    -2,952.2      -32.8
=====================  ============  ===========

Every failing setup endpoint of the top is a clock gate's SE pin reached
from ``test_mode``, launched by ``reg_clk``:

.. code-block:: text

   Startpoint: test_mode (input port clocked by reg_clk)
   Endpoint: u_egress/g_queue[1].g_slot[4].u_gate.u_icg_split3
                              -2952.2   slack (VIOLATED)
   GRP 32 {test_mode -> u_egress/g_queue[*].g_slot[*].u_gate.u_icg_split3/SE}

``test_mode`` has an input delay of 2,000 ps against each of the three
clocks, since it reaches all three domains. The register crossing's bound
(``set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to
[get_clocks clk]``) also took the ``reg_clk`` copy of that delay into the
core's gates, where the input delay alone exceeds the bound. The bound now
starts at each domain's registers (``all_registers -clock``), and the copy
is timed as an ordinary path between the two 10 ns clocks, while the copy
against ``clk`` times the same pins in their own domain. On the same
database the top's setup in shift is then met, the worst path being the
register crossing (``u_regs.hold_wdata`` to ``u_regs.cfg_scale``, +534.6
ps against the 1,000 ps bound). The functional file is unchanged, since
``test_mode`` is held at 0 there.

2. Hold at the west pass-through stage
======================================

The top's 51 hold misses in shift are all in ``u_pass_west``: its data
flops from ``pt_in_data`` (-0.1 to -10.3 ps), one scan input (-23.9 ps) and
its clock gates' enables (-18.4 to -32.8 ps). The flow repairs hold on
its reading of the functional SDC, with the test controls free, and the
port budgets of ``pt_in_*`` have a minimum of 0 ps in both files. Why these
paths meet hold there and miss it in shift was not looked into, and they
are not repaired.
