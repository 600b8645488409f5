# Boarfish-COMP

Boarfish-COMP is an error-bounded lossy compressor for BF16 training tensors.
It takes one 384-bit beat of 24 values per cycle at 1.0 GHz, quantizes each
value by a programmed reciprocal R of twice the error bound, predicts it with
a 2-D Lorenzo predictor, codes the residuals with a per-tile canonical
Huffman code of at most 12 bits, and emits each 8-row tile as a header,
outlier records and four chunks on a 256-bit port. Every decoded value stays
within 1/(2R) of its input, and each tile decodes alone. The block is built
in ASAP7 as four placements of one hardened lane partition (`bfc_part`) and a
top level (`bfc_top`) with the shared logic, a 512-bit pass-through bus and
the pins.

![the routed top level with fill: four partitions (orange, 2 x 2), the east column of SRAMs, the top's own rows (blue) in the columns, channels and south band, and the empty north strip](runs/bfc_top_routed.png)

The picture is drawn by `scripts/layout_png.py` from the final database of the top's fifth pass, routed by `make signoff` from a clean checkout (runs/clean-signoff.rst).

The specification is [doc/plan.rst](doc/plan.rst), the port and register
description [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Targets and measured results

Figures name the commit or the run record behind them. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Values accepted a cycle, workload | 24 | 24.000 (4,096 beats in 4,096 cycles) | `.ci/run` at 0103f0b (`signoff run --only lock,design,bench,coverage,mutants`) |
| Error bound after decoding | every value within 1/(2R) | all values of all twelve bench runs within the bound, raw values bit-exact | bench in `.ci/run` at 0103f0b |
| Rate on hard data | 24 while the output needs under 256 bits a beat (requirement 4) | 24.000 on sixteen tiles with the lanes of partition 0 set against each other (21.824 on the RTL of abb9e41, before the histogram's readout took its port first), on the model's worst case, on eight tiles of a field with noise of 28 steps at 201 output bits a beat with 2% outliers (22.036 on the RTL of 95830ea), on sixteen tiles meeting a new histogram word in every lane and beat at 196.5 output bits a beat (23.022 on four tiles before the histogram's held symbols, 22.064 on sixteen before the egress's block rule), on 16 tiles of spikes at 9.4% outliers (21.412 before the egress's spread record queues) and on 16 tiles of half-raw runs (23.985 before the write queue's new admission); **not met** above 196.5 output bits a beat without records on long runs, where a tile's chunks exceed what this egress's blocks of the output stages hold while the next tile starts, and above 244.5 by no allocation of the two output stages of requirement 3 (specification, section 12.3, condition 3) | bench `test=worst` at 60254d6 (set lanes) and 15d327f, `test=outliers5` at 0221feb, tests/unit/part_front, tests/unit/top_rtl |
| Code latency | code ready within 1,536 cycles of a tile's last beat | first output word of a tile at most 1,435 cycles after its last beat at the ports (1,427 on the model's worst case, 1,422 on the noise case, 1,435 on the spread tiles; the bench's bound is 2,048, the latency plus a tile time of output); longest code latency 1,305 cycles in a scratch run with internal probes on random words, on the RTL before 6b85c07; at the builder's stage bounds 1,429 cycles plus the lanes' delays of the readout, up to 216 on built data (specification, section 12.4); slots spent lane after lane in all 24 lanes: at most 43 cycles of delay from idle, codes complete within 1,138 cycles (probe build), first word up to 1,549 cycles after the last beat back to back | bench `test=worst` at 60254d6; bench `test=latency` (tb/README.rst, section 7); doc/design_review.rst, R24 and R31 |
| Pass-through latency | 2 `fab_clk` cycles | 2, checked in every run | bench in `.ci/run` at 0103f0b |
| Coverage | 90% of lines and branches | top 100% of lines and 99.9% of branches (one branch of the egress not reached), partition 100% and 100% | `signoff run --only coverage` in `.ci/run` at 0103f0b, tb/README.rst |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20: survivor `bucket_read_done` stuck at 0 (passes only from the all-ones start of the mutation runs); partition 26 of 30 and 20 of 20 with the top's bench alone, as a release counts (27 of 30 with its own bench; 25 and 26 before the filled pair of `test=worst`), survivors two slot-sum terms equivalent by reasoning and the ingress admission bit, which moves only `in_ready`'s timing; every survivor argued in tb/README.rst, sections 4 and 6 | `signoff run --only mutants` at 597bf1b (top) and 10dbc08 (partition, RTL of 83e02b3); `signoff run --only lock,design,bench,coverage,mutants` at 631b6d9 (partition) |
| Cells, partition | 24,000 (estimate) | 73,243 at synthesis on the RTL of ec24216 (sign-off's `size` figure, which passes; 70,256 on 2dfcd31); 60,989 and 4,809 buffers at trial synthesis | `signoff run --only size`, runs/part-relayout.rst, runs/trial-synthesis.rst |
| Cells, top's own | 17,000 (estimate), size bar 51,000 | 56,108 (87,257 before the area work), over the bar | runs/top-area.rst |
| SLVT share | at most 32% | partition 19.3% of cells, top 9.0% of cells, final databases | `make measure-slvt` in the clean-checkout run |
| Scan chains | one domain, at most 512 flops | partition 21 chains of 504 to 505 flops on the placement of ec24216 (20 of 483 to 484 on the RTL of 7d19594); the tree stage restitched 20 chains of 529 to 530 flops with `scan_in[20]` open on every layout since ec24216, **over the limit**, counted from the ports since 7b479ba, whose tree stage restitches 21 chains of 504 to 505 flops (runs/part-relayout.rst, section 10); top 132 chains (48 of its own, 81 to 342 flops, and the partitions' 84) with 15,724 own flops; every chain shifted in simulation on the final databases | `make floorplan-check-part` at ec24216; `make scan-shift-part`, `make scan-shift-top` on R3 and the fourth pass (20 chains a partition) |
| Outline at RTL freeze | 1.6:1, partitions at 50%, top's own at 54% in the narrower outline | by the rule on the netlists of 7d19594: base 599.616 x 374.760 um (224,712 um2, over the locked goal of 216,650 um2 by 3.7%), narrower 599.616 x 352.274 um (211,230 um2), partitions of 247.914 x 166.860 um; the earlier 587.412 x 367.200 um met the goal with the partition at 52.9% | flow/bfc_top/config.mk, runs/part-north-row.rst |
| Channels between partitions | at most 12 um | 11.958 um (vertical) and 11.976 um (horizontal) after the floorplan's step back onto the snap grid (12.006 and 12.024 um before); the own check holds the planned 12.000 um exactly and fails | `make measure-channels` on the thirteenth and fourteenth passes' global routes, runs/top-twelfth-pass.rst, signoff/pending |
| North strip | 6% of the height, free | kept free; the keep-out check passes on the fourth pass's placement | `make floorplan-check-top`, runs/top-fourth-pass.rst |
| Top placed, floorplan targets | utilization 54% of the top's own area, keep-outs, pin sides, macros, chains | RTL of ec24216 (132 scan ports) on the partition's clock-tree views of 2d1cdc0: **58.4%** (13,129 um2 of cells, 289 of taps, 7,412 of macros over 35,663 um2), over the check's 57%; the other 18 items pass (58.5% on the RTL of 23a4474). Thirteenth pass, before the RTL changes: 54.0% | `make floorplan-check-top` on the placement of ec24216 (runs/part-relayout.rst, section 6) and of 2e12177 plus the build stores' move (runs/top-outlier-stack.rst); runs/top-twelfth-pass.rst |
| Top placed timing | within 5% of 1.0 ns | fifteenth pass: placement repair ends at +12.4 ps; thirteenth pass +37.9 ps | detailed placement's repair log, runs/top-clock-spine.rst, runs/top-twelfth-pass.rst |
| Top after the clock tree | setup and hold met | RTL of 23a4474 on the partition's clock-tree views: the flow's repair ends at setup -47.1 ps (2 endpoints, an egress output register's gate enable) and hold met, with 2,175 hold buffers, 772 of them on `in_data`, where the 5% on-chip variation on about 880 ps of clock insertion leaves 120 ps between the port budget's reference register (early) and the input slots (late); timed as sign-off times the functional mode, setup -93.1 ps and hold -32.6 ps (placement parasitics). Seventeenth pass, before the RTL changes, on the finished partition's views: setup -4.6 ps and hold -12.9 ps | the tree stage's log and a scratch timing run, runs/top-outlier-stack.rst; runs/top-seventeenth-pass.rst |
| Top global route | no overflow before detailed routing | RTL of 23a4474, clock-tree views: 10,218 units after 5 rounds, 2,003 after 10 (91 in the east column) 3,428 after 20, nearly all horizontal over the east partitions and in the horizontal channel, 981 after 35 and 87 at the end of 40 (24 in the east column) (10,757 after 10 with the build stores at the top of the outer stack, 21,944 with the outlier stores there); seventeenth pass, before the RTL changes: 20 units after 40 rounds (2,318 after 10), detailed routing started on it | runs/top-outlier-stack.rst, runs/top-seventeenth-pass.rst |
| Partition placed timing | within 5% of 1.0 ns | RTL of ec24216, flow of aec95ae (split buffers ahead of global placement): placement repair +1.7 ps, setup met after the tree (+0.66 ps) and hold met with placement parasitics; on global-route parasitics -137.6 ps before repair and -2.8 ps after the setup repair there, hold -68.7 ps when that run was stopped in its hold repair (-322.3 ps at the tile buffers' write data before the split buffers moved ahead of placement); floorplan of fbfb84d (wider channel mouths): setup met after the tree (+2.2 ps), hold met, placement parasitics; RTL of 2dfcd31 on the floorplan before: setup met after the tree (+1.7 ps) and hold +15.0 ps with placement parasitics, -109 ps with global-route parasitics (achievable period 1,109 ps, no repair there); earlier RTL routed -251.1 ps at SS in R3, -66.5 ps after the ECO stage (sign-off) | runs/part-relayout.rst (section 9), runs/part-routed.rst, runs/clean-signoff.rst |
| Partition utilization | 50% | 51.8% placed on the RTL of ec24216 (10,044 um2 of cells, 63 of taps, 10,861 of macros over 40,476 um2); 50.6% on the RTL of 2dfcd31 | `make floorplan-check-part` on the placement of ec24216, runs/part-relayout.rst |
| Routing, GDS, extraction | both levels routed, clean | partition on the RTL of 2dfcd31: global route 239 units, detailed route stalled at 188 markers after 23 passes and stopped; global route 43 units with the wider channel mouths of fbfb84d, not yet routed (runs/part-relayout.rst, sections 2 and 5); partition on the RTL of 7d19594 at 50%: global route 251 units of overflow; detailed route to the router's end (57 passes, 3 shorts at codebook 0's pins), then four ECO rounds on the routed database, the last router pass at 0 violations, DRC and LVS clean (runs/part-north-row.rst, sections 5, 6 and 8); partition on the RTL of ec24216: global route without overflow, detailed route bounded at 28 passes, 27 markers at its end (runs/part-relayout.rst, section 7); with the read multiplexer spread and the split buffers ahead of placement (aec95ae) global route 56 units in one column of gcells after 60 rounds, not detailed-routed (section 9); top: seventeenth pass globally routed to 20 units of overflow, detailed routing started (runs/top-seventeenth-pass.rst); both levels last streamed to GDS and extracted by `make signoff` from a clean checkout of 15ca6e2 | runs/part-north-row.rst, runs/top-seventeenth-pass.rst, runs/clean-signoff.rst |
| Setup and hold at SS and FF, extracted; IR drop; DRC, LVS | limits files | partition, RTL of 7d19594 after four ECO rounds: setup -5.3 ps at SS (2 endpoints), hold met at every corner, IR drop, DRC and LVS pass; open: setup, clock slew 71.5 ps at 16 pins (TT), slew over 0.32 ns at 625 pins and capacitance at 1 pin (SS); SIGNOFF OPEN with 25 checks passed, once the two pending rows that nothing failed under any more were removed (runs/part-north-row.rst, section 8); top fifth pass: setup -1,317.4 ps at SS, hold -180.4 ps at SS, drop 12.2% (share 2.2%), DRC 3,646 markers, LVS 1,030 shorts, SIGNOFF FAIL with 17 checks passed; top sixth pass: setup -591.9 ps, hold -264.8 ps, 25,642 router violations | `signoff run signoff/bfc_part.toml --record` on the fourth ECO round (flow of 94c025f), runs/part-north-row.rst; `make signoff` on a clean checkout of 15ca6e2, runs/clean-signoff.rst; runs/top-sixth-pass.rst |
| Clock arrival, partitions against the top's flops | same mean arrival | fifth pass, flat: partitions' port registers 131 to 144 ps after the top's (limit 50), spread 169 ps; sixth pass 103 to 121 ps (slow). The cause was views timed without their SPEF read back (223.5 ps of partition insertion delay where sign-off sees 373.5 ps); the trunk is now balanced to the measured 373.5 ps, not yet measured routed | `make measure-clock-arrival` in the clean-checkout run, runs/clean-signoff.rst; runs/top-seventh-pass.rst |
| Flat timing across the partitions' edges | setup and hold met | slow: setup -500.6 ps (broadcast copy to a partition), hold -86.1 ps (broadcast copy to a partition); fast: hold -90.2 ps across the edge; whole design setup -1,317.4 ps, hold -136.4 ps at fast | `make flat-timing` in the clean-checkout run, runs/clean-signoff.rst |
| `signoff --early` | passes | partition on its placed database (placement with taps, exceptions, constrained, sdc) and top on its synthesized netlist pass, on the outline at 50% | `.ci/run` with an empty HOME on a clean checkout of 8e1db77 (21 min 12 s beside the partition's flow on 12 threads) |

## RTL freeze

The RTL was frozen at commit 1197d41 and has changed three times since,
each from a sign-off failure or a review: the register copies that
synthesis merged are kept apart and the merge's pointers packed, so that
the `rtl` check can pair every flip-flop (5703a48, runs/top-rtl-check.rst);
the register port's documents and one comment (5f2a2a4); and the outlier
record path, which travels with its tile through the tile buffers so that
5% outliers no longer limit the input (reviewed in doc/design_review.rst,
section 3, before its RTL). The RTL is frozen again at 7d19594, which
merges the record path. The top's ninth and tenth passes and the
rebuilt partition take its netlists.

Verification of the top level then found four faults of function and of
requirement 4, and the RTL changed for them (doc/design_review.rst,
section 4): `STATUS.busy` counts a beat entering a partition (8c5fd83),
the partition ingress admits beats by the write queue's real bound
(8c5fd83), the egress reads a tile's records four slots a cycle from
queues spread over the four outlier stores (bc699c2) and returns a tile's
admission credit when its last word is transferred (b8fb201), and a lane
histogram's readout claims its read port first while symbols that meet
touched words in claimed cycles are held in slots of the words (6b85c07,
after a first scheme with one held bit a word, 7be6933). The
layout figures below that name 7d19594 or an earlier pass are of the RTL
before these changes. The partition has been placed and globally routed
on the new RTL (runs/part-relayout.rst), and the top globally routed on
the partition's clock-tree views (runs/top-outlier-stack.rst); neither is
detailed-routed.

The outline was redone by the specification's rule on the new netlists.
The placed partition filled 52.9% of the earlier core, so at 50% it
needs a core of 40,476 um2, and the partition is now 247.914 x 166.860 um
(49.9% placed). With the top's own cells of the ninth pass at 54%, the
rule gives a base outline of 599.616 x 374.760 um (224,712 um2), which
misses the locked goal of 216,650 um2 by 3.7%, and a narrower one of
599.616 x 352.274 um (211,230 um2). The earlier outline (587.412 x
367.200 um) met the goal only with the partition at 52.9%, and no
partition floorplan in it came below 10,000 units of global-route
overflow (runs/part-north-row.rst). The late change's own goal in
`signoff/bfc_top_narrow.toml` follows the rule at this freeze.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only
lock,design,bench,coverage` at the partition, and the flow through placement
of `bfc_part` with the floorplan, scan and constraint checks and `signoff run
--early` at both levels (the top on its synthesized netlist). Other targets:

| Target | Result |
|---|---|
| `make eco-part` | timing repair on the routed partition (`scripts/eco.tcl`), into `5_4_eco.odb`, which the finish stage reads |
| `make finish-part` | the partition to GDS, one database a stage under `build/bfc_part/` |
| `make abstract-part` | the partition's LEF and one Liberty view a corner, each from its own session (`PART_VIEWS=cts` writes them from its clock tree) |
| `make finish-top` | the top on the partition's views, to GDS under `build/bfc_top/` |
| `make signoff` | every level to GDS, `signoff run` at each level and the project's own checks below |
| `make bumps` | the IR feed points under the bump array, from the top's grid |
| `make finish-narrow`, `signoff-narrow` | the narrower revision from the base top's final database, and its sign-off with the pin comparison (runs/top-narrow.rst) |
| `make handoff` | each revision's database, GDS, LEF, Liberty and SPEF of three corners, netlist, SDC and pin order under `build/handoff/`, with the partition's views (doc/integration.rst) |

A stage of the flow is redone when the content of its inputs changes
(`scripts/stages.py`), not their dates, so a fresh checkout keeps a build.

The project's own checks cover what `signoff` does not. Each is seen to
fail on a bad input kept in `tests/cases/`.

| Target | Check |
|---|---|
| `make floorplan-check` | utilization, keep-outs, pin sides and layers, macro orientation, chains, routing layers of a placed level |
| `make constraints-check`, `constraints-check-top` | unconstrained endpoints, unmatched constraints, clock gates held open and untimed scan inputs in each mode and in the flow's reading of the functional SDC; `make constraints-cases` runs it on the old shift and functional SDC files in `tests/cases/constraints` |
| `make handoff-check` | each hand-off SDC file read alone: no sourced file, variable or test of the environment, and the mode's case analysis present |
| `make scan-shift-part`, `scan-shift-top` | a pattern shifted through every chain in simulation |
| `make four-state` | no control output unknown after the resets (Icarus, four-state, on the RTL or with `FOUR_STATE_NETLIST` and `FOUR_STATE_PART_NETLIST` on the netlists, about 20 minutes) |
| `make measure-utilization`, `measure-channels`, `measure-slvt` | utilization by the specification's definition, channel widths and strip, SLVT share |
| `make flat-timing`, `measure-clock-arrival` | setup and hold across the partitions' edges with both netlists and their parasitics, and clock arrival at port registers across levels |
| `make compare-pins`, `compare-pins-cases` | every kept pin of the narrower revision against the base, from both databases and both LEFs, and none in the strip |

`build/` holds everything built; make rebuilds it from committed files.

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.11. The ASAP7 platform of
the flow scripts provides cells, SRAM macros and rules; none of its files
are copied here.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `bfc_sram_*`, `bfc_clock_gate`, `bfc_sync`, `bfc_reset_sync` |
| `sim/` | the project's own behavioural models of the SRAM macros and of the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model: quantizer, compressor, decoder, builder, workload |
| `tests/` | model self-test, unit tests of the units, generated case files in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library: setup, floorplan, pins, power grid, placement and clock files per level |
| `scripts/` | the project's own checks (floorplan, constraints, cell count, timing report) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |

## Open items

The design is **not signed off**. The RTL changed after the last layout
(see the RTL freeze), so neither level has a routed database of the
current RTL. The last finished layouts are the partition's fourth ECO
round on the RTL of 7d19594 and the top's clean-checkout run of 15ca6e2.
The partition's detailed route on the RTL of ec24216 ended at 27 markers,
all where the flow held the tile buffers' read multiplexer at one x, and
the first ECO round's router on it did not converge (runs/part-relayout.rst,
section 7). The flow now spreads those cells, makes the split buffers at
the channel mouths ahead of global placement, repairs timing after global
routing and cuts 21 chains after the tree (aec95ae, 7b479ba; sections 9
and 10); it was started again from synthesis on these changes and has not
yet reached detailed routing. The top's global route on the partition's
clock-tree views stays over capacity in horizontal bands over the east
partitions (section 8). The last sign-off runs are of the RTL of
7d19594: the partition's on its fourth ECO round (SIGNOFF OPEN, 25 checks
passed; open: setup -5.3 ps, clock slew, slew; runs/part-north-row.rst,
section 8) and the top's the clean-checkout run of 15ca6e2 (SIGNOFF FAIL,
runs/clean-signoff.rst). Every miss stands in `signoff/pending` with its
figure and cause. The shift constraints now time every register behind a
clock gate (6493d70), so shift-mode hold on those registers has not been
signed off at either level; on the clock-tree databases the top's shift
setup is met since 7057545 and its shift hold misses by 32.8 ps at the
west pass-through stage (runs/top-shift-timing.rst).

- **Top on the new RTL.** With the outlier stores in the inner stack of
  the east column, facing its logic, and the build stores at the foot of
  the outer stack, the top's global route on the partition's clock-tree
  views gives 2,003 units after 10 rounds (2,318 before the spread record
  queues), 91 of them in the east column, where the stores' old places
  left 21,944 (runs/top-outlier-stack.rst; doc/design_review.rst, R30).
  The later rounds converge more slowly than before: 3,428 units after
  20 and 981 after 35, on M6 rows over the east partitions and in the
  horizontal channel, and the route ends at 87 units after 40 rounds,
  where the seventeenth pass ended at 20.
  The top's own cells fill 58.5% of its area, over the floorplan check's
  57%, after the egress's deeper chunk queues. After the clock tree the
  5% on-chip variation on about 880 ps of clock insertion costs two hold
  buffers on each `in_data` bit, and the outlier stores' write data miss
  setup by up to 93 ps in the sign-off reading. These figures are of the
  top's netlist before the partitions' 21st scan chain, which adds four
  scan ports (ec24216). The top is still to be laid out on the finished
  partition's views.
- **Partition relayout.** The lane histograms' slots (6b85c07) added
  logic and 384 flops, so the partition has 21 scan chains (ec24216) and
  places at 51.8%. Global placement runs at a target density of 0.75 with
  a 40% density screen over the band between tile buffer 2's mouth and
  codebook 0's corner (runs/part-relayout.rst, section 6). The detailed
  route of that placement ended at 27 markers, all in one spot of the
  read multiplexer (section 7), whose cells are now spread between their
  middle pins. Read on global-route parasitics, setup then missed by
  322.3 ps at the tile buffers' write data, whose buffers the
  timing-driven placer had strung through the ring before the split
  buffers existed. With the split buffers made ahead of global placement
  it reads -137.6 ps, and the flow's repair there reached -2.8 ps, but the
  global route ends at 56 units in one column of gcells at the west edge
  of tile buffer 3's channel mouth, cause not found, and the hold repair
  that followed ran over an hour and was stopped (section 9). No routed
  partition of the current RTL exists yet.
- **Requirement 4 above 196.5 output bits a beat.** The output stages hold
  30 blocks of 16 rows. The egress gives a chunk after the oldest a block
  while the chunks after the oldest hold at most 21, so no encoder waits
  while a tile's chunks take at most 26 blocks, which is 196.5 output bits
  a beat without records, and on long runs of denser data the input falls
  below 24 values a cycle. A chunk's length word leads it, so the four
  chunks of a tile, which complete together at one beat a cycle, stay in
  the stages whole. At 256 output bits a beat they take 503 rows, and the
  two output stages of requirement 3 leave 480 for chunks, so no
  allocation meets requirement 4 above 244.5 bits a beat (specification,
  section 12.3, condition 3). This conflict between requirements 3 and 4
  stays open. The cases of the worst run, up to 201 output bits a beat
  with records, keep 24 values a cycle.
- **Code latency on built data.** A lane histogram's readout claims its
  read port first, and only a word whose seven slots are full takes a
  claimed cycle from it, at most 9 cycles a lane and tile. A bank therefore
  returns within 286 cycles of its tile's last symbol for any data, well
  before its reuse, but the merges wait for all 24 lanes, so data built to
  spend full slots in every lane in turn could delay a code by up to 216
  cycles, 109 beyond the 1,536-cycle target at the builder's stage bounds
  (specification, section 12.4). The unit test's slot attack loses 41
  cycles in one partition. At the top the bench's `latency` run (selected
  by hand, not among the twelve runs) fills slots in all 24 lanes and
  spends them lane after lane. No pattern of its 1,260 variants delayed a
  tile from idle by more than 43 cycles, and a build with probes on the
  partitions' histogram and codebook ports saw every code complete within
  1,138 cycles. Back to back, a tile's first word left up to 1,549 cycles
  after its last beat, 2 cycles after the previous tile's last word
  (tb/README.rst, section 7). The bound of 216 is not shown to be reached
  or excluded.

- **Top routing.** The seventeenth pass, the first on the finished
  partition's views, ends global routing at 20 units of overflow in 16
  gcells (one wire over each) after 40 negotiation rounds, with M6 keeping
  a tenth of its tracks back (the other layers a quarter); after 10 rounds
  it stood at 1,413, and the sixteenth pass at 1,259. Detailed routing was
  started on it, against the rule of a global route without overflow,
  since another global route would have taken three to four hours; its
  passes ended at 67,369, 22,281 and 19,837 violations, and it had not
  finished when this state was committed
  (runs/top-seventeenth-pass.rst). Region-wise reserves
  (`set_global_routing_region_adjustment`) gave M6 4.9 times its tracks in
  a probe and are not used.
- **Top timing and clock tree.** The core clock has a trunk of the
  project's own to the channels' crossing and a tree of eight taps in each
  column, and the tree builder works only below the taps; the top's
  registers are balanced to the partitions' port registers. On the
  finished partition's views (port registers at 448.6 ps at SS) the target
  is 796.7 ps, and the seventeenth pass's registers stand at 728.3 to
  792.3 ps after two balance rounds; after the tree setup is -4.6 ps and
  hold -12.9 ps at one SRAM input (the Huffman queue store's write data),
  with placement parasitics. `fab_clk` stays on the tree builder's tree
  (534 to 625 ps on the sixteenth pass); the same structure for it stopped
  the repair after the tree with ORD-2018, cause not found. A repair stage
  on the routed top (`make eco-top`, the partition's ECO script) exists and
  has not run. Routed figures are still the sixth pass's (setup -591.9 ps,
  hold -264.8 ps, runs/top-sixth-pass.rst).
- **Top power grid.** The grid now carries the partitions' current (M8 and
  M9 straps of 2 um every 6 um, M7 every 4 um, M6 straps of the partitions'
  own every 2.7 um, SRAM straps on M5). On the sixth pass's placement
  sign-off's IR script reads 14.0 mV (2.01%, share 2.2%) where it read
  85.2 mV (12.2%); sign-off's own IR check needs a routed top and has not
  run on it. The denser grid takes 18% of M6's and 26% of M7's routing
  resources.
- **Partition.** On the RTL of 7d19594 the partition takes the outline
  at 50% (247.914 x 166.860 um); global routing ends at 251 units of
  overflow and the detailed router ran to its own end in 57 passes
  (runs/part-north-row.rst, section 5). Four ECO rounds on the routed
  database (scripts/eco.tcl, `make eco-part`) took setup from -199.6 ps
  to -94.8, -42.6, -23.5 and -10.3 ps in the stage's own timing, hold from
  -20.1 ps to +7.8 ps, and the router's 3 shorts at codebook 0's pins to
  none: repair, then swaps of hold buffers that met hold by a wide margin
  on near-critical setup paths, and a last repair by cells of the same
  footprint (section 8). Its sign-off run after the fourth round misses
  setup by 5.3 ps at 2 endpoints (the synchronized reset register to
  g_hist[5]'s clock-gate enable), clock slew at 16 pins (71.5 ps at TT)
  and the slew limit at 625 pins (scan inputs and enables); hold, DRC,
  LVS, IR drop, port skew, mutants, gate-level simulation, `rtl` and
  equivalence pass. Slew repair in the ECO stage stopped with RSZ-0074.
  The partition's views were not written again, so the top still rests on
  the first round's views.
- **Outlier rate.** The record path that travels with its tile is in the
  RTL (see the RTL freeze). At 5% outliers the bench's `outliers5` run
  takes 24.000 values a cycle with every tile decoded (9.954 on the RTL
  before it), and its groups of half-raw runs and of spikes at 9.4%
  outliers take 24.000 too. The model states 23.918 and 23.676 values a
  cycle for 5% outliers in clustered bursts and in dense runs of outliers
  only, where the space check and the tile buffer's write port limit the
  rate (specification, section 12.3).
- **Tests.** One top mutant (`bucket_read_done`) survives the top's
  bench, argued in tb/README.rst. The partition's draw on the histogram
  with slots catches 26 of 30 with the top's bench alone (bench of
  10dbc08), as a release needs. Two of its survivors in the slot logic (an
  empty slot's valid bit in the terms of bins 2 and 3) are equivalent by
  reasoning. The slot level bit that moved only the readout's timing is
  caught by the filled pair at the end of `test=worst`.
  The reset runs of the fabric and register clocks share one bench run
  (`rst_fab_reg`), since a bench may have twelve runs. `test=worst`
  measures the code latency at the ports as at most 1,435 cycles to a
  tile's first output word (it fails above 2,048); the latency to the last
  codebook write (1,536 allowed) cannot be measured at the ports, and the
  bench may not probe inside the design. The four-state simulation passes
  on the RTL and on the netlists at da54a34; the memory models treat an
  unknown enable as inactive, which can hide an unknown.
- **Register port.** `reg_rst_n` must be driven from a `reg_clk` register
  (doc/interface.rst); an acknowledge from the synchronizer's first
  stage is now caught by the unit test (tests/cases/regs), and the
  specification no longer places a synchronizer of the core reset in
  `reg_clk`, since a request meeting a core in reset is answered there. `answer_toggle` in `bfc_regs` duplicates `request_seen` and is
  merged by synthesis, which left one synchronizer stage without a partner
  in the `rtl` check's failing runs (runs/top-rtl-check.rst).
- **Utilization.** The top's own cells fill 58.5% of their area at
  placement on the current RTL, over the check's 57%; they grew to 62.1%
  in the fifth pass's final database, and no final database has been
  measured since.
- **Narrower revision.** Its scripts, sign-off configuration, pin
  comparison and hand-off targets exist (runs/top-narrow.rst); on the
  sixth pass's base it reached global route with 104,779 units of
  overflow. It is not routed.
- **CI.** `.ci/run` passed in 21 min 12 s from an empty clone and an empty
  HOME at 8e1db77, beside the partition's flow on 12 threads (17 min 32 s
  at aec95ae). Its mutation run gives 30 of 30 and 19 of 20.
