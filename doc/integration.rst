*******************************
Boarfish-COMP integration notes
*******************************

Boarfish-COMP is placed once per HBM stack, with the DMA engine on its west
side, the memory write path on its east side and the register bus on its
south side. The collective engine's 512-bit bus crosses it from west to east
on its own clock. The block is delivered as a hard macro in two revisions of
one frozen netlist. The base revision keeps a strip 6% of its height free
along the north edge, and the narrower revision gives that strip to the
northern neighbour. Both revisions hold the same partitions and SRAMs in the
same places, and every pin keeps its coordinates and layer.


-------------------------
1. Outline and revisions
-------------------------

The two outlines share the width and the lower edge, and differ only in the
north edge. Their sizes are listed below.

===================  =========================  ============  ================================
Revision             Die                        Area          Sign-off outline goal
===================  =========================  ============  ================================
``bfc_top``          599.616 x 374.760 um       224,712 um²   at most 216,650 um² (missed)
``bfc_top_narrow``   599.616 x 352.274 um       211,229 um²   at most 211,230 um²
===================  =========================  ============  ================================

The strip is the base's band from y = 352.274 um to 374.760 um (22.486 um).
The base outline follows the specification's rule from the partition at
50% utilization and misses the locked outline goal, which came from the
netlists of the first freeze (signoff/pending).
In the base it holds no partition, macro, row, placed cell or pin. The
narrower revision
is the base's netlist placed, clocked and routed again without the strip.
The four partitions sit in a 2 x 2 grid with 12 um channels, ``u_part0``
north-west, ``u_part1`` north-east, ``u_part2`` south-west and ``u_part3``
south-east. The output stages and the outlier and build stores form the east
column. The chip floorplan may take the narrower outline as the base's lower
94%.


------------
2. Pin map
------------

Every pin lies on the west, east or south edge, and none on the north edge.
Each group is spread evenly over a band of its edge, on the layer's tracks.
Most bands are fixed fractions of the base's width W and height H. The
input data enter beside the input pins of the partition that they feed,
slices 0 and 1 interleaved bit by bit beside ``u_part0`` and slices 2 and 3
beside ``u_part2`` in the flipped order, with the handshake and marks
between them at the horizontal channel. Every band lies in both revisions,
below the strip. The pin map is given below.

======================  ======  =====  ==================  ======================  ======================================
Group                   Edge    Layer  Band                Band, um                Pins
======================  ======  =====  ==================  ======================  ======================================
input data, slices 0-1  west    M4     beside ``u_part0``  y 250.3 to 308.0        192 (``in_data[191:0]``)
input data, slices 2-3  west    M4     beside ``u_part2``  y 50.7 to 108.3         192 (``in_data[383:192]``)
input handshake, marks  west    M4     12 um below north   y 174.8 to 183.9        4 (``in_valid``, ``in_ready``, marks)
pass-through in         west    M6     0.02 H to 0.92 H    y 7.8 to 344.5          513 (``pt_in_*``)
output stream           east    M4     0.02 H to 0.92 H    y 8.1 to 344.1          259 (``out_*``)
pass-through out        east    M6     0.02 H to 0.92 H    y 7.8 to 344.5          513 (``pt_out_*``)
test                    south   M5     0.05 W to 0.45 W    x 30.4 to 269.3         258 (``scan_*``, ``test_mode``)
clocks and resets       south   M7     0.47 W to 0.53 W    x 286.3 to 313.3        4 (``clk``, ``fab_clk``, ``*rst_n``)
register clock, reset   south   M7     0.875 W to 0.885 W  x 526.2 to 529.2        2 (``reg_clk``, ``reg_rst_n``)
register port           south   M5     0.89 W to 0.99 W    x 534.1 to 593.2        76 (``reg_*``)
======================  ======  =====  ==================  ======================  ======================================

The west edge carries 901 pins, the east edge 772 and the south edge 340,
2,013 in all. The output and pass-through data are split in two halves
with the handshake between them. Band figures in um are the pins' centres
in the base's floorplan of the fourteenth pass (runs/top-twelfth-pass.rst).
The pin order file (section 7) gives the edge,
order, layer and shape of every pin.


