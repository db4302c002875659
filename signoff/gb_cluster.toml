# Solvation cluster top

include = ["signoff/gb_cluster.limits.toml", "signoff/gb_cluster.common.toml"]
design = "design.json"

# The top's final layout, its GDS merged with the tile after revision A's ready mend (make gb_cluster-reva)
[files]
synth = "build/gb_cluster/synth/gb_cluster.v"
def = "build/gb_cluster/final/gb_cluster.def"
gds = "build/reva/gb_cluster/gb_cluster.gds"

[[macro]]
name = "gb_tile"
lef = "build/reva/gb_tile/abstract/gb_tile.lef"
gds = "build/reva/gb_tile/mend/gb_tile.gds"
lib = { slow = "build/reva/gb_tile/abstract/gb_tile_SS.lib", typical = "build/reva/gb_tile/abstract/gb_tile_TT.lib", fast = "build/reva/gb_tile/abstract/gb_tile_FF.lib" }
