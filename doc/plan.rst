***************************
Boarfish-COMP specification
***************************

.. sectnum::

Boarfish-COMP is an error-bounded lossy compressor for BF16 training tensors.
It accepts one 384-bit beat of 24 BF16 values in every core cycle at 1.0 GHz
and emits compressed tiles on a 256-bit port. Every value that is not kept
exactly is reconstructed within the programmed bound ``E = 1/(2R)``, and every
tile decodes without reference to any other tile. The block is built in ASAP7
as a top level (``bfc_top``) with four placements of one hardened lane
partition (``bfc_part``, instances ``u_part0`` to ``u_part3``). A 512-bit
pass-through bus of the collective engine crosses the block on its own clock.

The ports, registers, stream format and the outcome of every collision seen
at the ports are specified in the Boarfish-COMP interface document. This
document gives the function, the arithmetic and the physical plan, and
derives the main sizes and margins.


########
Function
########

=========
Data flow
=========

A beat is split into four slices of six values, one slice for each partition.
Inside a partition each value is quantized to a 16-bit integer, a 2-D Lorenzo
residual is formed against its left and upper neighbours, and the residual
becomes an 8-bit symbol or an outlier record. Symbols are counted in per-lane
histograms. Symbols and records are kept together in the partition's tile
buffers, so the records travel with their tile. When a tile is complete, the
top merges the 24 lane histograms, builds one canonical Huffman code of at
most 12 bits for the tile, and broadcasts it to every lane's codebook. Each
partition then sends the tile's records to its record queue in the top and
turns the tile's symbols into a chunk of code bits. The top emits the tile as
a header, the outlier records and the four chunks in partition order.

The partition contains the units below, in data-flow order.

=====================  ====================================================  ==============================
Unit                   Function                                              Memories
=====================  ====================================================  ==============================
``bfc_part_ingress``   input FIFO, credit checks, beat bus                   none
``bfc_quant`` (x6)     exact product, rounding, raw detection                none
``bfc_predict``        Lorenzo residual, symbol or record                    2 x fakeregfile_64x64
``bfc_hist`` (x6)      per-lane count and readout                            6 x fakeregfile_128x64
``bfc_hist_merge``     sum of the six lane streams                           none
``bfc_tile_buffer``    ring of five tile buffers, symbols and records        5 x fakeram_256x128
``bfc_codebook`` (x6)  current and next code of one lane                     6 x fakeregfile_128x64
``bfc_encoder``        lookup, prefix sum, bit pointer, scatter              none
``bfc_outlier_pack``   six records to a buffer word, back to 64-bit slots    none
=====================  ====================================================  ==============================

The top contains the units below.

=================  ======  ==================================================  ==============================
Unit               Place   Function                                            Memories
=================  ======  ==================================================  ==============================
``bfc_ingress``    west    input slice, source position, credits, split        none
``bfc_pass``       west,   pass-through bus, two stages on ``fab_clk``         none
                   east
``bfc_merge``      east    sum of the four partition histogram streams         none
``bfc_huff``       east    code lengths, canonical codes, broadcast            2 x fakeram7_256x32
``bfc_outlier``    east    one record queue per partition, near emission       4 x fakeregfile_128x64
``bfc_egress``     east    header, records, chunk order, output port           2 x fakeram7_256x256
``bfc_regs``       east    register port and its crossing to ``clk``           none
=================  ======  ==================================================  ==============================

Every memory is reached through a ``bfc_sram_<macro>`` wrapper, every clock
gate through ``bfc_clock_gate`` and every crossing through ``bfc_sync`` or
``bfc_reset_sync``. The block holds 84 SRAMs (19 in each partition, 8 in the
top).

=================
Tiles and columns
=================

A tile is 8 rows of 1,536 values. A row takes 64 beats, so a full tile takes
512 beats. Value ``i`` of a beat is carried at ``in_data[16i+15:16i]``.
Value ``6p+l`` of beat ``b`` of a row (partition ``p`` = 0..3, lane
``l`` = 0..5, ``b`` = 0..63) is row column ``384p + 6b + l``. Partition ``p``
therefore owns a strip of 384 columns, and within the strip the value sits
at strip column ``c = 6b + l``. The strips are compressed independently.


############
Quantization
############

====================
Product and rounding
====================

R is the programmed FP32 reciprocal of twice the error bound. It must be a
positive, normal, finite value with an exponent field of 7..252 (sign 0).
Each BF16 input
``v`` (sign ``s``, exponent ``e``, mantissa ``m``) is quantized as follows.

1. Significands ``Mv = {e != 0, m}`` (8 bits) and ``Mr = {1, R.mantissa}``
   (24 bits) are multiplied exactly, giving ``P = Mv * Mr`` (32 bits).
   A subnormal input is taken exactly with exponent 1.
2. The magnitude is ``X = |v * R| = P * 2^k`` with
   ``k = max(e,1) + R.exponent - 127 - 127 - 7 - 23``.
3. ``q_mag = floor(X + 0.5)``, which rounds half away from zero.
4. ``q = s ? -q_mag : q_mag``, in the range -32767..32767.

A product of zero gives ``q = 0`` and is never raw. A negative zero is
therefore reconstructed as +0.0.

==========
Raw values
==========

A value is kept raw (its BF16 bits are stored exactly) in these cases:

* ``e = 255`` (NaN or infinity),
* ``X >= 32767.5``,
* ``|X - q_mag| > 0.5 - q_mag * 2^-24``.

The last comparison is exact. After scaling by ``2^48`` every term is an
integer, because ``k >= -47`` whenever ``X >= 2^-16``. For ``k < -47`` the
product is below ``2^-16``, so ``q = 0`` and the value is not raw. A raw
value takes ``q = 0`` for prediction.

============================
Derivation of the guard band
============================

The decoder's reconstruction of a non-raw value is defined as the FP32 value
nearest to ``q/R`` (IEEE rounding to nearest, ties to even), and +0.0 for
``q = 0``. That
rounding moves the value by at most half a unit in the last place, that is by
at most ``|q/R| * 2^-24``. The reconstruction error is then bounded by

