# Pair-pipeline tile

kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile's estimate of 26,000

[limits]
ir_drop_pct = 1.0              # the tile's share of 3% per rail; the top has the rest

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clock in function mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937              # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

# Clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Macro power for the static drop
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.8

# Outline at RTL freeze: 147.366 x 138.78 um die, 53% utilization in the core less the macros
[[goal]]
figure = "die_area_um2"
max = 20452
