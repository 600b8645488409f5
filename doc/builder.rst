###############
Huffman builder
###############

The builder (``bfc_huff``) turns the merged histogram of every compressed tile
into a canonical code of at most 12 bits. It sends the 256 code lengths and the
four outlier counts of the tile to ``bfc_egress`` for the header, and the 64
codebook words to the codebooks of all four partitions. The histogram merge
(``bfc_merge``) in front of it adds the four partition streams. The builder
finishes one code every tile time (512 cycles) for tiles that use all 256
symbols, with two single-port build stores (``fakeram7_256x32``) and no sort of
exact counts.


=========================
Interface to the egress
=========================

The egress receives the code lengths of a tile from the codebook broadcast
(section 13.7), which it sees on the same ``cb_`` signals as the partitions.
The top four bits of each 16-bit codebook entry are the symbol's length, so
codebook word ``w`` carries the lengths of symbols ``4w`` to ``4w+3``, and
words ``16k`` to ``16k+15`` make header word ``1+k``. One record with the
outlier counts is then passed per compressed tile, in tile order, with a valid
and ready handshake on ``clk``. The record is taken in a cycle in which both
``code_valid`` and ``code_ready`` are high. The signals are listed below.

=================  ===  =====  =================================================================
Signal             Dir  Width  Description
=================  ===  =====  =================================================================
``code_room``      in   1      the egress has a free header slot, from a register
``code_valid``     out  1      a record is offered, from a register
``code_ready``     in   1      the egress takes the record
``code_outliers``  out  48     count of symbol 255 in partition ``p`` at ``[12p+11:12p]``
=================  ===  =====  =================================================================

The code stage starts a broadcast only while ``code_room`` is high, because
the egress writes the length rows into that slot as the words pass. Every
record bit comes from a register and is held while ``code_valid`` is high and
``code_ready`` is low. The four outlier counts fill header word 0 bits 98:51
in partition order. ``code_valid`` rises in the same cycle as the last
codebook word of the tile, and the egress takes the record once it has
written the fourth length row. The builder holds one record and stops its
last stage while that record is not taken. ``code_ready`` may be driven by
logic in the egress, because the builder never feeds it back to the egress in
the same cycle. After reset ``code_valid`` is low.


=================
Histogram merge
=================

``bfc_merge`` receives the four ``hist_`` streams of the partitions. Each
stream enters its own queue of six words, and ``hist_ready`` of a partition
is a register that is high only while its queue has at least four free
entries after the cycle's writes and reads. A partition that follows the
registered-ready rule of the partition ports can have at most three words on
the way when it sees ready fall, so the queue never overflows. Bins are kept
at 12 bits in the queue, because a partition counts at most 3,072 symbols a
tile.

The merge takes one step a cycle while every partition still in the tile has
a word in its queue. It picks the lowest word index among the queue heads,
adds the heads with that index bin by bin, and pops them. A partition whose
``hist_last`` word has been popped sits out until all four have finished the
tile, so words of the next tile wait in the queue. Two register stages (pick
and sum) give the merged word below. The count of symbol 255 of each
partition is taken from the bin 255 of its word 63 and travels with the
tile's last merged word.

===================  =====  ===============================================
Signal               Width  Description
===================  =====  ===============================================
``merged_valid``     1      a merged word is offered
``merged_ready``     1      the builder takes it
``merged_index``     6      word index, increasing within a tile
``merged_bins``      56     bin ``4*index+j`` at ``[14j+13:14j]``
``merged_last``      1      last merged word of the tile
``merged_outliers``  48     outlier counts, valid with ``merged_last``
===================  =====  ===============================================


==========================
Code length algorithm
==========================

The builder ranks symbols on a rounded count and builds the Huffman tree on
rounded weights. Exact Huffman lengths would need a sort of 256 exact counts
and a tree walk on the stores, about 2,500 store accesses a tile, where two
single-port stores give 1,024.

A used symbol with count ``c`` gets the bucket key ``k(c)``. Counts below 16
keep their value (``k = c``). Above that, with ``e`` the position of the
leading one of ``c``, the key is ``8(e-2) + c[e-1:e-3]``, an exponent and
three mantissa bits. Keys run from 1 to 92 for counts up to 12,288. The weight
of a key is the smallest count that maps to it, ``w(k) = k`` below 16 and
``{1, k[2:0]} << (k[6:3]-1)`` above. The lengths are then found in five
steps, which ``model/bfc/huffman.py`` reproduces exactly.

