# Solvation cluster top

include = "signoff/gb_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/gb_cluster/synth/gb_cluster.v"
def = "build/gb_cluster/final/gb_cluster.def"
gds = "build/gb_cluster/final/gb_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/gb_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gb_cluster.shift.sdc"]

[[macro]]
name = "gb_tile"
lef = "build/gb_tile/abstract/gb_tile.lef"
gds = "build/gb_tile/final/gb_tile.gds"
lib = { slow = "build/gb_tile/abstract/gb_tile_SS.lib", typical = "build/gb_tile/abstract/gb_tile_TT.lib", fast = "build/gb_tile/abstract/gb_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Scan ports in function mode, and every port in scan shift
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Static drop: the supplies are fed at the chip's grid above the cluster
[power]
# Feed points: a 50 um grid of 17 x 2 points centred on the die, each on the
# nearest M7 strap of its net. Written by scripts/power_sources.py from the final DEF.
sources.VDD = [
    ["M7", 35.804, 47.090], ["M7", 79.004, 47.090], ["M7", 133.004, 47.090], ["M7", 187.004, 47.090],
    ["M7", 230.204, 47.090], ["M7", 284.204, 47.090], ["M7", 327.404, 47.090], ["M7", 381.404, 47.090],
    ["M7", 435.404, 47.090], ["M7", 478.604, 47.090], ["M7", 532.604, 47.090], ["M7", 586.604, 47.090],
    ["M7", 629.804, 47.090], ["M7", 683.804, 47.090], ["M7", 737.804, 47.090], ["M7", 781.004, 47.090],
    ["M7", 835.004, 47.090], ["M7", 35.804, 97.090], ["M7", 79.004, 97.090], ["M7", 133.004, 97.090],
    ["M7", 187.004, 97.090], ["M7", 230.204, 97.090], ["M7", 284.204, 97.090], ["M7", 327.404, 97.090],
    ["M7", 381.404, 97.090], ["M7", 435.404, 97.090], ["M7", 478.604, 97.090], ["M7", 532.604, 97.090],
    ["M7", 586.604, 97.090], ["M7", 629.804, 97.090], ["M7", 683.804, 97.090], ["M7", 737.804, 97.090],
    ["M7", 781.004, 97.090], ["M7", 835.004, 97.090],
]
sources.VSS = [
    ["M7", 35.100, 47.090], ["M7", 78.300, 47.090], ["M7", 132.300, 47.090], ["M7", 186.300, 47.090],
    ["M7", 229.500, 47.090], ["M7", 283.500, 47.090], ["M7", 337.500, 47.090], ["M7", 380.700, 47.090],
    ["M7", 434.700, 47.090], ["M7", 477.900, 47.090], ["M7", 531.900, 47.090], ["M7", 585.900, 47.090],
    ["M7", 629.100, 47.090], ["M7", 683.100, 47.090], ["M7", 737.100, 47.090], ["M7", 780.300, 47.090],
    ["M7", 834.300, 47.090], ["M7", 35.100, 97.090], ["M7", 78.300, 97.090], ["M7", 132.300, 97.090],
    ["M7", 186.300, 97.090], ["M7", 229.500, 97.090], ["M7", 283.500, 97.090], ["M7", 337.500, 97.090],
    ["M7", 380.700, 97.090], ["M7", 434.700, 97.090], ["M7", 477.900, 97.090], ["M7", 531.900, 97.090],
    ["M7", 585.900, 97.090], ["M7", 629.100, 97.090], ["M7", 683.100, 97.090], ["M7", 737.100, 97.090],
    ["M7", 780.300, 97.090], ["M7", 834.300, 97.090],
]
