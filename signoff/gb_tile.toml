# Pair-pipeline tile

include = "signoff/gb_tile.limits.toml"
design = "designs/gb_tile.json"

[files]
synth = "build/gb_tile/synth/gb_tile.v"
def = "build/gb_tile/final/gb_tile.def"
gds = "build/gb_tile/final/gb_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/gb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gb_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