------------------------
3. Clocks and budgets
------------------------

The three clocks are mutually asynchronous and enter on the south edge.

=============  ============  ============  =============================================
Clock          ``func``      ``shift``     Used by
=============  ============  ============  =============================================
``clk``        1.0 ns        10 ns         compressor, input and output streams
``fab_clk``    1.0 ns        10 ns         pass-through bus only
``reg_clk``    4.0 ns        10 ns         register port
=============  ============  ============  =============================================

Each port is timed on the clock named for it in the Boarfish-COMP interface,
section Top ports. The clock uncertainty is 30 ps for setup and 8 ps for
hold, with 5% on-chip variation. ``clk`` is balanced inside the block so that
the port registers and the partitions' registers see the same mean arrival,
and every port budget counts from that mean arrival.

The port budgets are listed below. Each input is driven as by a BUFx4 cell
and each output loaded with 10 fF.

================  ===========  ===================  =====================
Ports             Clock        Outside the block    Inside, less 30 ps
================  ===========  ===================  =====================
``in_*``          ``clk``      400 ps               570 ps
``out_*``         ``clk``      500 ps               470 ps
``pt_*``          ``fab_clk``  550 ps               420 ps
``reg_*``         ``reg_clk``  1.6 ns               2.37 ns
test ports        ``shift``    2.0 ns               7.97 ns
================  ===========  ===================  =====================

The pass-through bus keeps a latency of two ``fab_clk`` cycles from pin to
pin.


------------
4. Resets
------------

``rst_n``, ``fab_rst_n`` and ``reg_rst_n`` are active low. ``rst_n`` and
``fab_rst_n`` may be asserted and released at any time, because the block
synchronizes the release inside. ``reg_rst_n`` must be driven from a
register on ``reg_clk``, so that it is timed as a ``reg_*`` input. Each reset
must be held low for its minimum length with its clock running. The
lengths are listed below (Boarfish-COMP specification, section Minimum
lengths).

=============  ================  ==========
Reset          Cycles            Time
=============  ================  ==========
``rst_n``      3 of ``clk``      3 ns
``fab_rst_n``  2 of ``fab_clk``  2 ns
``reg_rst_n``  5 of ``reg_clk``  20 ns
=============  ================  ==========

The resets may be asserted alone or together and released in any order.
After the pin rises, each domain stays in reset for two more edges of its
clock (three inside a partition). ``test_mode`` bypasses the
synchronizers, so in ``shift`` the pins drive the resets directly.

Three outputs are the AND of a register and a reset pin: ``in_ready`` and
``out_valid`` with ``rst_n``, and ``reg_ack`` with ``reg_rst_n``. The arcs
from ``rst_n`` run from a south pin to a west or east pin through one gate
and are timed as reset assertion arcs, not against the stream budgets. A
neighbour that must not see a handshake complete in the cycle of a reset
has to assert the reset at least the arc's delay before its own sampling
edge. The arc delays are read from the hand-off Liberty.


-----------------
5. Modes and scan
-----------------

The block has two modes. In ``func`` the chip holds ``test_mode`` and
``scan_en`` low. In ``shift`` it drives both high and runs every clock at
10 ns from its own pin, and every clock gate is held open.

The block is fully scanned with 132 chains of one clock domain each and at
most 512 flops. Only the two flops of each reset synchronizer stay off the
chains. The chains are assigned as below.

==================  =================================  ============  =======
Level               Ports                              Domain        Chains
==================  =================================  ============  =======
top                 ``scan_in[43:0]``                  ``clk``       44
top                 ``scan_in[46:44]``                 ``fab_clk``   3
top                 ``scan_in[47]``                    ``reg_clk``   1
partition ``p``     ``scan_in[48+21p+20:48+21p]``      ``clk``       21
==================  =================================  ============  =======

Each chain's output is the ``scan_out`` bit of the same index. The narrower
revision keeps the chains of the frozen netlist, so one set of test patterns
serves both revisions.


------------
6. Supply
------------

