# ================================================================
# bfc_top_narrow.toml - sign-off of the narrower revision
# ================================================================

# The base top's frozen netlist in the outline without the north strip,
# at the base's limits

include = ["signoff/bfc_top.limits.toml", "signoff/bfc_top_narrow.bumps.toml"]
design = "designs/bfc_top.json"
patience = 3

# The partition's views: the finished partition's by default
[vars]
views = "build/bfc_part"

# Views: the base's synthesis, the narrower revision's layout
[files]
synth = "build/bfc_top/1_2_yosys.v"
odb   = "build/bfc_top_narrow/6_final.odb"
gds   = "build/bfc_top_narrow/6_final.gds"

# Outline of the late change: the narrower outline that the floorplan
# rule gives for the frozen netlist of 7d19594 (599.616 x 352.274 um)
[[goal]]
figure = "die_area_um2"
max = 211230

# Frozen against the base
# Only the top is placed, clocked and routed again. Buffers, sizes and the
# clock tree may differ under the logic rule, and the scan chains are
# kept, so nothing is excepted.
[frozen]
start = "build/bfc_top/6_final.odb"
keep  = ["logic", "pins", "pin_order"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bfc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfc_top.shift.sdc"]

# Memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.v"]

[[macro]]
name = "bfc_part"
lef  = "$views/bfc_part.lef"
gds  = "build/bfc_part/6_final.gds"
lib  = { slow = "$views/bfc_part_slow.lib", fast = "$views/bfc_part_fast.lib", typical = "$views/bfc_part_typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle", "u_regs.request_seen"]
reason = "register request toggle into clk and its answer toggle back into reg_clk, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "request held in reg_clk from its toggle until the answer; clk reads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.answer_rdata", "u_regs.answer_error"]
reason = "answer held in clk until the next request; reg_clk reads it only after the synchronized answer toggle changes"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
modes  = ["func"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer"

# The handshake outputs are forced low by the reset's level, so the
# registers that count or hold a transfer see rst_n itself. Their
# synchronous reset comes from the core reset synchronizer, which asserts
# with rst_n and releases two clk edges after it, so a capture near either
# edge of rst_n is overwritten by the reset.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_ingress.port_ready", "u_ingress.slot_valid", "u_ingress.write_slot", "u_egress.tile_emitted", "u_egress.g_out_entry*"]
modes  = ["func"]
reason = "in_ready and out_valid gated by the reset level; the registers behind them are reset through the core reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains, read only while scan_en is high, which the functional mode holds low"
