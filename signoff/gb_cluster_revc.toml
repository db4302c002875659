# Solvation cluster top, revision C: revision B's tiles and the top's scan chains restitched

include = ["signoff/gb_cluster.limits.toml", "signoff/gb_cluster.common.toml"]
design = "design_revb.json"

[files]
synth = "build/gb_cluster/synth/gb_cluster.v"
def = "build/revc/gb_cluster/gb_cluster.def"
gds = "build/revc/gb_cluster/gb_cluster.gds"

# Metal-only restitch on revision A's final layout. Its netlist differs by the moved scan links alone, which the
# equivalence and the scan simulations judge; make revc-xor compares the merged GDS's layers through M1.
[frozen]
start = "build/gb_cluster/final/gb_cluster.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# The segments feed u_tile2's scan inputs, which revision A drives from u_tile1's scan outputs. With scan_en at 0 the
# tile's function reads no scan input, as the tile's own sign-off and equivalence show, so these pins are held here
# the way scan_en is.
[[inserted]]
hold = { "u_tile2/scan_in[0]" = 0, "u_tile2/scan_in[1]" = 0, "u_tile2/scan_in[2]" = 0, "u_tile2/scan_in[3]" = 0, "u_tile2/scan_in[4]" = 0, "u_tile2/scan_in[5]" = 0, "u_tile2/scan_in[6]" = 0, "u_tile2/scan_in[7]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "revision C splices the top's scan segments ahead of u_tile2, so its scan inputs are rewired in the layout"

[[macro]]
name = "gb_tile"
lef = "build/revb/gb_tile/abstract/gb_tile.lef"
gds = "build/revb/gb_tile/patch/gb_tile.gds"
lib = { slow = "build/revb/gb_tile/abstract/gb_tile_SS.lib", typical = "build/revb/gb_tile/abstract/gb_tile_TT.lib", fast = "build/revb/gb_tile/abstract/gb_tile_FF.lib" }
