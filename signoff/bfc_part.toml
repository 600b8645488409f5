# ================================================================
# bfc_part.toml - sign-off configuration of the lane partition
# ================================================================

include = "signoff/bfc_part.limits.toml"
design = "designs/bfc_part.json"
patience = 3

# Views
[files]
synth = "build/bfc_part/1_2_yosys.v"
odb   = "build/bfc_part/6_final.odb"
gds   = "build/bfc_part/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bfc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfc_part.shift.sdc"]

# Port-level bench of the partition, for what the top does not pass on
[[extra_bench]]
top       = "bfc_part_tb"
files     = ["tb/bfc_part_tb.sv"]
plusargs  = ["+test=ports"]
timescale = "1ns/1ps"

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

# Macros of the top, which the partition's bench instantiates around it
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.v"]

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["in_scale[31]"]
reason = "sign of R; the register port refuses a negative R, so the partition never sees the bit set"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Port budgets: the top's side takes 35% of the cycle, the partition 65%
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