1. Rank. Used symbols are ordered by key, then by symbol number. This is the
   order of the leaves, lowest weight first.
2. Merge. The two-queue method runs on the leaf weights. Each step compares
   the next two leaves ``l0 <= l1`` with the next two internal nodes
   ``i0 <= i1`` (a missing one counts as infinite). It joins two leaves if
   ``l1 <= i0``, else two internal nodes if ``i1 < l0``, else ``l0`` and
   ``i0``. A leaf thus wins a tie. The sum joins the internal queue, and the
   step records its number of leaf children (0, 1 or 2). A tile with ``n``
   used symbols takes ``n-1`` steps.
3. Depths. Internal nodes are consumed in the order they were made, so the
   records alone give the tree. Walking them from the root down, with the
   number of internal nodes left at the current depth and the number found
   one level below, counts the leaves at each depth. Leaves deeper than 12
   are counted at 12.
4. Limit. With ``N(d)`` leaves at depth ``d``, the excess
   ``E = sum N(d) * 2^(12-d) - 4096`` is the Kraft overflow after the clamp.
   The builder repeats ``E`` times: find the largest ``b < 12`` with
   ``N(b) > 0``, then ``N(b) -= 1``, ``N(b+1) += 2``, ``N(12) -= 1``. This is
   the limiting step of the common deflate implementation.
5. Assign. Going through the leaves in rank order, the first ``N(12)`` get
   length 12, the next ``N(11)`` length 11, and so on down to length 1.

A tile with a single used symbol gives it length 1. Codes are canonical: used
symbols sorted by length and then symbol number get consecutive codes, the
first being 0. The codebook entry of a symbol is ``{length[3:0], code}``, with
the code bit-reversed within its length, and 0 for an unused symbol.

The cost of the rounding was measured with ``tests/unit/builder/measure_loss.py``
on workload-like tiles (a smooth field with Gaussian noise and 0.5% spikes,
Lorenzo residuals of four 384-column strips) and on flat histograms. The
table gives the bits a value of the builder's code and its excess over exact
Huffman lengths, without and with the same 12-bit limit.

==========================  =====  ==========  =========  ======================
Histograms                  Tiles  Bits/value  vs exact   vs exact with limit
==========================  =====  ==========  =========  ======================
workload, noise 4 steps     20     5.149       +0.143%    +0.072%
workload, noise 2 steps     10     4.308       +0.255%    +0.178%
flat, 48 of each symbol     1      8.000       0          0
flat, multinomial 12,288    10     8.000       +0.004%    +0.004%
==========================  =====  ==========  =========  ======================

On the workload about half of the loss comes from the 12-bit limit, which
exact Huffman lengths exceed by up to two bits.


==============
Organization
==============

The builder has four stages, each holding one tile at a time. A stage passes a
token (slots, used-symbol count, outlier counts) to the next through one
register, which is freed when the next stage starts the tile. The depth stage
writes the boundaries and first codes straight into the registers that the
code stage reads, so it waits, before it forms them, until the code stage has
finished the previous tile. The stages are listed below.

==================  ================================================================
Module              Work
==================  ================================================================
``bfc_huff_count``  bucket keys of every word into the key store, bucket sizes from
                    a second pass over the keys
``bfc_huff_tree``   two-queue merge of step 2, merge records
``bfc_huff_depth``  steps 3 and 4, rank boundaries, first codes
``bfc_huff_code``   lengths and codes in symbol order, codebook words, record
==================  ================================================================

The count stage takes one merged word a cycle and writes its four keys to the
key store, keeping one bit a word for words that hold a used symbol. Its
``merged_ready`` is formed from registers only, and a skid register holds the
word that arrives while the key register waits for a store grant, so the
merge's controls never depend on the other stages' store requests. The busy
key slots are registered as well, which is safe because a slot is marked busy
at least three cycles before the count stage can start the tile that reuses
it. It then
reads those words back, one read every four cycles, and counts their keys one
a cycle into the 92 bucket sizes (9-bit counters). Words without a used symbol
are passed over in one cycle without a read. At the end of the tile it writes
the sizes to the queue store, three to a word, and clears them. The bucket,
leaf and head queues of the tree stage are rings that are written behind
their last entry and read at the front.

