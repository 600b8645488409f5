*******************************
Boarfish-COMP integration notes
*******************************

Boarfish-COMP is placed once per HBM stack, with the DMA engine on its west
side, the memory write path on its east side and the register bus on its
south side. The collective engine's 512-bit bus crosses it from west to east
on its own clock. The block is delivered as a hard macro in two revisions of
one design. The base revision keeps a strip 6% of its height free along the
north edge, and the narrower revision gives that strip to the northern
neighbour. Both revisions have the same partitions, and every west, east and
south pin keeps its coordinates and layer.


------------
1. Clocks
------------

The three clocks are mutually asynchronous and enter on the south edge.

=============  ============  ============  =============================================
Clock          ``func``      ``shift``     Used by
=============  ============  ============  =============================================
``clk``        1.0 ns        10 ns         compressor, input and output streams
``fab_clk``    1.0 ns        10 ns         pass-through bus only
``reg_clk``    4.0 ns        10 ns         register port
=============  ============  ============  =============================================

Each port is timed on the clock named for it in the Boarfish-COMP interface
document, section 1. The clock uncertainty is 30 ps for setup and 8 ps for
hold. ``clk`` is balanced inside the block so that the port registers and
the partitions' registers see the same mean arrival. The budgets in section 3
assume that the neighbours' registers and the block's pins are clocked with
equal latency.


------------
2. Resets
------------

``rst_n``, ``fab_rst_n`` and ``reg_rst_n`` are active low. Each may be asserted
at any time and released at any time, because the block synchronizes the
release inside. Each must be held for its minimum length with its clock
running (Boarfish-COMP specification, section 8.3). The resets may be
asserted alone or together and released in any order. ``test_mode`` bypasses
the synchronizers, so in ``shift`` the pins drive the resets directly.

Three outputs are the AND of a register and a reset pin: ``in_ready`` and
``out_valid`` with ``rst_n``, and ``reg_ack`` with ``reg_rst_n``. These arcs run
from a south pin to a west or east pin through one gate and are timed as
reset assertion arcs, not against the stream budgets. A neighbour that must
not see a handshake complete in the cycle of a reset has to assert the reset
at least the arc's delay before its own sampling edge. The arc delays are
read from the hand-off Liberty and are to be measured.


-------------------------
3. Pins and budgets
-------------------------

No pin lies on the north edge, and every west and east pin lies below the
free strip. The pin groups are listed below.

======================  =========  ========  ======  ==================================
Group                   Edge       Layers    Pins    Outside the block
======================  =========  ========  ======  ==================================
input stream            west       M4, M6    388     400 ps each way, ``clk``
pass-through in         west       M4, M6    513     550 ps, ``fab_clk``
output stream           east       M4, M6    259     500 ps each way, ``clk``
pass-through out        east       M4, M6    513     550 ps, ``fab_clk``
register port           south      M5, M7    76      1.6 ns each way, ``reg_clk``
clocks and resets       south      M5, M7    6
test                    south      M5, M7    194     2.0 ns each way in ``shift``
======================  =========  ========  ======  ==================================

The west edge carries 901 pins, the east edge 772 and the south edge 276.
The input and output stream ports are driven and loaded as by a BUFx4 cell
and 10 fF. The pass-through bus keeps a latency of two ``fab_clk`` cycles
from pin to pin.


------------
4. Power
------------

The block's supply mesh is on M8 and M9 and connects to bumps on a 50 um
array, VDD and VSS alternating by row. The static IR drop of 3%, counted from
the bumps, is shared as 2.2% in the top's grid and 0.8% inside each
partition. The block uses every layer up to M9, so chip routing does not
cross it. Each of the 84 SRAMs is counted at 2.5 mW, and the logic power of
the workload is to be measured.


-----------------
5. Test
-----------------

The block is fully scanned with 128 chains, 48 of the top and 20 in each
partition, each of at most 512 flops and one clock domain. In ``shift`` the
chip drives ``test_mode`` and ``scan_en`` high and every clock at 10 ns. The
chain assignment is in the Boarfish-COMP specification, section 9.


-----------------
6. Views
-----------------

Each revision is handed over with these views, built from a clean checkout
by the block's Makefile.

==================  =================================================================
View                Content
==================  =================================================================
GDS                 the routed block with the partition's layout merged
LEF                 abstract with pins, obstructions on M1 to M9 and supply pins
Liberty             slow (SS, 0.63 V, 100 C) and fast corner timing of the ports
netlist             the final Verilog netlist, partitions as instances
SPEF                parasitics of the top level, and of the partition
SDC                 one file per mode, ``func`` and ``shift``
pin order           pin name, edge, layer and coordinates
==================  =================================================================

The Liberty timing of paths through an SRAM rests on the typical-only SRAM
model with a 10% derate and is an estimate. The pin-order files of the two
revisions are compared by a script, and every kept pin must be identical.