``|x - v| <= |q/R - v| + |q/R| * 2^-24 = (|q - vR| + |q| * 2^-24) / R``.

The bound ``|x - v| <= 1/(2R)`` holds exactly when
``|X - q_mag| + q_mag * 2^-24 <= 0.5``, which is the complement of the third
raw condition. Rounding ``X`` alone is not enough. With ``R = 100`` and
``v = 2.125`` the product 212.5 rounds to 213, and the FP32 quotient
2.1300001 lies 0.0050001 from ``v``, beyond the bound of 0.005. The guard band
keeps such a value raw. Raw values decode to their BF16 bits exactly, so the
guarantee covers every input.

The derivation assumes that ``q/R`` is a normal, finite FP32 value, which
holds for ``2^-120 <= R < 2^126``. For a smaller R a quotient near the BF16
maximum can round to infinity (``R = 2^-126`` and the largest BF16 value give
``q = 4`` and ``q/R = 2^128``), and for a larger R a quotient can be subnormal,
whose rounding error is not bounded by ``|q/R| * 2^-24``. The register
therefore refuses such R: an exponent field outside 7..252 is answered with
``reg_error`` and leaves ``SCALE`` unchanged.


######################
Prediction and symbols
######################

Prediction runs per partition strip and per compressed tile on the quantized
integers, so it needs no feedback from reconstructed values. The residual of
the value at strip column ``c`` in source row ``y`` is

``r = q(c,y) - q(c-1,y) - q(c,y-1) + q(c-1,y-1)``.

A neighbour reads as 0 when it lies outside the strip (``c-1 < 0``) or outside
the compressed tile, that is at a source position before the tile's first
beat. Positions are defined in section 6. Because every ``|q| <= 32767``, the
residual fits 18 bits signed.

A raw value, or a residual with ``|r| > 127``, gives symbol 255 (outlier).
Every other residual is mapped in zigzag order, ``sym = 2r`` for ``r >= 0``
and ``sym = -2r - 1`` otherwise, which gives symbols 0..254.

The previous row of each strip is kept in two line buffers of 64 words, each
word holding three lanes of 16 bits. Their contents are marked invalid when a
compressed tile closes, so a value of an earlier tile always reads as 0.


###############
Outlier records
###############

Every value with symbol 255 produces one 21-bit record. Bit 20 is the raw
flag. A raw record carries the BF16 bits in bits 15:0 and zeros in bits
19:16. Any other record carries ``r`` in two's complement in bits 17:0 and
zeros in bits 19:18. Records are kept in stream order (beat order, then lane
0..5). A partition holds them in the tile's buffer, six to a word
(section 12.2), until it starts to encode the tile. They then leave the
partition three to a 64-bit slot and wait in the partition's record queue in
the top, which is spread over the four outlier stores, until ``bfc_egress`` emits them after the tile's header (section 12.3).


############
Huffman code
############

For each compressed tile the 24 lane histograms are added into one
histogram of 256 bins. A bin counts at most 12,288 symbols and fits 16 bits.
Every used symbol receives a code length of 1 to 12 bits by the algorithm of
section 13, and the model reproduces that algorithm bit for bit. A tile that
uses a single symbol gives it length 1 and code 0.

Codes are canonical. The used symbols are sorted by length, then by symbol
value. The first code is 0 and
``code(i+1) = (code(i) + 1) << (len(i+1) - len(i))``. In the stream the first
(most significant) bit of a code takes the lowest bit position, so each
codebook entry holds its code bit-reversed within its length, and the
encoder places ``code_rev << offset``. A codebook entry is 16 bits,
``{len[3:0], code_rev[11:0]}``, where length 0 marks an unused symbol.

The code of a tile is ready in every codebook within 1,536 cycles of the
tile's last beat, and one code is finished every 512 cycles. The egress offers
word 0 of a tile's header once every earlier tile has been sent, within 8
cycles of the code when the output is idle.


#######
Framing
#######

===============
Source position
===============

``bfc_ingress`` counts the source's own position from the marks and the
64-beat rule. The position is ``row * 64 + beat``, with ``row`` the row within
the source tile (0..7) and ``beat`` the beat within the row (0..63).

* A source row closes at its 64th beat or at a beat with ``in_row_end``,
  whichever comes first.
* A source tile closes at the end of its 8th row or at a beat with
  ``in_tile_end``, whichever comes first.

A forced close (section 6.3) never changes the source position. Marks are
checked against the source position only.

================
Compressed tiles
================

A compressed tile is a run of consecutive source beats of one source tile.
It ends at the first of these events:

* the source tile closes,
* a source row closes before its 64th beat (an early row mark closes the
  row and the compressed tile),
* a forced close for tile buffer space (section 6.3),
* ``CTRL.enable`` is cleared.

The header gives the tile's first beat (the source position of its first
beat) and its beat count, which together define its shape. The rows of a
compressed tile follow the source rows. Every row is full except possibly
the first, which begins mid-row after a forced close, and the last.

Each beat keeps the SCALE value in effect when it was accepted at ``in_``,
and a compressed tile takes R from its first beat. R then travels with every
beat of the tile to the partitions. A first beat can wait in the input slice
for a free tile record while later register writes complete, which is why
the value is kept from acceptance. A SCALE write therefore takes
effect at the next compressed tile, and no tile mixes two values of R.

=============
Forced closes
=============

The top holds each admitted beat in the output register of ``bfc_ingress``
until the next beat is admitted or a close is decided. A close is thus
flagged on the tile's last beat, and the partitions never see a separate
close token. Note that a tile whose source pauses stays open, with its last
beat held, until the source continues, a mark arrives or the enable is
cleared.

