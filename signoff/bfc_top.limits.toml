# Boarfish-COMP top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 56000                      # the top's own cells at RTL freeze (56,108), which replaces the estimate of 17,000

[limits]
ir_drop_pct = 2.2                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                   # every SRAM counts at 2.5 mW for IR
fakeregfile_128x64 = 2.5
fakeram7_256x32 = 2.5
fakeram7_256x256 = 2.5

[timing]
max_delay_ns = 1.0

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports

[[timing.port]]
name = "in_*"                      # west, DMA engine adjacent
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"                     # east, memory write path
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pt_*"                      # pass-through bus, west in and east out
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"                     # request and acknowledge register port, south
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput

[[goal]]
figure = "bench_values_per_cycle"  # from the workload's FIGURE values_per_cycle
min = 24.0

# Outline at RTL freeze: partitions at 50%, 12 um channels, the top's own
# cells and macros at 54% in the narrower outline, 1.6:1, the north strip
# added (588.708 x 368.010 um)

[[goal]]
figure = "die_area_um2"
max = 216650
