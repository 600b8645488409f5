# ================================================================
# bfc_part.toml - sign-off configuration of the lane partition
# ================================================================

include = "signoff/bfc_part.limits.toml"
design = "designs/bfc_part.json"
patience = 3

# Views
[files]
synth = "build/bfc_part/1_synth.v"
odb   = "build/bfc_part/6_final.odb"
gds   = "build/bfc_part/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bfc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfc_part.shift.sdc"]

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

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
