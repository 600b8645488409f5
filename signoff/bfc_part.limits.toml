# Boarfish-COMP lane partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 cells

[limits]
ir_drop_pct = 0.8                  # the partition's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]                   # every SRAM counts at 2.5 mW for IR
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.5
fakeram_256x128 = 2.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
