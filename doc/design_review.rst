***************************
Boarfish-COMP design review
***************************

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review followed the first fixes.
Each finding below is stated with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. The section numbers
refer to the Boarfish-COMP specification. Results of the runs are kept with
the runs, not here.

The bench runs are selected by ``+test=NAME`` on the top's testbench. The
builder unit test compares the Huffman builder with the model, and the
floorplan check runs in CI on the placed design.


-----------------
1. First review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Decoder rounding. With R = 100, v = 2.125 quantizes to 213, and the
       nearest FP32 to 213/100 is 2.1300001, which is 0.0050001 from v and
       beyond the bound of 0.005.
     - high
     - The reconstruction is defined as the FP32 value nearest to q/R, and a
       value with ``|X - q| > 0.5 - |q| 2^-24`` is kept raw (section 2.3).
       Checks compare decoded FP32 values.
     - test=edges (rounding ties, range edge, subnormal inputs, decoded)
   * - R2
     - Outlier store size. At 1% outliers a partition-tile makes about 31
       records, and the records of tiles n to n+4 wait for tile n's emission,
       about 138 records against 128 words of one record each.
     - high
     - Three 21-bit records a word, 384 a partition. Occupancy derived from
       record rate and waiting time (section 12.3).
     - test=workload (24 values a cycle without a forced close); model report
       of peak occupancy
   * - R3
     - Builder rate. A tile using all 256 symbols needs about 1,800 to 2,560
       store accesses against the 1,024 that two single-port build stores give
       in 512 cycles, so a run of such tiles misses the code deadline.
     - high
     - The builder ranks symbols on a rounded count and builds the tree on
       rounded weights, in four pipelined stages of under 512 cycles each,
       using 509 of the 1,024 store accesses a tile. It is scheduled cycle by
       cycle with an access table, and its loss against exact lengths is
       stated (section 13).
     - builder unit test on 256-symbol tiles; test=worst (back-to-back
       256-symbol tiles, code latency)
   * - R4
     - Merge write rate. A merged word of four bins takes two writes into a
       32-bit build store, so data touching all 64 words stall the input at
       least 128 cycles a tile, not 64.
     - medium
     - The builder stores the four bucket keys of a merged word in one write,
       so the merge takes one word a cycle. The worst-case rate is derived from
       readout, merge and builder together (section 12.4).
     - test=worst (measures ``values_per_cycle`` against the derived rate)
   * - R5
     - R missing from the header. Tensor A at R = 100 and tensor 2A at R = 50
       give identical streams, so a tile cannot be decoded alone.
     - medium
     - R is in every header.
     - test=registers (R changed mid-stream, every tile decoded from the stream
       alone)
   * - R6
     - Disagreeing marks. A row mark at beat 70 overwrites line-buffer words;
       a missing tile mark grows a chunk past the output stages; an early row
       mark leaves stale neighbours.
     - high
     - Close at the mark or the count, whichever comes first. An early row
       mark also closes the tile, line-buffer words carry valid bits, and a
       sticky status bit records the mismatch (section 6).
     - test=marks (late, missing and early marks, decoded)
   * - R7
     - Reset behind clock gates. With ``out_ready`` low the encoder's gate is
       closed, a core reset never reaches the bit pointer, and the next chunk
       starts behind stale bits.
     - high
     - Every gate opens while its domain's reset is asserted, and the reset's
       minimum length covers the gate latch (section 8.3).
     - test=reset_core (reset during output back-pressure); four-state reset
       simulation
   * - R8
     - Outlier credit at the ingress. The records of a beat reach the east
       column about 16 cycles later, when 16 more beats of the tile are already
       stored in every partition, so the tile cannot be closed at the beat that
       overflows.
     - high
     - Space is reserved at the ingress for every beat in flight, and the
       ingress closes the tile before the next beat when the reserve is not
       free (section 6.3).
     - test=outliers (bursts that force short tiles, decoded)
   * - R9
     - Configuration at tile boundaries. 300 beats at R = 50, enable cleared,
       R written to 5, enable set, and beats 300 to 511 join the same tile at
       R = 5.
     - medium
     - R is captured for each tile at its first beat, and clearing the enable
       closes the open tile (sections 6.2, 6.5).
     - test=registers (R and enable changed mid-tile, both parts decoded)
   * - R10
     - Handshakes at reset edges. ``rst_n`` falls within a cycle with
       ``in_valid`` and ``in_ready`` high, and the source counts a beat that
       the reset discards. A register write answered with ``reg_error`` still
       takes effect when the core leaves reset with ``reg_req`` high.
     - medium
     - ``in_ready``, ``out_valid`` and ``reg_ack`` are ANDed with the raw reset
       level. Requests cross as toggles, and the core ignores a toggle level
       unchanged since its reset ended (section 8).
     - test=handshake; test=reset_core; test=reset_fab; test=reset_reg;
       test=reset_min (each reset at its minimum length, alone and together,
       in each cycle of a crossing)
   * - R11
     - Outline and partition shape. A 509 x 318 um die put the top's cells at
       35%, and at 54% two rows of 142 um partitions and a channel (296 um) do
       not fit the narrower height of about 290 um.
     - high
     - Outline from the 54% rule, flat partitions of about 209 x 139 um, to be
       redone from the trial netlist (section 12.1).
     - floorplan check in CI
   * - R12
     - Throughput on free read cycles. The histogram readout uses only cycles
       in which the lane's read port is free, so data that touch a new word in
       every cycle stall the input.
     - note
     - None, because it is a property of the chosen port use. The readout
       now claims the port first, and the worst case is derived and stated
       (section 12.4).
     - test=workload; test=worst