The block's supply mesh is on M8 and M9, with 2 um straps every 6 um on both
layers, and connects to bumps on a 50 um array. The first row and column lie
25 um from the die's lower left corner, and VDD and VSS alternate by row.
Both outlines hold the same 12 x 7 bumps (48 VDD, 36 VSS), because the
array's top row lies at y = 325 um. The block uses every layer up to M9, so
chip routing does not cross it.

The static IR drop of 3%, counted from the bumps, is shared between the
levels as below.

===========  ==========  ============================
Level        Share       At the nominal 0.7 V
===========  ==========  ============================
partition    0.8%        5.6 mV
top          2.2%        15.4 mV
together     3.0%        21.0 mV
===========  ==========  ============================

Each of the 84 SRAMs counts at 2.5 mW in the IR analysis, and the logic power
comes from the workload's activity.


------------------
7. Hand-off views
------------------

``make handoff`` writes each revision's views into
``build/handoff/<revision>/`` and the partition's into
``build/handoff/bfc_part/``. It starts from the final databases that
``make finish-top`` and ``make finish-narrow`` build, and from the
partition's views of ``make abstract-part``. ``make handoff-bfc_top``,
``make handoff-bfc_top_narrow`` and ``make handoff-part`` build one folder.
The files of a revision are listed below, with ``<r>`` the revision's name.

=====================  ==============================  ====================================================
View                   File                            Source
=====================  ==============================  ====================================================
database               ``<r>.odb``                     the final database
GDS                    ``<r>.gds``                     the routed top with the partitions' layout merged
LEF abstract           ``<r>.lef``                     the final database, obstructions on the used layers
Liberty                ``<r>_slow.lib``,               the final database with its extraction read back
                       ``<r>_typical.lib``,            as SPEF, one corner a session, the partition's
                       ``<r>_fast.lib``                Liberty of the same corner
netlist                ``<r>.v``                       the final netlist, partitions and SRAMs as instances
SPEF                   ``<r>_<corner>.spef``           extraction of the final database
SDC                    ``<r>.func.sdc``,               each mode's constraints, written back by the
                       ``<r>.shift.sdc``               timer from the final database
pin order              ``<r>.pins``                    the final database, supply pins left out
=====================  ==============================  ====================================================

The macro in the LEF, Liberty and netlist is named ``bfc_top`` in both
revisions. The Liberty views time ``func`` with ``test_mode`` and ``scan_en``
held low, from the functional SDC without its driving cells
(``<r>.abstract.sdc``). The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C)
and FF (0.77 V, 0 C). The platform has one set of extraction rules, so the
three SPEF files hold the same values.

Each SDC file states its mode's case analysis and reads without any file or
setting of the build machine. It gives every port budget as a number
against the ideal edge of its clock, whereas sign-off counts the same
budgets from the mean clock arrival at the registers. In ``shift``,
``test_mode`` is held high only at the select logic of the top's reset
synchronizer bypass and is left free in the partition, because a timer
passes no clock edge through a clock gate whose test enable is held high.
``make handoff`` ends with ``make handoff-check``, which reads each SDC
file alone and fails on a sourced file, a variable, a test of the
environment or a missing case analysis.

The partition's folder holds ``bfc_part.lef``, its Liberty views of the three
corners, ``bfc_part.gds``, ``bfc_part.v``, ``bfc_part.spef`` and its SDC
of each mode.

The SRAMs have a typical-only timing model, which the constraints derate by
10%. The slow and fast Liberty views of the top and of the partition rest on
it, so they are estimates, and each carries a first line that says so.

``make compare-pins`` writes the pin order of both final databases and
compares them, and the two top LEFs, pin by pin. It fails on any pin that is
missing, added, moved or on another layer, and on any pin in the strip.


---------------------------
8. Sign-off status
---------------------------

Nothing is signed off yet, in either revision. The README's table of
targets and the sign-off pending list hold the current figures. The
narrower revision signs off at the base's limits, with its own outline goal
and a check that its logic, signal pins and pin order are those of the
base's final database. Its routing, sign-off and hand-off views wait for the
current pass's base. The arc delays of section 4 and the logic power of
section 6 are to be measured.