A tile's symbols and records must fit in one tile buffer of 256 words in
every partition. The symbols of ``b`` beats take ``ceil(3b/8)`` words and the
records take one word for every six of the partition-tile (section 12.2).
``bfc_ingress`` knows ``b`` from its own count. For the records it keeps, for
each partition, the record words ``W`` that the open compressed tile has
opened or reserved. Admitting a beat reserves one record word in every
partition, which covers the six records that the beat can make. When the
partition's packer has handled the beat, it reports whether the beat opened a
record word (``olr_beat`` and ``olr_opened``), and a reservation that opened
nothing is returned. Reports arrive in beat order, so those for beats of an
earlier tile are told apart by count and free nothing of the open tile. The
held beat is sent only after the decision on the next beat, so its
reservation is always part of ``W``.

Before admitting a beat to the open tile, the ingress checks in every
partition that

``ceil(3(b+1)/8) + W + 1 <= 256``,

with ``b`` the beats already in the tile, the held beat included. The last
term is the record word that the new beat can open. If the check fails while
sent beats of the open tile are not yet reported, the ingress waits for their
reports and checks again. It never waits for the held beat, whose report
cannot come before the decision. If the check fails with every sent beat
reported, the ingress closes the tile on its held beat, and the refused beat
starts the next tile, whose first beat always fits. A forced close is
therefore decided on the exact records of every beat but the held one, which
counts as one opened word. Unless ``CTRL.enable`` is cleared, the same
beats, marks and R always give the same tiles, whatever the output's timing.
In a run of beats that all make six records, beat 187 is refused
(71 + 186 + 1 = 258), so a tile closed for space has at least 186 beats.

A beat's report reaches the check 13 cycles after the beat is sent, which is
14 cycles after its admission at one beat a cycle. Every check therefore
carries 13 reservations beyond the exact count (12 sent beats and the held
one), and the wait costs cycles only when a partition-tile's symbol and
record words come within 14 of the 256 (section 12.3).

The top's record queues take no part in admission. A record leaves the tile
buffer only while its queue has room (``olr_ready``), so a full queue slows a
partition's record stream but never closes a tile. The error bound is never
traded for space.

No record can be lost on this path, for these reasons:

* every beat has its record word reserved before it is admitted, and the
  check keeps a tile's symbol words (from word 0 up) and record words (from
  word 255 down) apart within its buffer,
* a buffer returns to the ring only after both its symbols and its records
  have been read (section 12.2),
* the write queue in front of the buffers never overflows, because the
  partition ingress admits a beat only while every word that can still
  arrive fits (section 12.2), the record stream to the top follows rule F on
  ``olr_ready``, and every read of a store is made against its count of
  stored slots.

=====
Marks
=====

A mark that disagrees with the source position sets a sticky status bit.

=======================  ===============================================================
Bit                      Set when
=======================  ===============================================================
``row_mark_error``       ``in_row_end`` arrives on a beat that is not the source row's
                         64th
``tile_mark_error``      ``in_tile_end`` arrives on a beat that does not end the
                         source tile's 8th row (its 64th beat or an earlier beat
                         with ``in_row_end``), or the 8th row ends without
                         ``in_tile_end``
=======================  ===============================================================

The row or tile is closed at the mark or by the count, whichever comes
first. ``in_row_end`` is optional on a row's 64th beat.

======
Enable
======

``CTRL.enable`` resets to 0. While it is 0 no beat is accepted at ``in_`` and
none is admitted; beats already in the input buffer wait there. Clearing it
closes the open compressed tile on its held beat, so software can flush a
tile whose source has paused. Setting it again starts a new compressed tile
at the current source position.


######
Clocks
######

The block has three mutually asynchronous clocks.

=============  ==========  ==========  ======================================================
Clock          Period      Shift       Domain
=============  ==========  ==========  ======================================================
``clk``        1.0 ns      10 ns       the partitions and every top unit not listed
                                       below
``fab_clk``    1.0 ns      10 ns       the two pass-through stages
``reg_clk``    4.0 ns      10 ns       the register-port side of ``bfc_regs``
=============  ==========  ==========  ======================================================

Each clock may run slower than its period in the table. ``clk`` must keep at
least four times the frequency of ``reg_clk``, because the minimum length of
``reg_rst_n`` counts a round trip across ``clk``, and the ``reg_ack`` bound of
the Boarfish-COMP interface (section 5.1) holds at the periods in the table.

A register request crosses from ``reg_clk`` to ``clk`` as a toggle through
``bfc_sync``, and the answer returns as a toggle. Address, write data and
answer data are held stable in their source domain from the toggle until the
other side has answered, so they cross without synchronizers. The core's
reset does not cross to ``reg_clk``. A core in reset still returns the answer
toggle, with ``reg_error = 1``, so the port needs no view of that reset. No
other signal crosses between domains. The pass-through bus has no crossing,
because it enters and leaves on ``fab_clk``.

``clk`` enters at the middle of the south edge, climbs the vertical channel
and branches along the horizontal channel to the four partitions' clock pins
and to both columns. The top's tree is balanced against each partition's
insertion delay, so registers at the top's ports, in the top and inside the
partitions see the same mean arrival. ``fab_clk`` has its own trunk to the two
pass-through stages, and ``reg_clk`` stays at the south end of the east
column.


######
Resets
######

=========
Structure
=========

Each domain has one active-low reset pin (``rst_n``, ``fab_rst_n``,
``reg_rst_n``) and one ``bfc_reset_sync`` in the top, which asserts
asynchronously and releases through two stages on the domain's clock. In
``test_mode`` the synchronizer is bypassed so that scan controls the reset.
The synchronizer output feeds every synchronous reset of its domain, and the
partitions receive the core one on their ``rst_n`` pin, where it is
registered once. Every clock gate opens while its domain's reset is
asserted, so registers behind a closed gate still see the edges that apply
their reset. ``in_ready``, ``out_valid`` and ``reg_ack`` are each the AND of a
register and the raw level of their domain's reset pin, so a reset that falls
within a cycle cannot complete a handshake.

``rst_n`` and ``fab_rst_n`` may change at any time. ``reg_rst_n`` must be
driven from a register on ``reg_clk`` outside the block, so that both of its
edges follow a ``reg_clk`` edge within the register port's input budget. Its
path through the AND to ``reg_ack`` is then an ordinary ``reg_clk`` path of
4.0 ns less 1.6 ns at each end and 30 ps of uncertainty, which leaves 770 ps
inside the block.

