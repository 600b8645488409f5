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
| Values accepted a cycle, workload | 24 | 24.000 (4,096 beats in 4,096 cycles) | `signoff --only design,bench,coverage` at 21b7a0a |
| Error bound after decoding | every value within 1/(2R) | all values of all twelve bench runs within the bound, raw values bit-exact | bench at 21b7a0a |
| Worst-case rate | derived in the specification (section 12) | 24.000 on the worst-case data, which does not reach the derived bound | bench `test=worst` at 21b7a0a |
| Pass-through latency | 2 `fab_clk` cycles | 2, checked in every run | bench at 21b7a0a |
| Coverage | 90% of lines and branches | top 100% lines, 100% branches; partition 100% lines, 99.2% branches (before the last merge and egress change) | `signoff --only coverage`, tb/README.rst |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20 with one survivor (`bfc_huff_tree.sv:557`, `bucket_read_done` stuck at 0), which no port can show from the all-ones start of the mutation runs (tb/README.rst); partition 29 of 30 and 19 of 20, five of its catches by the partition's own port-level bench, which a release does not count (24 of 30 without it) | `signoff run --only lock,design,bench,mutants` at e22572e's bench (top), `signoff run` on R3, runs/part-routed.rst; tb/README.rst |
| Cells, partition | 24,000 (estimate) | 60,989 and 4,809 buffers | runs/trial-synthesis.rst |
| Cells, top's own | 17,000 (estimate), size bar 51,000 | 56,108 (87,257 before the area work), over the bar | runs/top-area.rst |
| SLVT share | at most 32% | partition 19.3% of cells, top 9.0% of cells, final databases | `make measure-slvt` in the clean-checkout run |
| Scan chains | one domain, at most 512 flops | partition 20 chains of 483 to 484 flops; top 128 chains (48 of its own, 81 to 342 flops, and the partitions' 80) with 15,724 own flops; every chain shifted in simulation on the final databases | `make scan-shift-part`, `make scan-shift-top` on R3 and the fourth pass |
| Outline at RTL freeze | 1.6:1, partitions at 50%, top's own at 54% in the narrower outline | base 587.412 x 367.200 um (215,698 um2), narrower 587.412 x 345.168 um (202,756 um2), from the third pass's measured placed area | flow/bfc_top/config.mk, runs/top-fourth-pass.rst |
| Channels between partitions | at most 12 um | 12.000 um by construction | flow/bfc_top/floorplan.tcl, `make measure-channels` |
| North strip | 6% of the height, free | kept free; the keep-out check passes on the fourth pass's placement | `make floorplan-check-top`, runs/top-fourth-pass.rst |
| Top placed, floorplan targets | utilization 54% of the top's own area, keep-outs, pin sides, macros, chains | 55.3% (12,439 um2 of cells, 290 of taps, 7,412 of macros over 36,444 um2); all 14 items pass | `make floorplan-check-top` on the fifth pass at 275199f, runs/top-fifth-pass.rst |
| Top placed timing | within 5% of 1.0 ns | WNS -1.0 ps, TNS -1.0 ps (one endpoint, `u_ingress` `beat_scale` to `u_part0` `in_scale`), hold +8.0 ps, on the partition's post-ECO views | `scripts/report_timing.tcl` on the fifth pass's `3_place.odb` at 275199f, runs/top-fifth-pass.rst |
| Top after the clock tree | setup and hold met | sixth pass (gate-copy enables rebuilt): setup -180.6 ps, TNS -8.4 ns, hold -28.0 ps at SS with placement parasitics, against -1,068.8 ps and -144.8 ns in the fifth pass | runs/top-sixth-pass.rst |
| Partition placed timing | within 5% of 1.0 ns | +34.5 ps placed (R2); routed and extracted -251.1 ps at SS in R3, -66.5 ps after the ECO stage (sign-off) | runs/part-routed.rst, runs/part-eco.rst, runs/clean-signoff.rst |
| Partition utilization | 50% | 52.1% placed (R2), 53.9% in R3's final database (sign-off's figure) | `make floorplan-check-part` on R2, `signoff run` on R3, runs/part-routed.rst |
| Routing, GDS, extraction | both levels routed, clean | partition after its ECO stage: 7,796 router violations in sign-off's count; top fifth pass: global route 16,502 units, 24,036 violations after 2 passes; both streamed to GDS and extracted by `make signoff` from a clean checkout | runs/clean-signoff.rst |
| Setup and hold at SS and FF, extracted; IR drop; DRC, LVS | limits files | partition (after ECO): setup -66.5 ps at SS, hold -27.8 ps at FF, drop 1.09% (share 0.8%), DRC 313 markers, LVS 68 shorts, SIGNOFF FAIL with 19 checks passed; top fifth pass: setup -1,317.4 ps at SS, hold -180.4 ps at SS, drop 12.2% (share 2.2%), DRC 3,646 markers, LVS 1,030 shorts, equivalence, gate-level workload and power pass, SIGNOFF FAIL with 17 checks passed (crossings mended since); top sixth pass (committed tree stage): setup -591.9 ps at SS, hold -264.8 ps at SS, 25,642 router violations, crossings 9 of 9, DRC, LVS and IR not run on it | `make signoff` on a clean checkout of 15ca6e2, runs/clean-signoff.rst; `signoff run --only parasitics,corners,slack,clocks,electrical,routing,crossings,equiv` on the sixth pass, runs/top-sixth-pass.rst |
| Clock arrival, partitions against the top's flops | same mean arrival | final databases, flat: partitions' port registers 131 to 144 ps after the top's (limit 50), spread 169 ps | `make measure-clock-arrival` in the clean-checkout run, runs/clean-signoff.rst |
| Flat timing across the partitions' edges | setup and hold met | slow: setup -500.6 ps (broadcast copy to a partition), hold -86.1 ps (broadcast copy to a partition); fast: hold -90.2 ps across the edge; whole design setup -1,317.4 ps, hold -136.4 ps at fast | `make flat-timing` in the clean-checkout run, runs/clean-signoff.rst |
| `signoff --early` | passes | partition on its placed database (placement with taps, exceptions, constrained, sdc) and top on its synthesized netlist pass; the partition's R2 placement passes too | CI flow on a clean checkout of cc2c417; R2 placement, runs/part-routed.rst |