------------------
2. Second review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A change of R reaches the partitions out of step with its tile. With R
       held in a configuration register that changes at the ingress's tile
       boundary, a partition whose input FIFO still holds the last beats of
       tile n quantizes them with the R of tile n+1, while the header carries
       the old R.
     - high
     - R travels with every beat on ``in_scale`` (section 6.2).
     - test=registers; test=stalls (SCALE writes while partition FIFOs are
       unevenly filled)
   * - 2
     - Outlier credits counted in records while the store fills by words. A
       tile closed after one beat with one record takes a whole word, so a run
       of short tiles fills the 128 words while the record count shows two
       thirds free, and records are lost.
     - high
     - Credits count 64-bit words, 2 reserved for each beat in flight and
       returned by the packer and the egress (section 6.3).
     - test=outliers (short tiles with records in every partition)
   * - 3
     - Column order within a beat undefined. The model and the RTL can place
       lane l of beat b at different strip columns, which changes every
       residual, and a decoder of either cannot read the other's stream.
     - medium
     - Value 6p+l of beat b is row column 384p+6b+l (section 1.2).
     - test=workload and every other run (the bench decodes with the specified
       order)
   * - 4
     - The outlier store cannot sustain 24 values a cycle at 5% outliers. A
       partition-tile then makes 154 records (52 words), and the window from a
       tile's first beat to its emission needs about 256 words against 128.
     - medium
     - None yet. The limit is derived as
       ``(126 - P - 2 D_p) / (2f (C_b + L + E))`` beats a cycle, at most 0.47
       (11.3 values a cycle) at the specified bounds, and is stated as a known
       limit (section 12.3).
     - test=outliers (measures the rate at 5%)
   * - 5
     - Marks reported as errors after a forced close. A position counter that
       restarts at a forced close in the middle of a row expects that row to
       end late, so the source's correct ``in_row_end`` at beat 64 is flagged.
     - medium
     - The source position is counted apart from the compressed tile's and is
       kept across a forced close (section 6.1).
     - test=marks; test=outliers (correct marks across forced closes, no error
       bit set)


----------------------------------------
3. Review of the outlier record path
----------------------------------------