=========================
Reset of one domain alone
=========================

A reset of the core domain (``rst_n``) discards every beat, record, code and
chunk in the block, returns ``CTRL``, ``SCALE``, ``STATUS`` and ``TILES`` to
their reset values, and restarts the source position, the tile sequence
number and all credits. The pass-through bus keeps running. The register
port keeps answering. While in reset, the core answers every change of the
request toggle with ``reg_error = 1`` and no effect, and takes the toggle's
level as seen, so after the reset it acts only on a toggle that changes
later.

A reset of the fabric domain (``fab_rst_n``) clears the valid bits of both
pass-through stages. Words presented during the reset are lost, and the core
and register domains are not disturbed.

A reset of the register domain (``reg_rst_n``) clears the register port's
side of ``bfc_regs``, including its request toggle and the held request,
whose reset value is a read of ``CTRL``. If the toggle was set, the core takes
its return to 0 as a request and performs that read, which has no effect,
and answers it. The port takes a new request only once the answer toggle
matches its request toggle. A request interrupted by the reset therefore
takes effect in the core once or not at all. The compressor and the
pass-through bus keep running.

===============
Minimum lengths
===============

Each reset must be held low until every register it clears has seen an
applied edge and every crossing it must realign has settled, counted from
the pin's fall and without relying on the synchronizer's release. The first
edge after the fall is not counted, because ``rst_n`` and ``fab_rst_n`` fall
asynchronously to their clocks. ``reg_rst_n`` keeps the same count although
it falls on ``reg_clk``.

The core domain's longest chain runs to registers behind a clock gate inside
a partition: the partition's reset register loads the reset at the second
edge, the gate's latch opens during the following low phase, and the gated
register is cleared at the third edge. The register request needs no extra
length, because the core answers requests while it is in reset and the port
does not see the core's reset.

The fabric domain's chain is the gate of a pass-through stage, whose latch
opens in the low phase after the first edge, so the stage is cleared at the
second edge.

The register domain must also cover one round trip across ``clk``, so that
the port leaves reset only after the last answer toggle caused by the reset
has passed its synchronizer, and never takes a stale answer for a new
request. The request toggle is cleared at the second edge. The core sees the
new level after its two synchronizer stages and answers at the next ``clk``
edge, which takes at most four ``clk`` cycles (one ``reg_clk`` cycle). The
answer toggle then needs two ``reg_clk`` stages to return.

The minimum lengths are listed below.

=============  ================================================  ==========  =======  ===========  ===========  =============
Reset          Chain (edges of its own clock)                    Own cycles  ns       ``clk``      ``fab_clk``  ``reg_clk``
=============  ================================================  ==========  =======  ===========  ===========  =============
``rst_n``      fall 1, partition register 1, gate latch 1        3           3        3            3            0.75
``fab_rst_n``  fall 1, gate latch 1                              2           2        2            2            0.5
``reg_rst_n``  fall 1, toggle 1, core alignment 1, return 2      5           20       20           20           5
=============  ================================================  ==========  =======  ===========  ===========  =============

The resets may be asserted and released in any order and with any overlap.
Each domain's outcome is then the same as for its own reset alone. Every
clock must run while its reset is asserted, and ``clk`` also while
``reg_rst_n`` is asserted.

After the pin rises, each domain stays in reset for two more edges of its
clock (three inside a partition). After a core reset no beat is admitted
until software sets ``CTRL.enable``.


##############
Modes and scan
##############

The block has two modes, ``func`` and ``shift``. In ``shift`` every clock
runs at 10 ns from its own pin, ``test_mode`` and ``scan_en`` are high, the
reset synchronizers are bypassed and every clock gate is held open through
its test enable.

The shift constraints hold ``scan_en`` high at its port but ``test_mode``
only at the select logic of the reset synchronizers' bypass. OpenSTA passes
no clock edge through an ICG whose test enable is held at 1, so the test
enables are left free and every register behind a gate is timed for setup
and hold. The functional constraints cut the chain ports for setup only,
because their hold paths are the same in both modes and are repaired in
the flow.

The design is fully scanned. Every register has a synchronous reset or none,
so every flop maps to a scan flop. Only the two flops of each reset
synchronizer are asynchronous, and they stay off the chains. A chain holds
flops of one clock domain only and at most 512 flops, and chains are
stitched after placement. The RTL ties ``scan_out`` low. The chains are
allocated as below.

==============  =======  ========================  ============  ====================
Level           Chains   Ports                     Domain        Flops at most
==============  =======  ========================  ============  ====================
``bfc_part``    21       ``scan_in[20:0]``         ``clk``       10,752
``bfc_top``     44       ``scan_in[43:0]``         ``clk``       22,528
``bfc_top``     3        ``scan_in[46:44]``        ``fab_clk``   1,536
``bfc_top``     1        ``scan_in[47]``           ``reg_clk``   512
==============  =======  ========================  ============  ====================

The fabric domain holds two stages of 513 flops (1,026), which needs three
chains. The trial netlist of the top holds about 20,960 flops, of which about
19,400 are in the ``clk`` domain, so that domain takes 44 chains with some
room for repair and the top carries 48 chains of its own. The partition
holds 10,588 flops since its lane histograms keep a slot level for each
word (section 12.4), so it takes 21 chains.

Partition ``p``'s chains are on ``scan_in[48+21p+20 : 48+21p]`` of the
top, and its ``scan_out`` pins on the same bits of ``scan_out``.


#########
Floorplan
#########

The outline is a 1.6:1 rectangle, long west to east. The partitions sit in a
2 x 2 grid, ``u_part0`` north-west and ``u_part1`` north-east in orientation
N, ``u_part2`` south-west and ``u_part3`` south-east in FS, so that every
partition's south edge faces the horizontal channel. The vertical and
horizontal channels are 12 um wide. A thin west column holds ``bfc_ingress``
and pass-through stage 1 beside the west pins. An east column holds the
output stages, outlier stores, build stores, ``bfc_merge``, ``bfc_huff``,
``bfc_egress``, pass-through stage 2 and, at its south end, ``bfc_regs``. The
two output stages are stacked (168 um) beside stacks of the narrower macros.
SRAM pins face the logic that uses them.

