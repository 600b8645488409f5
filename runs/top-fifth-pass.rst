==========================================
Top: fifth pass, RTL paths and east fence
==========================================

The fourth pass (runs/top-fourth-pass.rst) placed the top at -374.6 ps
(SS, placement parasitics, ideal clocks), and after the tree it missed
setup by 2,580 ps at the input register's clock-gate copies. The worst
paths of the placed database were read group by group before any change:

.. code-block:: text

   slack  -374.6 ps  levels  24  u_egress/enc_head[*] -> u_egress/g_stage[*].u_stage/u_macro/wd_in[*]
   slack  -295.0 ps  levels  33  u_huff.u_depth/prefix[*] -> u_huff.u_depth/boundary_offset[*][*]
   slack  -262.3 ps  levels  20  u_huff.u_code/length_valid -> u_huff.u_code/next_code[*][*]
   slack  -246.2 ps  levels   9  u_huff.u_code/cb_data[*] -> u_part1/cb_data[*]
   slack  -222.0 ps  levels  14  u_ingress/hold_tile_end -> u_ingress/entry_data[*]

The egress path was three buffered wire segments of about 210 ps each:
its cells lay from the vertical channel (x 260 um) to the east column
(x 550 um). The builder's were deep logic, 20 to 33 levels, and 38
start-and-end groups of the builder and merge had less than 250 ps of
slack already at synthesis with zero wire.

RTL changes
===========

- Ingress: the two input slots are written only from the port, and a
  slot's clock gate opens on registers (ready_q and the write pointer);
  credits and tile-record room are registered from their next values;
  in_ready has its own register copy; each 96-bit slice has its own copy
  of the read pointer.
- Egress: the output stages' write data, address and enable come straight
  from registers (a row is popped, loaded into a row register and written
  over three cycles); partition words are registered on arrival, and the
  queue's gate enables are registered decodes; the next chunk's head is
  registered ahead of use. The egress grew by 2,449 cells (20,294 to
  22,743 at synthesis).
- Builder and merge: the merge's ready comes from registers with a skid
  word; the bucket scan takes two cycles; the code stage has two more
  register stages. The builder's latency bound went from 1,412 to 1,415
  cycles and its period stays at 465 (doc/builder.rst). At synthesis the
  builder and merge have 2 groups below 250 ps of zero-wire slack instead
  of 38, and 308 fewer cells.
- Codebook broadcast: a register copy for each partition and the egress.

The unit tests, the top bench (17 of 17, 24 values a cycle) and
``signoff run --only lock,design,bench,coverage,mutants`` pass on the
result (mutants with three survivors, listed below).

Placement
=========

The RTL alone did not close the top. Placed with the fourth pass's
floorplan, repair started from -1,202.7 ps on 1,427 endpoints and the
worst group was still wire: ``u_egress/oldest -> chunks_received`` at
-749.4 ps, about 1 ns of buffered wire in a 30-level path. A count of
cell area per unit showed the cause: the east units need about 9,900 um2
and spread from the east column over the channels, since the placement
density of 0.60 was below the share of the column's free rows they fill.

Four placements were compared (the partition's R3 views, 3 to 4 threads
each):

=====================================================  =================  =======================
Run                                                    Placed WNS (SS)    Groups below 0 ps
=====================================================  =================  =======================
fourth pass's floorplan, new RTL                       -749.4 ps          99
A: density 0.72                                        -891.3 ps          116
B: density 0.72, east units fenced in the east column  -133.8 ps          7
C: as B, ingress fenced west                           global placement did not converge, stopped
D: as B, handshake pins beside the channel             +0.1 ps, TNS 0     0
=====================================================  =================  =======================

In B every internal path met, and the seven groups left were port paths
at the ingress: in_valid lay at the bottom of the west edge (y 7.8 um) and
in_ready at its top (y 337.4 um), while the ingress's control sat in the
horizontal channel. D puts the handshakes and marks of both streams
between the halves of their data buses. C fenced the ingress into the
west column and the west half of the channel; its global placement was
at an overflow of 0.8 after 2,300 iterations and was stopped.

D's configuration is committed (flow/bfc_top/floorplan.tcl, pins.tcl,
config.mk). D passes the floorplan check (14 of 14, own utilization
55.4%). Its repair started from 47 violating endpoints.

The same configuration in the project's own build, on the partition's
views after its ECO stage (runs/part-eco.rst), started repair from 51
endpoints: WNS -1.0 ps, TNS -1.0 ps, hold +8.0 ps, own utilization 55.3%
(floorplan check 14 of 14).

Clock tree
==========

The tree stage of that build split the clock gates into 382 copies of at
most 40 sinks, brought the partitions' pins to the top's flops with 15
trunk delay buffers (pins 595.8 ps against flops 819.7 ps) and inserted
9,660 hold buffers (4,102 in the fourth pass). Timed with propagated
clocks at SS on placement parasitics:

.. code-block:: text

   worst slack max -996.89
   tns max -139727.28
   worst slack min -100.21

Endpoints under -100 ps, by group (copies counted together):

===============================================  =========
Endpoint                                         Endpoints
===============================================  =========
u_huff.u_tree/g_head[*].entry[*]                 97
u_huff.u_gate (builder gate) ENA                 45
u_huff.u_count/u_bucket_gate ENA                 32
u_egress chunk-queue start gates ENA             32
u_egress block-link gates ENA                    30
u_ingress slot gates ENA                         23
u_pass_east.out_data                             16
u_ingress hold gate ENA                          16
===============================================  =========

The slot gates' enables now come from two registers, yet their copies
still miss by more than 100 ps, so after the tree the cost lies in
reaching the spread gate copies (the split's repair buffers the enable
as a chain of small repeaters, runs/top-fourth-pass.rst), not in the
logic before them. The worst setup is half the fourth pass's probe
(-1,915.9 ps).

Global routing (31 minutes) ended at 16,502 units of overflow, against
78,028 in the fourth pass, 10,513 of them on M6:

.. code-block:: text

   M2             1404866        514790           36.64%             8 /  0 / 2961
   M4             1366951        486665           35.60%             6 /  0 / 2771
   M6             2323394        685450           29.50%             5 /  0 / 10513
   Total         12071955       3135689           25.97%            22 / 11 / 16502

Detailed routing and sign-off were not run within the session; the
stages up to global route are current in the build cache.

Open
====

- The builder's tree stage keeps two groups under 250 ps of zero-wire
  slack (``leaf_read -> g_head entries`` +210 ps) and 50 groups of 15 to
  21 levels. They met after placement in D.
- The egress's unit test runs 34% more cycles at full rate (a blocked
  read behind a row write stalls the ordered read stream); the top bench
  still measures 24 values a cycle.
- Three mutant survivors in the top's run: ``bfc_huff_count.sv:328``
  (count_key_value bit 0 inverted), ``bfc_huff_tree.sv:557``
  (bucket_read_done), and the earlier ``bfc_encoder.sv:448``. They have
  no better test yet.
- In one synthesis of the builder's branch the egress came out 1,001
  cells larger with unchanged RTL; the cause was not traced.
- rst_n reaches in_ready and out_valid through a gate each, across the
  die from the south edge; in B these missed by 133.8 and 55.4 ps at
  placement. D meets them, on placement estimates only.