The change that keeps outlier records in the tile buffers until their tile is
encoded was reviewed against the requirements and the specification alone,
and its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Held beat in the space check. The ingress keeps its last admitted beat
       until the next beat is admitted or a close is decided, so the report
       of that beat cannot arrive while the next beat is checked. In a run of
       beats that are all outliers, the check for beat 187 gives
       71 + 186 + 1 = 258 with the reservation of the held beat 186 still
       open. Section 6.3 then waits for a report that never comes, and the
       input stops until software clears ``CTRL.enable``. If the held beat is
       not reserved, as the interface's section 8.6 reads (a reservation for
       every beat sent), a full tile with 378 records in its first 510 beats
       passes the check for beat 512 (192 + 63 + 1 = 256). Beats 511 and 512
       with 6 and 1 records then open record words 64 and 65, and record word
       65 is written over symbol word 191.
     - high
     - The held beat keeps its reservation and counts as an opened word, and
       the ingress waits only for the reports of beats it has sent. The check
       stays deterministic because it never uses the held beat's records, and
       a tile closed for space still has at least 186 beats. The full-tile
       figure of section 12.3 becomes 372 records in the first 510 beats, and
       both documents state the same rule.
     - test=outliers (a run of outliers only that forces a close, and a full
       tile with 378 records in 510 beats followed by 6 and 1, decoded)
   * - R19
     - Write-queue credits against the path in front of the buffers. If the
       partition ingress reserves two queue words for every beat it admits,
       the 8 words cover 4 beats. A reservation is held through the
       quantizer, the predictor's line-buffer read and the packer until the
       words are written, and the flow estimate takes that path as 16 cycles.
       The partition then takes at most 4 beats in 16 cycles, which is 6
       values a cycle at any outlier share, and even an 8-cycle path halves
       the rate. If the check counts only the words already in the queue, the
       16 beats in flight of a run of outliers only complete about 22 words
       into a queue with room for 2, and words are lost.
     - high
     - Make the credit loop cover its round trip. Either the queue and its
       credits hold two words for every cycle that a reservation is held
       (about 36 words for 18 cycles), or the stages in front of the packer
       stall together when the queue is nearly full, which keeps the loop to
       a few cycles. The chosen depth and loop length are stated, and the
       flow model uses the same rule. Done by the partition ingress, which
       admits a beat only while ``max(q, 1) + c + s + e <= 8``, with ``q``
       the words in the 8-word queue, ``c`` the coming cycles that can push
       two words, and ``s`` and ``e`` 1 when the beat pushes a symbol word
       and when it closes its tile. The words are pushed in the predictor's
       output cycle, 6 cycles after admission, and a tile's flush one cycle
       later. The queue then cannot overflow for any data (section 12.2).
       Credits covering the loop would have needed about 16 entries, and the
       partition's flops would have exceeded its 20 scan chains. Runs of
       outliers only fill the queue and are taken at 8 beats in 11 cycles.
     - test=workload (24 values a cycle at 1% and 5%); test=outliers (runs
       of outliers only, every record decoded)
   * - R20
     - Padding words at a close. The queue keeps room for two words a beat,
       but a tile's last beat can put four words in it. In a tile of 3 beats
       closed by an early row mark, with 4 records in beats 1 and 2 and 3 in
       beat 3, beat 3 completes symbol word 0 and record word 0 and leaves
       symbol word 1 (16 bits) and record word 1 (one record) to be padded.
       With 6 words queued during a run above 62.5% outliers, two of the four
       words find no entry.
     - medium
     - A beat with ``in_tile_end`` reserves four words, or the next tile's
       first beat waits until both padding words are in the queue. Done
       otherwise: the padding words are pushed in the cycle after the last
       beat, which the next tile's first beat leaves free, and the admission
       rule counts that cycle as one that can push two words.
     - test=outliers (closes by mark, count and enable at beat counts of 3
       and 6 modulo 8 during dense runs, decoded)
   * - R21
     - Beats outstanding at the space check. Section 12.3 places the start of
       the waits at 282 records with 16 beats outstanding, and the flow
       estimate takes both the path in front of the buffers and the reports
       as 16 cycles. A report is made by the packer at the end of that path
       and then crosses the partition's output flop and the top's input flop,
       so at least 18 beats are outstanding, and 32 if the two latencies add.
       At 32 the waits start above (64 - 33) x 6 = 186 records, 1.4
       deviations above the mean of 153.6 at 5%, so about one partition-tile
       in 12 and one tile in 4 of the spread 5% case would wait.
     - low
     - State the admission-to-report latency as one figure and derive the
       threshold from it. The rate at spread 5% holds while about 25 beats
       or fewer are outstanding, which keeps the threshold three deviations
       above the mean, and the latency is measured on the RTL. Measured at
       13 cycles from a beat's send to its report in the check (14 from its
       admission), so 13 reservations are outstanding and the waits start
       above 300 records, more than six deviations above the mean.
     - test=workload at spread 5% (report latency and wait cycles counted)
   * - R22
     - Figures of the dense 5% case. A rate of 23.713 values a cycle over
       8,192 beats is 24 x 8,192 / 23.713 - 8,192 = 99 lost cycles, but the
       text gives 96. The clustered case agrees with its text (36 cycles).
     - low
     - Correct the table or the text from the model's output. The 96 left out
       3 cycles of waits for reports. The figures were redone with the
       measured latencies and the write queue's rule, and the text now gives
       the model's 112 cycles for a rate of 23.676.
     - flow estimate (``python3 -m model.bfc.flow``)


