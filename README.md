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

![top level after global placement and buffering; detailed placement still fails on one cell](runs/bfc_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
description [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Targets and measured results

Figures name the commit or the run record behind them. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty,
ideal clocks and placement parasitics, since nothing is routed yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Values accepted a cycle, workload | 24 | 24.000 (4,096 beats in 4,096 cycles) | `signoff --only bench` at 8753ea8, runs/bench-histogram-readout.rst |
| Error bound after decoding | every value within 1/(2R) | all values of all twelve bench runs within the bound, raw values bit-exact | bench at 8753ea8 |
| Worst-case rate | derived in the specification (section 12) | 24.000 on the worst-case data, which does not reach the derived bound | bench `test=worst` at 8753ea8 |
| Pass-through latency | 2 `fab_clk` cycles | 2, checked in every run | bench at 8753ea8 |
| Mutants caught | 26 of 30 and 14 of 20 | bars met, one survivor (tb/README.rst) | `signoff --only mutants` at 8753ea8 |
| Cells, partition | 24,000 (estimate) | 60,989 and 4,809 buffers | runs/trial-synthesis.rst |
| Cells, top's own | 17,000 (estimate) | 87,257 (86,900 at the first synthesis), over the size bar of 51,000 | runs/trial-synthesis.rst |
| Partition utilization | 50% | 52.4% placed | build of 934f7cb, `make floorplan-check` |
| Partition placed timing | within 5% of 1.0 ns | WNS +75 ps, TNS 0, hold -1.2 ps before the tree | build of 934f7cb, scripts/report_timing.tcl |
| Top placed timing | within 5% of 1.0 ns | not measured: detailed placement fails on one cell left under a partition (DPL-0036), and the partition's timing view, written before its clock tree, makes top paths through it meaningless | runs/top-outline.rst |
| SLVT share | at most 32% | partition 24.3% of synthesized cells; top not measured | build of 934f7cb |
| Scan chains | one domain, at most 512 flops | partition: 20 chains of 483 to 484 flops; top: 48 chains of its own, not yet stitched on a legal placement | `make floorplan-check` |
| Outline | 1.6:1, partitions at 50%, top's own at 54% in the narrower outline | base 594.4 x 371.5 um (220,823 um2), narrower 594.4 x 349.2 um (207,574 um2); top's own area at 54.5% in the trial placement | runs/top-outline.rst |
| Channels between partitions | at most 12 um | 12 um | flow/bfc_top/floorplan.tcl |
| North strip | 6% of the height, free | kept free in the top floorplan (keep-out check passes on the trial placement) | `make floorplan-check` |
| Port budgets and constraints | limits files | `signoff --early` passes lock, placement (taps), sdc, constrained and exceptions on the placed partition | build of 934f7cb |
| Setup and hold at SS and FF, extracted | no negative slack | not run | |
| Static IR drop | 0.8% partition, 2.2% top | not run | |
| DRC, LVS, antennas | clean | not run | |

The design is **not signed off**. The partition is placed and meets placed
timing; the top is globally placed but not yet legal. Clock trees, routing,
GDS, extraction and the full `signoff run` at each level have not been run;
what is open is listed under [Open items](#open-items) and in
`signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at the top and `--only lock,design,bench` at the partition, and the flow
through placement of `bfc_part` with the floorplan, scan and constraint
checks and `signoff run --early` at both levels. Other targets:

| Target | Result |
|---|---|
| `make place-part` | partition synthesized, floorplanned and placed, one database a stage under `build/bfc_part/` |
| `make abstract-part` | the partition's LEF and one Liberty view a corner, each from its own session |
| `make place-top` | the top on the partitions' abstracts, to placement under `build/bfc_top/` |
| `make floorplan-check` | the placed levels against the floorplan and scan targets |
| `make constraints-check` | unconstrained endpoints and unmatched constraints in each mode |

`build/` holds everything built; make rebuilds it from committed files.

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout and Python 3.11. The ASAP7 platform of the flow scripts
provides cells, SRAM macros and rules; none of its files are copied here.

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

- **Top placement.** Detailed placement of `bfc_top` fails on one cell left
  under a partition: the south scan pins lie under the south-west partition,
  which sits on the core's bottom edge, so buffers on those nets have no row.
  A band of rows below the south partitions, or scan pins only in channels,
  is the next change (runs/top-outline.rst).
- **Area.** Both levels are well over their estimates; the top's synthesized
  netlist (87,257 cells) is over its size bar. `bfc_egress` and `bfc_huff`
  are the next work on area (runs/trial-synthesis.rst).
- **Top scan chains.** The top now carries 48 chains of its own (44 on
  `clk`, 3 on `fab_clk`, 1 on `reg_clk`), room for about 22,500 `clk` flops
  at 512 a chain; they are not yet stitched on a legal placement.
- **Partition timing view.** The partition's Liberty views are written from
  the placed database, before its clock tree, so top-level timing through
  the partitions is not meaningful yet.
- **Outlier rate.** At 5% outliers the 384-record stores limit the input to
  at most 11.3 to 16.4 values a cycle (specification, section 12), the open
  case of the design review.
- **Mutation survivor.** One mutant of `bfc_huff_depth` survives
  (tb/README.rst).
- **Not built yet.** Clock trees, routing, GDS, the partition's routed
  views, the narrower revision, the scan shift simulation, the four-state
  simulation, flat timing and coverage.
- **CI time.** The flow part of CI places the partition and synthesizes the
  top for the early check, about 40 minutes at four threads, over the
  20-minute aim.
