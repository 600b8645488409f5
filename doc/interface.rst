***********************
Boarfish-COMP interface
***********************

This document specifies what is seen at the ports and registers of
``bfc_top`` and of the lane partition ``bfc_part``. The arithmetic, the
framing rules and the reset lengths it relies on are those of the
Boarfish-COMP specification, sections 2 to 8.


----------------
1. Top ports
----------------

The top's ports are listed below. ``rst_n`` and ``fab_rst_n`` are asserted
asynchronously and released on any edge, and ``reg_rst_n`` is timed on
``reg_clk`` (section 6). Every other input is sampled on the rising edge of
the clock named.

==================  =====  =====  ===========  ==============================================================
Port                Dir    Width  Clock        Description
==================  =====  =====  ===========  ==============================================================
``clk``             in     1                   core clock, 1.0 ns
``fab_clk``         in     1                   fabric clock, 1.0 ns
``reg_clk``         in     1                   register-port clock, 4.0 ns
``rst_n``           in     1                   core reset, active low
``fab_rst_n``       in     1                   fabric reset, active low
``reg_rst_n``       in     1      ``reg_clk``  register-port reset, active low, from a ``reg_clk`` register
``in_valid``        in     1      ``clk``      a beat is offered
``in_ready``        out    1      ``clk``      a beat can be taken (a register AND ``rst_n``)
``in_data``         in     384    ``clk``      value ``i`` at ``[16i+15:16i]``
``in_row_end``      in     1      ``clk``      the beat ends its row
``in_tile_end``     in     1      ``clk``      the beat ends its tile
``out_valid``       out    1      ``clk``      a word is offered (a register AND ``rst_n``)
``out_ready``       in     1      ``clk``      the word can be taken
``out_data``        out    256    ``clk``      stream word, bit 0 first
``out_tile_end``    out    1      ``clk``      the word is the tile's last
``pt_in_valid``     in     1      ``fab_clk``  pass-through word in
``pt_in_data``      in     512    ``fab_clk``  pass-through data in
``pt_out_valid``    out    1      ``fab_clk``  pass-through word out, two cycles later
``pt_out_data``     out    512    ``fab_clk``  pass-through data out
``reg_req``         in     1      ``reg_clk``  request, four-phase
``reg_write``       in     1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``        in     8      ``reg_clk``  word address
``reg_wdata``       in     32     ``reg_clk``  write data
``reg_ack``         out    1      ``reg_clk``  acknowledge (a register AND ``reg_rst_n``)
``reg_rdata``       out    32     ``reg_clk``  read data, valid while ``reg_ack`` is high
``reg_error``       out    1      ``reg_clk``  request refused, valid while ``reg_ack`` is high
``test_mode``       in     1                   0 in ``func``, 1 in ``shift``
``scan_en``         in     1                   0 in ``func``, 1 in ``shift``
``scan_in``         in     132                 chain inputs, see below
``scan_out``        out    132                 chain outputs, see below
==================  =====  =====  ===========  ==============================================================

Bits 47:0 of ``scan_in`` and ``scan_out`` are the top's own chains, and bits
``48+21p+20 : 48+21p`` are those of partition ``p``. The chain assignment is
given in the Boarfish-COMP specification, section 9. In ``func`` the scan
outputs carry no meaning.


-------------------
2. Input stream
-------------------

2.1 Transfer
~~~~~~~~~~~~

A beat is transferred on every rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_data``, ``in_row_end`` and ``in_tile_end`` are
sampled only at a transfer, and the marks belong to the beat they arrive
with. ``in_ready`` is driven from a register and never depends on
``in_valid`` in the same cycle. The source may raise or drop ``in_valid`` in any
cycle.

Value ``6p+l`` of beat ``b`` of a row is row column ``384p + 6b + l``.

2.2 Flow control
~~~~~~~~~~~~~~~~