--------------------------------------------------
4. Faults found by verification of the top level
--------------------------------------------------

Verification of the top level against the requirements, the interface and
the specification found the faults below after layout. Each change to the
architecture that they led to was then worked through again with concrete
cases, and those findings follow them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - ``STATUS.busy`` while a lone beat enters the partitions. From idle,
       one beat with ``in_tile_end`` is transferred, and a ``STATUS`` read
       reaches the core 4 to 5 cycles later. The top's ingress drops its
       busy when its beat register empties, and a partition counts the beat
       only once it is in its input FIFO and reports that a cycle late, so
       the read returns 0 while the tile is still about 160 cycles from its
       last word.
     - medium
     - A partition's busy includes the beat on its input and in its input
       register. Every other hand-over between units was checked for a word
       that neither side counts (interface, section 5.2).
     - test=marks (``STATUS`` read at every ``clk`` phase over the life of
       one-beat tiles from idle)
   * - R24
     - Histogram readout on high-entropy data. A lane's read port served
       the update first and the readout of the finished bank only in free
       cycles. With symbols spread evenly over 0 to 254, no cycle is free
       while beats flow, the first beat of tile n+2 waits 68 to 84 cycles
       for tile n's bank, the input takes 21.65 to 22.18 values a cycle and
       codes are ready up to 1,664 cycles after their tile's last beat.
     - high
     - The readout claims the read port first, and a symbol that meets a
       touched word in a claimed cycle is held in a slot of the word by a
       masked write (R31, section 12.4).
     - test=worst (sixteen tiles meeting a new word in every lane and beat),
       histogram unit test (bank release bound on random, stride and spread
       data)
   * - R25
     - Outlier records above about 6%. The egress read the stores one
       64-bit slot a cycle and packed four to a word, so a tile cost it
       ``9 + S + W_c`` cycles. At 7.7% spread outliers that passes 512
       cycles a tile from the 13th tile on, and the input takes 22.83 to
       23.23 values a cycle (19.5 to 21.1 at 9.8%).
     - high
     - Each partition's record queue is spread over the four stores, so
       four consecutive slots are read in one cycle, and the egress's work
       on a tile is at most ``13 + ceil(S/4) + W_c`` cycles (section 12.3).
     - test=outliers5 (16 tiles of spikes at 9.4% outliers), egress unit
       test (record words timed with the output always ready)
   * - R26
     - Half-raw runs at the write queue. The partition ingress admitted a
       beat only while the queue's words and the beats of the last 5 cycles
       were at most 7, so at one beat a cycle the queue could hold 2 words.
       A run of 48 beats with half their values raw needs 3, and the input
       stalls 5 cycles at beat 149 of a source tile (23.985 values a cycle).
     - medium
     - The ingress admits a beat while ``max(q,1) + c + s + e <= 8``, which
       keeps the queue from overflowing for any data and lets it fill
       (section 12.2).
     - test=outliers5 (16 tiles with half-raw runs), partition ingress unit
       test (queue modelled cycle by cycle)
   * - R27
     - Chunk intake on long high-entropy runs. With uniform steps under
       R = 1 (179 output bits a beat) and the output always ready, the
       input holds 24 values a cycle for 4 tiles but falls to 22.949 after
       16 and 21.642 after 32. An encoder needs one cycle a beat, and the
       egress held every encoder about 87 cycles a tile, mostly because a
       chunk after the oldest got no block while fewer than 10 were free.
     - high
     - A chunk after the oldest gets a block while the chunks after the
       oldest hold at most 21 of the 30, each output stage bank is written
       and read in alternate cycles, and the chunk queues hold 8 words. No
       encoder waits while a tile's chunks take at most 26 blocks (196.5
       output bits a beat). Above that bound requirement 4 is not met on
       long runs. Above 244.5 bits a beat no allocation can meet it, since
       a tile's complete chunks then need more than the 480 rows that the
       two output stages of requirement 3 leave for chunks (section 12.3,
       condition 3).
     - test=worst (sixteen tiles at 196.5 bits a beat, and eight tiles
       of a field with noise of 28 steps at about 201 bits a beat with
       records), egress unit test (steady case at about 180 bits a beat)
   * - R28
     - Egress work bound. A code-length or chunk read waited whenever its
       bank took a row write in the same cycle, which the bound
       ``13 + ceil(S/4) + W_c`` left out: a tile of 228 chunk words and no
       records took 350 cycles in the egress unit test.
     - medium
     - Reads and writes of a bank take alternate cycles, and the bound
       becomes ``18 + ceil(S/4) + W_c`` (section 12.3).
     - egress unit test (read timing with the output always ready)
   * - R29
     - Write-queue refusals near the port's limit. With outliers drawn at
       random for each value at 60% to 62%, below the 62.5% that the tile
       buffer's port carries, the partition ingress refuses a beat 1 to 7
       times in 2,000 beats, with the queue at 6 to 7 words.
     - low
     - None. Evenly spread records at the same shares are never refused,
       and random records so close to the port's limit queue as any
       8-word queue does. Section 12.2 claims no wait only for the runs it
       names.
     - partition ingress unit test
   * - R30
     - Routing of the spread record queues. Spreading each partition's queue
       over the four outlier stores gives each store a choice of write data
       from all four partitions and the egress a path from every store to
       every lane of its word registers. The top's global route on the new
       netlist reports 21,944 units of overflow after its tenth round,
       18,823 of them around the stores in the east column, against 2,318
       on the netlist before.
     - high
     - The outlier stores stand in the inner stack of the east column,
       their pins facing the column's logic, and the build stores, with
       under a third of the pins, stand at the foot of the outer stack
       beside the builder's logic. The top's global route then gives
       2,003 units after ten rounds (2,318 before the spread queues), 91
       of them in the east column, and ends at 87 after forty.
     - the top's global route (runs/top-outlier-stack.rst)
   * - R31
     - Histogram merges against set lanes. The updates took the lane's read
       port first, and the merges take a word only when all 24 lanes show
       one, behind queues of three words. With the lanes of one partition
       set against each other, each spending a long run of held symbols in
       turn while the others hold new ones, some lane's readout always
       waits. Over sixteen full tiles at R = 1.0 the top takes 8,859 to
       9,009 cycles for 8,192 beats (21.8 to 22.2 values a cycle), waiting
       at each tile's first beat for a bank.
     - high
     - The readout claims the port one cycle ahead whenever it can read, and
       a symbol meeting a touched word in a claimed cycle is held in one of
       seven three-bit slots of the word. Only a word with all seven slots
       full takes a claimed cycle, at most 9 a lane and tile, so a bank
       returns within 286 cycles of its tile's last symbol for any data
       (section 12.4).
     - test=worst (sixteen tiles with the lanes of partition 0 set against
       each other), histogram unit test (staggered lanes, slot attack,
       bank release bound)
