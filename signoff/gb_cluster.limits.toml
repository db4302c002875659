# Solvation cluster top

kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; the tile has the rest

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks in function mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937              # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Pair list, north edge
[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Atom streams, south edge
[[timing.port]]
name = "atom_in_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "result_out_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register ring, west in and east out
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Drivers and loads of every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Macro power for the static drop; the tiles' tables count in the tiles' own runs
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_256x34 = 1.0

# Throughput on the sustained workload
[[goal]]
figure = "bench_evaluation_cycles"
max = 36000

[[goal]]
figure = "bench_pairs_per_cycle"
min = 0.8

# Outline at RTL freeze: 865.08 x 144.18 um die, a 6:1 strip of the tile's height
[[goal]]
figure = "die_area_um2"
max = 124728