Inside a partition the histograms and codebooks form a row along the north
edge, and the line buffers and the five tile buffers a row along the south
edge, all with their pins to the west and a channel of about 15 um on that
side.

A strip 6% of the die height along the north edge is kept free of
partitions, macros, pins and placed cells. The narrower revision removes that
strip by moving only the north edge, then re-places and re-routes the top.
Every west and east pin therefore lies below the strip, and no pin is on the
north edge.

The pin sides and layers are listed below.

====================  ================================================  ==========  ========
Pins                  Ports                                             Edge        Layers
====================  ================================================  ==========  ========
input stream          ``in_*``                                          west        M4, M6
pass-through in       ``pt_in_*``                                       west        M4, M6
output stream         ``out_*``                                         east        M4, M6
pass-through out      ``pt_out_*``                                      east        M4, M6
register port         ``reg_*``                                         south       M5, M7
clocks and resets     ``clk``, ``fab_clk``, ``reg_clk``, ``*rst_n``     south       M5, M7
test                  ``test_mode``, ``scan_en``, ``scan_in``,          south       M5, M7
                      ``scan_out``
partition west        ``in_*``                                          west        M4
partition east        ``hist_*``, ``cb_*``, ``olr_*``, ``enc_*``,       east        M4
                      ``sts_*``
partition control     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,   south       M5
                      ``scan_in``, ``scan_out``
====================  ================================================  ==========  ========

Partitions route on M1 to M5. The top routes signals on M1 to M7, over the
partitions on M6 and M7 only. The pass-through bus runs on M6 from stage 1 in
the west column to stage 2 in the east column, with repeaters in the
vertical channel where the wire needs them.


#####
Power
#####

The top carries its supply mesh on M8 and M9 and drops to each partition's
M5 straps. Partitions bring their supply pins up on M5 and use nothing
above it. Supply enters from bumps on a 50 um array, VDD and VSS alternating
by row.

The static IR drop is shared out between the levels, since their drops add.

===========  ==========  ============================
Level        Share       At the nominal 0.7 V
===========  ==========  ============================
partition    0.8%        5.6 mV
top          2.2%        15.4 mV
together     3.0%        21.0 mV
===========  ==========  ============================

Every SRAM counts at 2.5 mW in the IR analysis, which gives 47.5 mW for the
19 macros of a partition, 20 mW for the 8 of the top and 210 mW for the
block. Logic power comes from the workload run's activity and is not known
yet.


#################
Sizes and margins
#################

=======
Outline
=======

The outline is fixed at RTL freeze by the 54% rule. The partitions are placed
at 50% utilization (cells, taps and macros over the partition's core), and the
top's own cells and macros fill 54% of the area that remains outside the
partitions and channels in the narrower outline. The base outline only adds
the empty strip, so the top's density is the same in both revisions. With
``W`` the width, ``H`` the base height and ``w_p x h_p`` a partition:

=============================  =============================================================
Quantity                       Rule
=============================  =============================================================
partition area ``A_p``         ``(N_p * a_cell + M_p) / 0.50``
top's own area ``A_t``         ``(N_t * a_cell + M_t) / 0.54``
channel area ``A_ch``          ``12 * (2 w_p + 12) + 12 * 2 h_p``
narrower outline               ``W * 0.94 H = 4 A_p + A_ch + A_t``
shape                          ``W = 1.6 H``
partition height               ``2 h_p + 12 <= 0.94 H``
columns                        ``W - 2 w_p - 12``, shared east and west
=============================  =============================================================

``N`` is a cell count, ``a_cell`` the mean cell area and ``M`` the macro area.
The macro areas follow from the platform's abstracts (fakeregfile_128x64
280.9 um², fakeregfile_64x64 234.1 um², fakeram_256x128 1,404.5 um²,
fakeram7_256x32 351.1 um², fakeram7_256x256 2,793.0 um²), which gives
``M_p = 10,861 um²`` and ``M_t = 7,412 um²``.

The first estimate uses the architecture's cell counts (24,000 a partition,
17,000 in the top) at 0.13 um² a cell. It gives ``A_p = 27,963 um²`` and
``A_t = 17,818 um²``. With flat partitions of about 209 x 139 um (48%
utilization) the base outline is about 493 x 308 um and the narrower one
about 493 x 290 um, and the columns share about 63 um (48 um east, 15 um
west). At these figures the two rows and the channel fill the narrower
height to within 1 um. All of these figures are estimates. They are redone
from the measured cell areas of the trial netlist, solving the height
condition together with the area rule, and a partition shape that cannot
meet them is changed before the partition is hardened.

The outline in use is derived from measured areas on the netlists of the
RTL freeze at 7d19594: the partition at 50% utilization (247.914 x
166.860 um, a core of 40,476 um² for 9,304 um² of cells, 73 of taps and
10,861 of macros) and the top's own cells and taps as placed in the top's
ninth pass. The derivation is given in the following table.

=======================  =================================  ====================
Quantity                 Rule                               Value
=======================  =================================  ====================
four partitions          ``4 w_p h_p``                      165,468 um²
channels                 ``A_ch``                           10,099 um²
top's own cells, placed  measured                           11,588 um²
top's own taps           measured                           257 um²
top's own macros         ``M_t``                            7,412 um²
top's own area           ``(11,588 + 257 + 7,412) / 0.54``  35,661 um²
narrower outline         ``W * 0.94 H``                     211,228 um²
base die, on the grid    ``W x H``                          599.616 x 374.760 um
narrower die             ``W x 0.94 H``                     599.616 x 352.274 um
columns                  ``W - 2.16 - 2 w_p - 12``          89.628 um
=======================  =================================  ====================

The base die (224,712 um²) is 3.7% over the locked outline goal of
216,650 um², which was set from the netlists of the first freeze, before
the outlier records moved into the tile buffers.