## RTL freeze

The RTL is frozen at commit 1197d41. Its last changes were made for the
paths of the fourth pass's placed top and its clock tree: the ingress's
slot gates and admission from registers, the egress's output-stage write
port from registers, the builder's and merge's deep logic split over more
register stages (latency bound 1,415 cycles), and a broadcast register per
partition (runs/top-fifth-pass.rst). The outline above stays as derived
from the third placement's measured area by the specification's
floorplan rule (doc/plan.rst, section Sizes and margins): the frozen RTL's
placement measures the top's own utilization at 55.3% in the base outline,
within the floorplan check's window.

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

A stage of the flow is redone when the content of its inputs changes
(`scripts/stages.py`), not their dates, so a fresh checkout keeps a build.

The project's own checks cover what `signoff` does not. Each is seen to
fail on a bad input kept in `tests/cases/`.

| Target | Check |
|---|---|
| `make floorplan-check` | utilization, keep-outs, pin sides and layers, macro orientation, chains, routing layers of a placed level |
| `make constraints-check` | unconstrained endpoints and unmatched constraints in each mode |
| `make scan-shift-part`, `scan-shift-top` | a pattern shifted through every chain in simulation |
| `make four-state` | no control output unknown after the resets (Icarus, four-state, on the RTL or with `FOUR_STATE_NETLIST` and `FOUR_STATE_PART_NETLIST` on the netlists, about 20 minutes) |
| `make measure-utilization`, `measure-channels`, `measure-slvt` | utilization by the specification's definition, channel widths and strip, SLVT share |
| `make flat-timing`, `measure-clock-arrival` | setup and hold across the partitions' edges with both netlists and their parasitics, and clock arrival at port registers across levels |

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

The design is **not signed off**. Both levels are routed and streamed to
GDS and have been through the full `signoff run` in both modes (SIGNOFF
FAIL at both); flat timing and the clock arrival across the levels have
been run on the final databases. Every miss stands in `signoff/pending`.

