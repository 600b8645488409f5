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

![placed top level](runs/bfc_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
description [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Targets and measured results

STATUS_TABLE

The design is **not signed off**. Routing, GDS, extraction and the full
`signoff run` at each level have not been run yet; what is open is listed
under [Open items](#open-items) and in `signoff/pending`.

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

OPEN_ITEMS