The west column holds only the ingress and pass-through stage 1, and takes
14% of the columns' width (12.552 um as placed), which the
ingress's wires to the west partitions need. The east column takes the
rest.

============
Tile buffers
============

A partition needs one buffer for the tile being written, one for each tile
that waits for its code, and one for the tile being encoded. A code is ready
within 1,536 cycles of the tile's last beat, three tile times at full rate,
so up to three tiles wait. The ring therefore holds ``1 + 1536/512 + 1 = 5``
buffers. The histogram banks (two per lane) and codebook banks (two per lane)
cover the tile being counted and the one being read out, and the current and
next code.

A buffer of 256 words of 128 bits holds one partition-tile's symbols and
records. The symbols are kept as a stream of 48-bit beats (six 8-bit
symbols, lane 0 in the low byte) packed upwards from bit 0 of word 0, so
eight beats fill exactly three words and a full tile takes words 0 to 191.
The records are kept six to a word, record ``j`` of a word at bits
``21j+20:21j`` and bits 127:126 zero, filled in stream order from word 255
downwards. A partition-tile of ``b`` beats and ``n`` records fits when

``ceil(3b/8) + ceil(n/6) <= 256``.

The record space this leaves is given below for some tile lengths.

=============  ============  ============  ===========================
Beats ``b``    Symbol words  Record words  Records a partition-tile
=============  ============  ============  ===========================
512            192           64            384 (12.5% of the values)
384            144           112           672
186            70            186           1,116 (6 a beat)
64             24            232           384 (6 a beat)
=============  ============  ============  ===========================

A tile of up to 186 beats can hold six records a beat, so a tile closed for
space has at least 186 beats. A 21-bit record could also ride in the 32
free bits of a two-beat symbol word, but that gives one slot for every two
beats at the time the word is written. The macro has no write mask, so the
records of a full tile's last beats would find no word left to take them.

Every word is written once and whole. The symbol words and record words of
the tile being written share the macro's single port. At one beat a cycle
the symbols take 3 writes in 8 cycles and the records one write for every
six, so with an outlier share ``d`` the port is busy ``3/8 + d`` of the
cycles and keeps up for ``d`` up to 62.5%.

Completed words wait in a write queue of 8 words, symbol words first, and
one word a cycle is written. A beat pushes at most one symbol word (at
offsets 2 and 5 of its group of eight, and at offset 0 the word that the
previous group's eighth beat filled) and one record word. A full record word
stays open until the next record arrives, so a tile's first beat pushes
nothing. At a tile's close the part-filled symbol word and record word are
padded with zeros and pushed in the following cycle, which the next tile's
first beat leaves free. The tile is complete for the encoder once its last
word is written.

The partition ingress admits a beat only while the queue cannot overflow,
whatever records the beats in flight make. A beat pushes its words 6 cycles
after its admission, and a tile's flush follows one cycle later. Because a
word is written in every cycle that begins with one, a cycle that pushes one
word never raises the count above the larger of the words held and 1, and a
cycle that pushes two words raises that bound by one. Only a cycle with a
symbol word or a flush can push two. The ingress therefore keeps the symbol
offset of each beat, counts the cycles still to come that can push two
words, and admits a beat only while

``max(q, 1) + c + s + e <= 8``,

with ``q`` the words in the queue, ``c`` those cycles, ``s`` 1 when the beat
pushes a symbol word and ``e`` 1 when it closes its tile. The bound then
holds in every later cycle, whether more beats are admitted or not, so the
queue never overflows for any data.

In the middle of a tile 7 consecutive beats push at most 3 symbol words, so
at one beat a cycle a beat waits only while the queue holds more than 5
words. A run of 48 beats with half their values outliers uses 7/8 of the
port's cycles and holds at most 3 words on the RTL, so its beats never wait.
A run of beats whose every value is an outlier needs 11 writes in 8 cycles,
fills the queue and is taken at 8 beats in 11 cycles, the port's own limit.

The encoder reads the symbol words in order, three in eight cycles at one
beat a cycle. When it starts a tile, the tile's record words are read in the
other cycles, from word 255 down, and leave on ``olr_`` as two 64-bit slots
each (records 0 to 2 and 3 to 5 of the word, a slot with no record dropped).
The two streams have their own flow control, the symbols ``enc_ready`` and
the records ``olr_ready``. Full output stages therefore never hold back the
records, which the egress needs before any chunk. A buffer returns to the
ring when both streams have finished with it. The records of a full tile take
at most 128 slot cycles, well inside the 512 cycles of its symbols, so the
record stream adds no cycles to the ring's timing.

=============
Outlier store
=============

A record enters its partition's queue in the top when the partition starts
to encode the tile, which is no earlier than the completion of the tile's
code, and leaves when ``bfc_egress`` emits it after the tile's header. Each
partition has a queue of 128 slots of three records between its record
stream and the egress. Partition ``p`` sends its ``S_p = ceil(n_p/3)`` slots
at one a cycle from its encode start, which comes within a few cycles of the
tile's header because both wait for the same code.

The four queues are spread over the four stores. Slot ``k`` of partition
``p``'s queue is kept in store ``k mod 4`` at row
``32p + (floor(k/4) mod 32)``, so any four consecutive slots of a queue are
read in one cycle. Store ``s`` takes a write only from partition
``(s - t) mod 4`` in cycle ``t``, so no two partitions write one store at
once. An arriving slot waits for its store's turn in one of four registers
of its partition, at most three cycles, and the slots of a queue are still
written in order.

The egress reads a tile's slots in partition order. Each read takes as many
slots of one partition as the current output word has room for, at most
four, and the words are assembled in three registers ahead of emission. A
word therefore leaves in the cycle after the one before it. A word shared by
two partitions needs a read for each, which costs one cycle, so a tile loses
at most three cycles this way.

A queue holds the slots of the tile being emitted and at most those of the
next tile, which its partition can start once it has encoded the current
one. Partition 3's slots wait longest, behind the
``(S_0 + S_1 + S_2)/4`` word reads of the others, so a queue's peak is about
one partition-tile's slots. That is 11 slots at 1% and 52 at 5% on average,
and 128 for a full tile at its limit of 384 records. A shorter tile can have
more slots than the queue holds. ``olr_ready`` then keeps its partition's
records in the tile buffer until the egress has read the earlier slots, so
the queue never overflows and no tile is closed for its space.

The input takes one beat a cycle, with the output always ready, while these
four conditions hold.

1. No tile closes early. At 5% a partition-tile makes 153.6 records on
   average, and the last beat of a full tile is refused only above 372
   records in its first 510 beats. The ingress's wait for reports (section
   6.3) costs cycles only above about ``(64 - 14) * 6 = 300`` records, with
   13 reservations outstanding. On the evenly spread field a spike makes
   about four outliers, and the partition-tiles vary with a standard
   deviation of 23 records, so 300 is more than six deviations away. Bursts
   keep the rate while no source tile's strip holds more than about 10%
   outliers.
