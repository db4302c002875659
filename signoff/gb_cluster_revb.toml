# Solvation cluster top with revision B tiles

include = ["signoff/gb_cluster.limits.toml", "signoff/gb_cluster.common.toml"]
design = "design_revb.json"

[files]
synth = "build/gb_cluster/synth/gb_cluster.v"
def = "build/revb/gb_cluster/gb_cluster.def"
gds = "build/revb/gb_cluster/gb_cluster.gds"

# The top is not patched: only its tiles are revision B's
[frozen]
start = "build/gb_cluster/final/gb_cluster.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "gb_tile"
lef = "build/revb/gb_tile/abstract/gb_tile.lef"
gds = "build/revb/gb_tile/patch/gb_tile.gds"
lib = { slow = "build/revb/gb_tile/abstract/gb_tile_SS.lib", typical = "build/revb/gb_tile/abstract/gb_tile_TT.lib", fast = "build/revb/gb_tile/abstract/gb_tile_FF.lib" }
