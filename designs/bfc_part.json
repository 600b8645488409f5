{
 "top": "bfc_part",
 "files": [
  "rtl/bfc_pkg.sv",
  "rtl/bfc_clock_gate.sv",
  "rtl/bfc_codebook.sv",
  "rtl/bfc_encoder.sv",
  "rtl/bfc_hist.sv",
  "rtl/bfc_hist_merge.sv",
  "rtl/bfc_outlier_pack.sv",
  "rtl/bfc_part.sv",
  "rtl/bfc_part_ingress.sv",
  "rtl/bfc_predict.sv",
  "rtl/bfc_quant.sv",
  "rtl/bfc_reset_sync.sv",
  "rtl/bfc_sram_fakeram_256x128.sv",
  "rtl/bfc_sram_fakeregfile_128x64.sv",
  "rtl/bfc_sram_fakeregfile_64x64.sv",
  "rtl/bfc_sync.sv",
  "rtl/bfc_tile_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bfc_tb",
  "files": [
   "rtl/bfc_sram_fakeram7_256x32.sv",
   "rtl/bfc_sram_fakeram7_256x256.sv",
   "rtl/bfc_egress.sv",
   "rtl/bfc_huff.sv",
   "rtl/bfc_huff_code.sv",
   "rtl/bfc_huff_count.sv",
   "rtl/bfc_huff_depth.sv",
   "rtl/bfc_huff_tree.sv",
   "rtl/bfc_ingress.sv",
   "rtl/bfc_merge.sv",
   "rtl/bfc_outlier.sv",
   "rtl/bfc_pass.sv",
   "rtl/bfc_regs.sv",
   "rtl/bfc_top.sv",
   "tb/bfc_tb_pkg.sv",
   "tb/bfc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=worst",
   "+test=edges",
   "+test=marks",
   "+test=outliers",
   "+test=outliers5",
   "+test=scale",
   "+test=stalls",
   "+test=rst_core",
   "+test=rst_fab_reg",
   "+test=rst_min",
   "+test=rst_edge"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/bfc/compress.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bfc_part/config.mk",
  "sdc": [
   "constraints/bfc_part.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_values_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}