2. The tile buffer's port keeps up, which holds for up to 62.5% outliers in
   any run of beats (section 12.2).
3. The egress keeps up with the encoders, and its own work on a tile fits
   in a tile time. The output stages hold 30 blocks of 16 rows, and a chunk
   of at most 144 rows takes at most 9. A chunk that is not the oldest
   incomplete one in emission order gets a block only while the chunks
   after the oldest hold at most 21 blocks, so the oldest can always get
   its 9 and every chunk finishes. At one beat a cycle the four chunks of a
   tile finish together, the emission frees their blocks from then on, and
   the next tile's chunks take their first blocks before the first one is
   freed. No encoder therefore waits for a block while each tile's chunks
   take at most 26 blocks, and those of partitions 1 to 3 at most 18, which
   leaves 3 of the 21 for the next tile's first blocks while partition 0
   finishes. Chunks of up to 96 rows meet this, which is 196.5 output bits
   a beat without records.

   No allocation of the stages carries requirement 4 up to 256 output bits
   a beat. A chunk's length word leads it, so no word of a chunk leaves
   before the chunk is complete, and at one beat a cycle the four chunks of
   a tile complete together. The stages then hold the whole tile's chunk
   data at once, ``2 B_c`` rows at ``B_c`` data bits a beat. The header's
   code lengths take 32 of the 512 rows, which leaves 480 for chunks. At
   256 output bits a beat without records ``B_c`` is 251.5 (the header and
   length words take 4.5), so a tile needs 503 rows. Even without blocks a
   tile can hold at most 480 rows, which is 244.5 output bits a beat, and
   the two output stages of requirement 3 cannot meet requirement 4 above
   that. This egress meets it up to 196.5.

   Bank ``b`` of the stages is written only in alternate cycles and read
   only in the others, so a read never waits for a write, and the writes
   take up to one row a cycle over the two banks. A chunk word waits in its
   partition's queue of 8 words, of which rule F (Boarfish-COMP interface,
   section 8.2) keeps 4 for words in flight, and each bank pops the fullest
   queue first. Rows that crowd onto one bank can still hold an encoder for
   a cycle. The egress unit test's steady case, four encoders at about 180
   bits a beat, shows no such cycle in 48 tiles.

   The emission sends 5 header words, ``ceil(S/4)`` record words, 4 length
   words and the chunks' ``W_c`` data words. It spends one cycle to start
   the tile, at most three on shared record words, and at most one for the
   bank's turn before the first read of the code lengths and of each chunk,
   so it takes at most ``E = 18 + ceil(S/4) + W_c`` cycles. At 5% on the
   workload field ``S`` is about 207 and ``W_c`` about 248, so ``E`` is
   about 318 of the 512 cycles. At the queues' limit (``S = 512``) the
   records take 128 words, and the condition holds while the chunks take
   at most 366 words. It therefore no longer limits the outlier share, and
   condition 1 binds first.
4. The builder keeps its period and latency (section 13). The record path
   does not touch the histograms, so the bounds of section 5 stand: a code is
   ready within 1,536 cycles of a tile's last beat, and one code is finished
   every 512 cycles.

