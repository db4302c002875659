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