``in_ready`` is low while ``rst_n`` is low (the pin's level, within the cycle)
and while the core domain is still in reset after ``rst_n`` has risen.
Otherwise it is high while ``CTRL.enable`` is 1 and the input buffer of two
beats has space. A beat in the buffer is admitted only while all of these hold:

* ``CTRL.enable`` is 1 (its reset value is 0),
* every partition can take another beat,
* every partition's tile buffer has room in the open tile for the beat's
  symbols and six more records, counted as in the Boarfish-COMP
  specification, section 6.3,
* for a tile's first beat, fewer than 8 compressed tiles are admitted and
  not yet fully emitted (their last word transferred).

While admission is stopped the buffer fills and ``in_ready`` falls. No beat is
transferred while ``CTRL.enable`` is 0 at the input (section 7), so every
beat is taken with the ``SCALE`` value in effect at its transfer. Beats
already in the buffer when ``CTRL.enable`` is cleared are admitted once it is
set again.

A source that pauses in mid-tile leaves the tile's last admitted beat held in
the block. The tile is completed when the source continues, when a mark or
count closes it, or when ``CTRL.enable`` is cleared.

2.3 Closing rules
~~~~~~~~~~~~~~~~~

A compressed tile ends at a source tile's close, at a source row's close
before its 64th beat, at a forced close for tile buffer space, or when
``CTRL.enable`` is cleared. The source position, the marks and the forced
close are defined in the Boarfish-COMP specification, section 6. A forced
close never changes the source position, so the marks after it are checked as
if no close had happened. It is decided on exact record counts, so the input
alone (beats, marks and R) fixes where it falls, and output back-pressure
never moves it. A tile closed for space has at least 186 beats.


-----------------
3. Output stream
-----------------

3.1 Transfer
~~~~~~~~~~~~

A word is transferred on every rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high and
``out_data`` and ``out_tile_end`` stay stable until the word is transferred.
Only the core reset drops it earlier. ``out_ready`` may change in any cycle.
``out_tile_end`` is high with the last word of each tile and low otherwise.

3.2 Tile format
~~~~~~~~~~~~~~~

A tile is sent as a header of 5 words, its outlier words, and then chunks 0 to
3 in partition order. Bit 0 of ``out_data`` is the first bit of a word. Header
word 0 holds these fields.

=========  ==================================================================
Bits       Field
=========  ==================================================================
31:0       R of the tile, FP32
40:32      first beat, the source position of the tile's first beat
           (``row * 64 + beat``, 0..511)
50:41      beat count, 1..512
62:51      outlier count of partition 0
74:63      outlier count of partition 1
86:75      outlier count of partition 2
98:87      outlier count of partition 3
114:99     tile sequence number, 0 for the first tile after a core reset,
           wraps at 65,536
255:115    zero
=========  ==================================================================

Header words 1 to 4 hold the 256 code lengths. The length of symbol ``s`` is in
word ``1 + s/64`` at bits ``4(s%64)+3 : 4(s%64)``. A length of 0 marks an
unused symbol.

The outlier words follow. Partition ``p``'s ``n_p`` records are packed three to
a 64-bit slot, record ``j`` of a slot at bits ``21j+20 : 21j``, with bit 63 and
unused records zero, which gives ``ceil(n_p/3)`` slots. The slots of partitions
0, 1, 2 and 3 are concatenated in that order and packed four to a word, slot
``i`` at bits ``64(i%4)+63 : 64(i%4)``. The last word is padded with zeros. A
tile whose four counts are all zero has no outlier words. A record is
formatted as in the Boarfish-COMP specification, section 4.

Chunk ``p`` is a length word (bits 15:0 hold the chunk's length in bits, the
rest are zero) followed by ``ceil(bits/256)`` data words. The data are the
codes of partition ``p``'s symbols in stream order, beat by beat and lane 0 to
5 within a beat, packed upwards from bit 0 of the first data word. Unused bits
are zero. A chunk is at most 36,864 bits (144 data words).

A tile therefore takes
``5 + ceil(S/4) + 4 + sum over p of ceil(bits_p/256)`` words, with ``S`` the
total number of slots.

3.3 Decoding
~~~~~~~~~~~~

A tile decodes alone. The header gives R, the shape and the code. Each chunk
holds ``6 * beat count`` codes. A symbol 255 takes the partition's next record
in order. The residual of a record, or of a zigzag symbol, rebuilds ``q`` by the
inverse of the predictor, with every neighbour before the tile's first beat or
left of the strip reading as 0. A non-raw value is reconstructed as the FP32
value nearest to ``q/R`` (+0.0 for ``q = 0``) and a raw value as its BF16 bits.
Every non-raw value is then within ``1/(2R)`` of its input.


--------------------
4. Pass-through bus
--------------------

A word presented on ``pt_in_valid`` and ``pt_in_data`` at a rising edge of
``fab_clk`` appears on ``pt_out_valid`` and ``pt_out_data`` after the second
following edge, so its latency is two cycles. The bus has no back-pressure.
``pt_out_data`` carries meaning only while ``pt_out_valid`` is high.


-----------------
5. Register port
-----------------

5.1 Handshake
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack``. ``reg_rdata`` and ``reg_error`` are valid while
   ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may then start.

With ``clk`` running, ``reg_ack`` rises at most 8 ``reg_clk`` cycles after the
first edge that samples ``reg_req`` high, and falls at most 2 cycles after the
first edge that samples it low. A request that is high while ``reg_ack`` is
still high from the previous one is taken only after ``reg_ack`` has fallen.
For a write, ``reg_rdata`` has no meaning.

The diagram shows one read of address ``A`` returning ``D``. Each column is one
``reg_clk`` cycle, ``<==>`` marks a stable value and ``--`` a value with no
meaning.

::

    cycle       0   1   2   3   4   5   6   7   8   9   10
    reg_req     ____/-------------------------------\_______
    reg_write   ----<=0=============================>-------
    reg_addr    ----<=A=============================>-------
    reg_ack     ________________________/---------------\___
    reg_rdata   ------------------------<=D=============>---
    reg_error   ------------------------<=0=============>---

The request crosses to ``clk`` as a toggle and the answer returns as a
toggle, so the answer time varies by about one cycle with the phase of the
two clocks.

5.2 Register map
~~~~~~~~~~~~~~~~

``reg_addr`` is a word address. The registers are listed below with their
reset values, which apply at a core reset.

=========  ==========  ======  ============  ===================================================
Address    Name        Access  Reset         Fields
=========  ==========  ======  ============  ===================================================
0x00       ``CTRL``    RW      0x00000000    bit 0 ``enable``
0x01       ``SCALE``   RW      0x3F800000    R, FP32
0x02       ``STATUS``  RW1C    0x00000000    bit 0 ``row_mark_error``, bit 1
                                             ``tile_mark_error``, bit 8 ``busy`` (RO)
0x03       ``TILES``   RO      0x00000000    compressed tiles emitted, 32 bits, wraps
0x04       ``ID``      RO      0x42464301    block identifier
=========  ==========  ======  ============  ===================================================

Unlisted bits read 0 and ignore writes. A read of any listed register
answers with ``reg_error = 0``. The errors are these:

* A write to ``SCALE`` of a value with the sign set or an exponent field
  outside 7..252 (R below 2^-120 or from 2^126 up) is refused with ``reg_error = 1`` and leaves
  ``SCALE`` unchanged.
* A read or write of any address from 0x05 to 0xFF reads 0, writes nothing and
  answers with ``reg_error = 1``.
* Any request that reaches the core while it is in reset is answered with
  ``reg_error = 1`` and has no effect.

A write of 1 to bit 0 or 1 of ``STATUS`` clears it, and a write of 0 leaves it.
A write to ``TILES`` or ``ID``, and bit 8 of a ``STATUS`` write, are ignored
without error.

``enable`` admits beats while it is 1. Clearing it closes the open compressed
tile. A compressed tile uses the ``SCALE`` value in effect when its first beat
was accepted at ``in_``, so a write applies from the next tile whose first
beat is accepted after the write's ``reg_ack``, and a read returns the last
value written.
``busy`` is 1 while the block holds any beat, record, code or chunk of a tile
that has not been fully emitted, including beats that wait in the input
buffer, also while ``CTRL.enable`` is 0. ``busy`` is taken from a register on
``clk``, so a read whose ``reg_req`` is first sampled before the first ``clk``
edge after the transfer of a tile's last word may still show 1.
``TILES`` counts up when the word with ``out_tile_end`` is transferred.


-----------
6. Resets
-----------

The minimum length of each reset is given in the Boarfish-COMP
specification, section 8. At the ports a reset has these effects.

=============  ===========================================================================
Reset          Seen at the ports
=============  ===========================================================================
``rst_n``      ``in_ready`` and ``out_valid`` fall with the pin. A tile being sent is cut
               off without ``out_tile_end``. The registers return to their reset values,
               so no beat is taken until ``CTRL.enable`` is set. The next tile
               has sequence number 0 and first beat 0. Register requests that reach the
               core during the reset are answered with ``reg_error = 1``. The
               pass-through bus is not affected.
``fab_rst_n``  ``pt_out_valid`` is low from the second ``fab_clk`` edge after the fall.
               Words in flight and words presented until the reset ends are lost.
``reg_rst_n``  ``reg_ack`` falls with the pin through one AND gate. Because the pin is
               driven from a ``reg_clk`` register, ``reg_ack`` is low at the first
               ``reg_clk`` edge after the fall. A request in progress is dropped at the
               port, and it takes effect in the core once or not at all. The compressor
               and the pass-through bus are not affected.
=============  ===========================================================================

A reset ends at the second edge of its own clock after the pin rises (the two
more edges of the Boarfish-COMP specification, section 8.3). A transfer
offered at a later edge is handled as in normal operation.


-------------------------------
7. Requests that meet
-------------------------------

The table gives the outcome wherever two requests can meet on one register,
one resource or one beat. Where the order is free, both outcomes are
allowed and the bench accepts either. A request meets a core reset's start
when ``rst_n`` falls, and its end when the core leaves reset two ``clk`` edges
after ``rst_n`` rises, between the first ``reg_clk`` edge that samples
``reg_req`` high and the rise of ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``SCALE`` write and a tile's first beat within a few ``clk`` cycles of
       each other
     - The tile takes the old or the new R, order free, and never a mix. A
       tile whose first beat is transferred after ``reg_ack`` of the write has
       risen takes the new R.
   * - ``SCALE`` write of an invalid value at any time
     - Refused with ``reg_error = 1``. Tiles keep using the current value.
   * - ``STATUS`` write-1-to-clear in the same cycle as a new mark error on the
       same bit
     - The error wins and the bit stays 1.
   * - ``STATUS`` write-1-to-clear of one bit while the other bit is set
     - Only the written bit is cleared.
   * - ``STATUS`` or ``TILES`` read in the cycle the value changes
     - Old or new value, order free. A read never mixes the two.
   * - ``CTRL.enable`` cleared while beats are transferred
     - The clear reaches the input at a ``clk`` edge between the first
       ``reg_clk`` edge that samples the write's ``reg_req`` high and the rise
       of its ``reg_ack``, and the tile closes on the beat then held.
       ``in_ready`` is low from the same edge.
   * - ``CTRL.enable`` cleared with no tile open
     - Nothing is closed and no empty tile is sent.
   * - ``CTRL.enable`` written to 1 while it is 1
     - No effect. The open tile stays open.
   * - ``CTRL.enable`` set again after being cleared
     - The next beat starts a new compressed tile at the current source
       position.
   * - Forced close for tile buffer space and a mark on the same beat
     - One close. The beat is the tile's last, and the mark is checked against
       the source position as usual.
   * - Forced close for tile buffer space and ``CTRL.enable`` cleared
       together
     - One close on the held beat.
   * - Tile buffer space checked while reservations of the open tile are
       outstanding
     - The ingress waits for the reports of the beats it has sent, never for
       the held beat, whose reservation stays counted. The close falls on the
       same beat whatever the timing.
   * - Output held low while records of the next tiles arrive
     - The partitions' record streams wait on ``olr_ready``. No tile is
       closed and no record is lost.
   * - ``in_row_end`` and ``in_tile_end`` on the same beat
     - Both act, and each error bit is judged on its own. On the 64th beat of
       the 8th row neither bit is set.
   * - ``in_row_end`` before the row's 64th beat
     - The source row and the compressed tile close, and ``row_mark_error`` is
       set. The next beat is beat 0 of the next source row, or of the next
       source tile after the 8th row.
   * - The 8th row ends without ``in_tile_end``
     - The source tile closes by count and ``tile_mark_error`` is set.
   * - Marks with ``in_valid`` low, or on a beat that is not transferred
     - Ignored.
   * - Register request that reaches the core while it is in reset
     - Answered with ``reg_error = 1``, no effect.
   * - Register request that meets a core reset's start
     - Performed before the reset, which then returns every register to its
       reset value, or refused with ``reg_error = 1``. If the reset meets the
       answer in its crossing, ``reg_error`` may read either value and a read's
       ``reg_rdata`` is not reliable.
   * - Register request that meets a core reset's end
     - Refused with ``reg_error = 1`` and no effect, or performed after the
       reset and answered normally. Order free, and never both.
   * - ``reg_rst_n`` during a request
     - ``reg_ack`` falls with the pin. The request takes effect once or not at
       all. If ``reg_req`` is still high after the reset, it is performed again
       as a new request, so a ``STATUS`` clear can also clear an error set in
       between.
   * - Core reset while a tile is being sent
     - ``out_valid`` falls with the pin and the rest of the tile is lost.
   * - Core reset while ``in_valid`` is high
     - No beat transfers while the pin is low.
   * - Resets asserted together, or overlapping in any order
     - Each domain ends as after its own reset alone.
   * - Two register requests
     - Never overlap, because the handshake serializes them.
   * - A beat that reserves a record word in the same cycle as an
       ``olr_beat`` report of an earlier beat
     - Both are counted in that cycle, so the count of the open tile's record
       words changes by their sum.
   * - ``cb_free`` in the same cycle as the top spends a bank credit
     - Both are counted. A broadcast starts only while the credit of every
       partition is at least 1.
   * - A tile's first beat while its histogram bank is still being read out
     - The partition holds the beat in its input FIFO until the bank is free,
       and its ``in_ready`` follows rule F.


---------------------
8. Partition ports
---------------------

8.1 Port table
~~~~~~~~~~~~~~

Every input and output of ``bfc_part`` is registered inside the partition.
All signals are on ``clk``. The ports are listed below.

=================  =====  =====  =============================================================
Port               Dir    Width  Description
=================  =====  =====  =============================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset from the top's synchronizer, registered
                                 once inside
``test_mode``      in     1      as at the top
``scan_en``        in     1      as at the top
``scan_in``        in     21     chain inputs
``scan_out``       out    21     chain outputs, tied 0 in the RTL
``in_valid``       in     1      a beat for this partition
``in_ready``       out    1      flow control, rule F
``in_data``        in     96     lane ``l`` at ``[16l+15:16l]``
``in_scale``       in     32     R of the beat's tile, constant within a tile
``in_beat``        in     6      beat in the source row, strip column ``6*in_beat + lane``
``in_row_end``     in     1      last beat of its row within this compressed tile
``in_tile_end``    in     1      last beat of the compressed tile
``hist_valid``     out    1      histogram word
``hist_ready``     in     1      flow control, rule F
``hist_index``     out    6      word 0..63, increasing within a tile
``hist_data``      out    64     bins ``4*index+j`` at ``[16j+15:16j]``
``hist_last``      out    1      the tile's last histogram word
``cb_valid``       in     1      codebook word
``cb_index``       in     6      word 0..63, in order
``cb_data``        in     64     entries of symbols ``4*index+j`` at ``[16j+15:16j]``
``cb_last``        in     1      with word 63
``cb_free``        out    1      one-cycle pulse, a codebook bank became free
``olr_valid``      out    1      record slot
``olr_ready``      in     1      flow control, rule F
``olr_data``       out    64     record ``j`` at ``[21j+20:21j]``, unused records and bit 63 zero
``olr_last``       out    1      the tile's last record slot
``olr_beat``       out    1      one-cycle pulse, the packer has handled one beat, in beat order
``olr_opened``     out    1      with ``olr_beat``, the beat opened a record word
``enc_valid``      out    1      chunk word
``enc_ready``      in     1      flow control, rule F
``enc_data``       out    128    chunk bits, from bit 0 of the first word
``enc_last``       out    1      the tile's last chunk word
``enc_bits``       out    16     chunk length in bits, valid with ``enc_last``
``sts_busy``       out    1      the partition holds beats or tiles not fully sent
=================  =====  =====  =============================================================

8.2 Flow control (rule F)
~~~~~~~~~~~~~~~~~~~~~~~~~

Every valid and ready pair across the partition's edge runs from flop to
flop. The sender keeps a registered copy of ready and sends a word only in a
cycle after that copy showed ready high. The receiver drives ready from a
flop and keeps it high only while it can still take 4 more words beyond every
word it has already received. The 4 words of slack absorb the round trip.

While the partition is in reset, ``in_ready``, ``hist_valid``, ``olr_valid``,
``enc_valid``, ``cb_free``, ``olr_beat`` and ``olr_opened`` are low from the
first edge after its registered reset, and ``hist_ready``, ``olr_ready`` and
``enc_ready`` are ignored.

8.3 Beats
~~~~~~~~~

The top sends every beat to all four partitions in the same cycle. Each beat
carries the R of its compressed tile on ``in_scale``, so the quantizer never
uses another tile's R. ``in_row_end`` is high on the last beat of each row
within the compressed tile, including the tile's last beat, and
``in_tile_end`` is high on the tile's last beat. A beat following
``in_tile_end``, or the first beat after reset, starts a tile.

8.4 Histogram stream
~~~~~~~~~~~~~~~~~~~~

For each tile, in tile order, the partition sends the six lanes' histograms
added together, one 64-bit word of four 16-bit bins at a time, with
``hist_index`` increasing. Words that no lane touched are skipped. Every tile
sends at least one word, and ``hist_last`` marks its last.

8.5 Codebook broadcast
~~~~~~~~~~~~~~~~~~~~~~

The top sends the code of tile ``n`` as the ``n``-th broadcast of 64 words,
index 0 to 63, with ``cb_last`` on word 63. Entry ``j`` of word ``i`` is the
16-bit entry ``{len[3:0], code_rev[11:0]}`` of symbol ``4i+j``. The top
starts a broadcast only while it holds a bank credit for every partition.
Credits start at 2 per partition after reset, one is spent per broadcast,
and one returns with each ``cb_free`` pulse. A partition starts encoding tile
``n`` when the tile is complete in its tile buffers and the ``n``-th code is
complete, and it frees tile ``n``'s bank with ``cb_free`` when it starts tile
``n+1``.

8.6 Outlier records and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps each tile's records in its tile buffers with the
symbols. It sends them once it has started to encode the tile, so after the
tile's code is complete. The records go in stream order, three to a 64-bit
slot, in tile order, with ``olr_last`` on each tile's last slot. A tile
without records sends no slot. The slots follow rule F with ``olr_ready``,
which the top holds high only while the partition's store has room for 4
more slots beyond those received. The record stream never waits for
``enc_ready``, and the chunk never waits for ``olr_ready``.

For every beat that its packer handles, in beat order, the partition pulses
``olr_beat`` once, with ``olr_opened`` high if the beat opened a record word.
A record word is opened when its first record is placed, six records fill
it, and padding the last word of a tile opens nothing. The top reserves one
record word for every beat it admits, the held beat included, and returns the
reservation of each report with ``olr_opened`` low. A partition pulses
``olr_beat`` for a beat 10 cycles after the beat was on ``in_``, or later
while earlier beats wait in its input FIFO.

8.7 Chunk words
~~~~~~~~~~~~~~~

For each tile, in tile order, the partition sends its chunk as 128-bit words,
from bit 0 of the first word, with ``enc_last`` and ``enc_bits`` on the last
word. Unused bits of the last word are zero.