- **Top routing.** Global routing ends at about 16,500 to 17,000 units of
  overflow, most of it in the horizontal channel's east half, where the
  ingress's tile records were placed, and the detailed router is bounded to
  two passes, which leave about 25,000 violations; the fifth pass's LVS
  finds 1,030 shorts and its DRC 3,646 markers from them
  (runs/clean-signoff.rst, runs/top-sixth-pass.rst). The grid's M6 to M7
  via arrays also break V6 spacing (44 markers).
- **Top timing.** With the gate-copy enables rebuilt before the tree, the
  routed top misses setup by 591.9 ps at SS (1,208 endpoints, outlier
  store 2's write data and the pass-through bus) and hold by 264.8 ps at
  the input slots (`in_data`), where the slots' clock also breaks the
  pulse width (runs/top-sixth-pass.rst). DRC, LVS and IR were not run on
  the sixth pass. In flat timing of the fifth pass the partitions' port
  registers were clocked 131 to 144 ps after the top's, and the broadcast
  copies miss hold into the partitions by 86 to 90 ps.
- **Top power grid.** The static drop reaches 12.2% on VDD inside
  `u_part2` against the top's 2.2%.
- **Partition routing and timing.** The ECO stage, in the partition of
  record, takes setup to -66.5 ps and hold to -27.8 ps in sign-off but
  leaves 7,796 router violations, 313 DRC markers and 68 LVS shorts,
  because it routes again every net whose cells changed, threshold swaps
  included, and restarted the router after a pin-access error
  (runs/part-eco.rst, runs/clean-signoff.rst).
- **`make signoff`** ran from a clean checkout of 15ca6e2 in 3 h 37 min
  with the build cache holding the earlier stages (runs/clean-signoff.rst).
  Its top is the fifth pass; the committed tree stage gives the sixth.
- **Utilization.** The top's own cells grow from 55.3% of their area at
  placement to 62.1% in the final database; the partition ends at 54.1%.
- **RTL comparison at the top.** 2,246 registers (the merge's queue heads
  first) and 24 partition input pins differ between the RTL and the final
  netlist,
  while the final netlist equals the synthesized one and the gate-level
  workload passes; the cause was not found.
- **Register-port reset.** `reg_rst_n` is now timed on its `reg_clk` budget
  rather than a one-cycle bound that no path could meet; it has not been
  through a sign-off run yet.
- **Area.** The top's own netlist (56,108 cells) is over the size bar of
  51,000 (runs/top-area.rst); the builder's latency bound on worst-case
  data rose with the serial key count.
- **Outline.** The outline uses an estimate of the top's placed area
  (10,667 um2); the first placement measured 11,191 um2, so the top's own
  utilization is 55.4% against 54%.
- **Outlier rate.** At 5% outliers the 384-record stores limit the input to
  at most 11.3 to 16.4 values a cycle (specification, section 12), the open
  case of the design review.
- **Tests.** The register-port unit test expected SCALE exponents 1 and 254
  to be accepted, against the interface's range of 7 to 252; it was
  corrected and gained a slow-core run that catches an early acknowledge.
  An acknowledge one `reg_clk` early (the synchronizer's first stage) is
  still not caught, and the specification's extra synchronizer of the core
  reset into `reg_clk` is not in `bfc_regs`. One mutant of `bfc_huff_tree`
  survives, which the ports cannot show from the all-ones memory start of
  the mutation runs (tb/README.rst). The four-state simulation passes
  on the RTL and on the netlists at da54a34 (the top's synthesized netlist with the
  partition's final one). The netlists' earlier unknown control outputs were
  simulation pessimism: `depth` in `bfc_huff_depth` has no reset and is
  cleared in IDLE, which the netlist builds as `q & ~q`. The netlist run
  therefore tries each unknown flop at 0 and at 1 just before its clock edge
  and loads a next state that is the same both times; a netlist copy
  without `out_valid`'s reset still fails. The memory models treat an
  unknown enable as inactive, which can hide an unknown in both runs.
- **CI time.** `.ci/run` passed in about 19 minutes from an empty clone
  and an empty HOME at commit d604347, on a machine that was also building
  the top's clock tree; the flow part places the partition and synthesizes the top for the
  early check.
- **Narrower revision** is not built.
