# Solvation cluster top

include = ["signoff/gb_cluster.limits.toml", "signoff/gb_cluster.common.toml"]
design = "design.json"

[files]
synth = "build/gb_cluster/synth/gb_cluster.v"
def = "build/gb_cluster/final/gb_cluster.def"
gds = "build/gb_cluster/final/gb_cluster.gds"

[[macro]]
name = "gb_tile"
lef = "build/gb_tile/abstract/gb_tile.lef"
gds = "build/gb_tile/final/gb_tile.gds"
lib = { slow = "build/gb_tile/abstract/gb_tile_SS.lib", typical = "build/gb_tile/abstract/gb_tile_TT.lib", fast = "build/gb_tile/abstract/gb_tile_FF.lib" }