The tree stage reads the bucket sizes back in key order into a queue of
twelve nonempty buckets, from which a leaf generator makes up to two leaf
weights a cycle into a five-entry leaf queue. The internal queue is held as
eight head registers, a ring of 64 words in the queue store (two 14-bit
weights a word) and a two-entry tail. A new node goes straight to the head
registers while the ring is empty, no read is pending and the head had room at
the start of the cycle, and otherwise to the tail, which is written as one word when full. A read is issued whenever the
ring holds words and the head has room for two more. The merge takes one step
a cycle when two leaves and two internal nodes are known. Its two-bit records
are packed 16 to a word and written to the key store.

The depth stage reads the records last word first and walks two steps a
cycle. It then runs the limit one move a cycle, forms the number of leaves
longer than each length ``L`` (``Q(L)`` for ``L`` = 1 to 11) and the first
canonical code of each length, and reads the bucket sizes once more. For each
``L`` it keeps the bucket ``K(L)`` that holds rank ``Q(L)`` and the offset
``O(L)`` of that rank within the bucket. A symbol of key ``k`` that is the
``j``-th of its bucket in symbol order is longer than ``L`` exactly when
``k < K(L)``, or ``k = K(L)`` and ``j < O(L)``. If no bucket holds rank
``Q(L)``, ``K(L)`` is 127. The scan sums the three sizes of a word in a stage
of its own and keeps, for each ``L`` not yet found, ``Q(L)`` less the sizes
already passed, so a bucket is found from the sign of one subtraction.

The code stage reads the keys of the tile in word order, four symbols a word.
Its length is 1 plus the number of lengths ``L`` that the symbol exceeds, with
a counter per ``L`` that starts at ``O(L)`` and counts down the symbols of
bucket ``K(L)`` seen so far. The code of a symbol is the next code of its
length, and these counters start at the first codes. Each word gives one
codebook word. The words pass through five register stages: keys, key and
boundary comparisons, lengths, codes, and the codebook word with the codes
bit-reversed.


=============
Build stores
=============

The two stores are used as below. Slots turn round per tile (three for keys
and bucket sizes, two for records).

=============  ===============  ==========================================================
Store          Words            Contents
=============  ===============  ==========================================================
queue store    0 to 63          internal queue ring
queue store    64 + 32s + i     bucket sizes of slot ``s`` (0 to 2), word ``i`` (0 to 30)
key store      64s + w          four 7-bit keys of word ``w``, slot ``s`` (0 to 2)
key store      192 + 16r + i    merge records, slot ``r`` (0 or 1)
=============  ===============  ==========================================================

Each store has a fixed priority. On the queue store the depth stage's bucket
reads go first, then the tree stage, then the count stage's bucket writes.
On the key store the depth stage's record reads go first, then the tree
stage's record writes, the count stage's key writes and key reads, and the
code stage's key reads. A stage that loses a cycle waits and retries, so only its own time
grows.

The count stage starts a tile only when its token is free. The tree stage has
then started the previous tile and finished the one before it, and the depth
stage has started that one and finished the tile three back, bucket scan
included. This keeps the bucket sizes of
the three tiles in flight apart, and the record slots of the two tiles between
the tree and the depth stage. Key slots need one more condition, because the
code stage may still read the keys of the tile three back: the count stage
also waits while the depth stage's token, which the code stage holds until
its pass ends, names the key slot it is about to fill.


=========================
Schedule of a full tile
=========================

The steps of each stage for a tile that uses all 256 symbols are given below
with their cycles and store accesses. ``E`` is the limit excess (0 for a flat
tile, 117 for the largest test case, at most 254).

=======  ===================================  ========================  ===========  ===========
Stage    Step                                 Cycles                    Queue store  Key store
=======  ===================================  ========================  ===========  ===========
count    keys of words 0 to 63                64 (one a merged word)                 64 W
count    count pass, four keys a read         4 x 64 + 2                             64 R
count    bucket sizes                         31                        31 W
tree     bucket read                          within the merge          31 R
tree     255 merge steps                      255 plus waits            <= 128 W,    16 W
                                                                        <= 128 R
