# Solvation cluster top with revision B tiles

include = ["signoff/gb_cluster.limits.toml", "signoff/gb_cluster.common.toml"]
design = "design_revb.json"

[files]
synth = "build/gb_cluster/synth/gb_cluster.v"
def = "build/revb/gb_cluster/gb_cluster.def"
gds = "build/revb/gb_cluster/gb_cluster.gds"

# The top is not patched: its DEF is revision A's final DEF, unchanged, so the freeze has nothing of its own to
# compare and the command refuses a start equal to the final layout. The tiles' freeze is judged in the tile's
# revision-B run, and make revb-xor compares the merged GDS's layers through M1 with revision A's.

[[macro]]
name = "gb_tile"
lef = "build/revb/gb_tile/abstract/gb_tile.lef"
gds = "build/revb/gb_tile/patch/gb_tile.gds"
lib = { slow = "build/revb/gb_tile/abstract/gb_tile_SS.lib", typical = "build/revb/gb_tile/abstract/gb_tile_TT.lib", fast = "build/revb/gb_tile/abstract/gb_tile_FF.lib" }
