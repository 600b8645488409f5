# ================================================================
# bfc_top.toml - sign-off configuration of the top level
# ================================================================

include = ["signoff/bfc_top.limits.toml", "signoff/bfc_top.bumps.toml"]
design = "designs/bfc_top.json"
patience = 3

# The partition's views: the finished partition's by default
[vars]
views = "build/bfc_part"

# Views
[files]
synth = "build/bfc_top/1_2_yosys.v"
odb   = "build/bfc_top/6_final.odb"
gds   = "build/bfc_top/6_final.gds"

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