depth    records, 16 words                    16 x (2 + 8) = 160                     16 R
depth    excess and limit                     E + 2
depth    wait for the code stage              0 in steady state
depth    suffix sums and first codes          13
depth    bucket scan, three a cycle           34                        31 R
depth    token out                            1
code     keys, lengths, codes, broadcast      64 + 5 (+ store waits)                 64 R
=======  ===================================  ========================  ===========  ===========

In one tile time the stores therefore see at most 349 accesses on the queue
store and 224 on the key store, 573 of the 1,024 available. The waits of the
tree stage come from three sources: leaf generation across runs of
single-symbol buckets, internal nodes that are still in the ring (a run of
internal-internal steps needs one read and half a write a step, so it runs at
two steps in three cycles), and the 31 cycles of the depth stage's bucket
scan. The tree stage has no closed bound below 512 cycles. Its measured
worst case is given below, together with the bounds of the other stages.

==========  ==============================  ============================
Stage       Cycles a tile (bound)           Worst measured, 256 symbols
==========  ==============================  ============================
count       353 + store waits               not separately measured
tree        255 + waits                     365 (flat-like and deep tiles)
depth       211 + E, at most 465            327 (E = 117)
code        69 + key store waits, <= 229    159
==========  ==============================  ============================

Every stage holds a tile for less than 512 cycles, and a tile moves on as soon
as the next stage has started the previous one, so the builder accepts a new
tile every tile time and finishes one code per tile time. The worst case is a
tile with many internal-internal steps whose nodes pass through the ring, such
as the flat histogram, and the deep histograms whose rare symbols exceed 12
bits.

The latency from the tile's last beat is the partition readout plus the sum
of the stage times, since no stage is still busy with the previous tile when a
tile arrives: 3 cycles of merge, 353 of the count stage, 365 of the tree, 465
of the depth stage and 229 of the code stage, 1,415 cycles in all. The code
stage's bound counts one lost cycle for each of the 160 higher-priority key
store accesses of a tile. The partitions' readout of their lane histograms
and their own merge may therefore take up to 121 cycles for a code to be ready
within 1,536 cycles. In the unit test, with the readout starting 16 cycles
after the last beat and the streams at full rate, the worst latency over 32
back-to-back tiles was 1,211 cycles. These figures assume a bank credit is
free when the code stage starts.


===================================
Codebook broadcast and bank credits
===================================

The code stage starts a tile only while it holds a credit for every
partition, the egress has taken the previous record and ``code_room`` is
high. Each partition starts with two credits, one is spent by every
broadcast, and one returns with each ``cb_free`` pulse of that partition,
which is registered before it is counted. The 64 words of a broadcast are sent
in order, one a cycle except where the code stage waits for the key store,
with ``cb_last`` on word 63. The same ``cb_`` signals go to all four
partitions, which sample them in their own input registers.


==================
Register budget
==================

The flops and cells of each module were counted with Yosys on the frozen
RTL (``scripts/register_budget.sh``), mapping to the ASAP7 RVT library
without sizing or buffering, with the two store macros as black boxes. A
module's cells exclude its clock-gate wrappers, which the totals include
with two cells each. The table gives the counts.

==================  =====  ======  ============  ==============================================
Module              Flops  Cells   Area (um2)    Main registers
==================  =====  ======  ============  ==============================================
``bfc_merge``       1,760  3,977   842           four queues of 6 x 55 bits
``bfc_huff_count``  1,112  4,796   702           92 bucket counters, used words
``bfc_huff_tree``   736    3,938   536           leaf, bucket and internal queues
``bfc_huff_depth``  848    5,667   722           depth counts, boundaries, first codes
``bfc_huff_code``   896    5,297   665           code counters, codebook word, five broadcast copies
``bfc_huff`` total  3,604  20,089  2,660         including 12 credit flops, 28 clock gates
==================  =====  ======  ============  ==============================================

The merge and the builder together hold 5,364 flops in about 24,100 cells
(4,029 in the merge with its 26 clock gates). The largest single items are
the four merge queues, which the registered-ready rule sizes, the 92 bucket
counters and the broadcast copies, one register for each partition and one
for the egress.


===========
Clock gate
===========

The count, tree, depth and code stages and both build stores run on a clock
gated by ``bfc_clock_gate``. The gate opens while a merged word is offered or
any stage holds a tile, a token or a record, and the core reset opens it as
well. The merge, the credit counters and the ``cb_free`` registers stay on
the free-running clock.