The reference model's flow estimate (``python3 -m model.bfc.flow``) runs 16
source tiles a case through admission, builder stages, encoders, record
streams and egress, with the output always ready. It uses the latencies
measured on the RTL (11 cycles from a beat's admission to the write of its
words, 13 from its send to its report in the check, 3 from a record read to
its word's emission), the write queue's rule of section 12.2, the stores'
write turns and the egress's three word registers. The cases are these:

* workload 1%, the workload field with its spikes,
* spread 5%, the same field with spikes at 1.46% of the values,
* runs 5%, a field without spikes and one run of 48 beats in every source
  tile, with about half of the run's values outliers,
* clustered 5%, such runs every 456 beats at random places, so that two can
  fall in one source tile,
* dense 5%, one run of 48 beats of outliers only in every 950 beats.

The model gives the figures below. Queue peaks are in slots of the fullest
queue, records in the fullest partition-tile.

=============  ========  ==============  ==========  =========  ==============  ============
Case           Outliers  Values a cycle  Queue peak  Records    Egress work     Code latency
                                                     peak       mean, peak      peak
=============  ========  ==============  ==========  =========  ==============  ============
workload 1%    1.03%     24.000          20          60         269, 285        714
spread 5%      5.02%     24.000          74          220        314, 352        847
runs 5%        5.09%     24.000          71          213        313, 358        695
clustered 5%   5.00%     23.918          118         352        311, 364        666
dense 5%       4.70%     23.676          97          291        301, 352        696
=============  ========  ==============  ==========  =========  ==============  ============

The first three cases run at 24 values a cycle without a forced close. The
last two show the limits. In the clustered case a strip reaches 352 records
in one tile, and the waits for reports near the limit cost 28 cycles in
8,192. In the dense case the runs exceed the tile buffer's port, and the
waits for the write queue cost 112 cycles. No tile needs more than 364
cycles of egress work, and no case comes near the 1,536-cycle code latency.
The model does not hold the encoders back when the output stages are full,
so an egress that lags shows in its work figure and not in the rate.
The bench's outlier run (``test=outliers``), whose runs of 200 beats make
about 1,200 records in a partition-tile, closes tiles for space.

The ingress also admits at most 8 compressed tiles between admission and
emission, and each partition holds at most 5 in its tile buffers, neither of
which binds in these cases.

=====================
Worst-case input rate
=====================

A lane histogram has one read port for its own read-modify-writes and for
the readout of its finished bank. The readout claims the port one cycle
ahead whenever it holds a finished bank with unread words and its queue has
room, and the symbol entering in that cycle then gives way where it can. A
count takes bits 9:0 of its 16-bit bin, because a lane counts at most 512
symbols a tile, and bits 15:10 of the four bins form seven slots of three
bits (a valid bit and a bin), each of which holds one symbol written through
the macro's write mask alone. A register of three bits for each of the 64
words of the bank being written gives the next free slot. The table gives
the cases in the order in which they are decided.

=========================================  =========  ======================================
Word of the symbol                         Read port  Written
=========================================  =========  ======================================
untouched in the tile                      free       count 1, slots empty
counted by one of the two updates ahead    free       forwarded count plus 1, slots empty
touched, cycle not claimed                 taken      read count plus held symbols plus 1,
                                                      slots empty
touched, cycle claimed, a slot free        free       next slot
touched, cycle claimed, seven slots full   taken      as an unclaimed read
=========================================  =========  ======================================

Every read, by an update or by the readout, adds the held symbols of the
word to its counts, as does a forwarded count. A symbol is held only in a
claimed cycle in which the readout reads, so a tile's symbols fill at most
as many slots as the readout reads words of the other bank, which is at
most 64. A claimed cycle is lost to the readout only by a symbol whose word
holds seven, and each such read empties seven slots. A lane therefore
delays its readout by at most 9 cycles a tile, whatever the symbols.

A bank completes 4 cycles after its tile's last symbol reaches the lane.
While the merges take a word a cycle, a lane reads its 64 words in 64
cycles plus its delays, and ``hist_bank_free`` returns the bank 2 cycles
after the last read, 70 cycles after the tile's last symbol without delays.
``bfc_hist_merge`` takes a word only when all six lanes of the partition
show one, and ``bfc_merge`` only when all four partitions do, so a delay in
any of the 24 lanes can hold every readout back by a cycle. With 9 in each
lane the bank returns within 286 cycles. The partition ingress needs the
bank again for the first beat of tile ``n+2``, which comes 512 cycles after
the tile's last symbol when tile ``n+1`` is full, so the input keeps its
rate for any symbols. The unit test's staggered case, in which the lanes
in turn spend long runs of symbols on words touched before, reads out in
69 cycles and never waits for a bank. Its slot case fills the slots of six
to eight words in each lane and then spends them in turns, lane after lane,
while the readout still reads. It loses 41 cycles, 6 to 8 a lane, and
reads out in 110, against the partition's bound of 124 (4 + 64 + 2 + 54).

Once the last words have passed the merges, the builder paces the code.
``bfc_merge`` takes one word of each partition a cycle, and the count stage
stores the four bucket keys of a merged word in one write (sections 13.2 and
13.6), so the keys arrive as fast as the readout delivers them. After the
last merged word the builder needs ``L_b`` cycles, 1,351 at its stage
bounds (section 13.6 less the count stage's 64 key cycles). A code is ready
within

``D_front + 70 + D_lanes + D_merge + L_b``

cycles of the tile's last beat, where ``D_front`` is the 8 cycles from the
top's ingress to the lanes, ``D_lanes`` the lanes' delays of the readout
(at most 216) and ``D_merge`` the time the last words take from the bank's
release through the two merges. At the stage bounds this is
``1,429 + D_lanes + D_merge`` cycles, within the 1,536-cycle target while
``D_lanes + D_merge`` is at most 107 cycles. Symbols that fill and spend
slots in every lane of every partition could delay a code beyond the
target by up to 109 cycles at the stage bounds.

Every builder stage holds a tile for less than 512 cycles (section 13.6),
and the egress takes the encoders' words at one beat a cycle while a tile's
chunks fit the output stages' bound of section 12.3, condition 3 (196.5
output bits a beat without records). A full tile therefore takes 512
cycles, and apart from output above that bound the input keeps the
requirement's 24 values a cycle. The bench's worst-case run
(``test=worst``) measures the rate and the build latency on data that meets
a new histogram word in every lane and beat, and on lanes of one partition
set against each other as in the unit test's staggered case. The
Boarfish-COMP overview lists the figures in its section Targets and measured
results.


============
Port budgets
============

Every partition input and output is registered inside the partition, so every
path between a partition and the top runs from flop to flop. The cycle is
split 35% on the top's side and 65% inside the partition, in both directions.

===================================  ==================  ==================
Path                                 Inside partition    Top's side
===================================  ==================  ==================
top flop to partition input flop     650 ps              350 ps
partition output flop to top flop    650 ps              350 ps
===================================  ==================  ==================

Each side's share includes the clock uncertainty of 30 ps. A top path that
cannot cross the die in 350 ps takes a register stage in the channel.

The budgets at the top's own ports are set by the neighbours' delays.

================  ========  =================  =====================
Interface         Clock     Outside the block  Inside, less 30 ps
================  ========  =================  =====================
``in_*``          ``clk``   400 ps             570 ps
``out_*``         ``clk``   500 ps             470 ps
``pt_*``          fab_clk   550 ps             420 ps
``reg_*``         reg_clk   1.6 ns             2.37 ns
test ports        shift     2.0 ns             7.97 ns
================  ========  =================  =====================

==============
SRAM read path
==============

The SRAMs have a typical-only timing model with a clock-to-output of 218 ps.
With a 10% derate the read data arrives 240 ps after the clock, which leaves
about 700 ps of the cycle after uncertainty and setup. Every SRAM output is
registered before heavy logic. Figures that rest on this model are estimates.


.. include:: builder.rst
