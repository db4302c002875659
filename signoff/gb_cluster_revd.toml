# Solvation cluster top, revision D

include = ["signoff/gb_cluster.limits.toml", "signoff/gb_cluster.common.toml"]
design = "design_revd.json"

# The layout after the clock-buffer swaps on the routed cluster (make gb_cluster-revd-skew, flow/revd_eco.mk)
[files]
synth = "build/revd/gb_cluster/synth/gb_cluster.v"
def = "build/revd/gb_cluster/skew/gb_cluster.def"
gds = "build/revd/gb_cluster/skew/gb_cluster.gds"

# A new layout with revision A's outline, ports and pin order. Revision A's macro placement is compared by the
# project's own check (make gb_cluster-revd-macros), because the freeze of placement would take every cell.
[frozen]
start = "build/gb_cluster/final/gb_cluster.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The top's chain segments feed u_tile2's scan inputs, which the RTL drives from u_tile1's scan outputs. With scan_en
# at 0 the tile's function reads no scan input, so these pins are held here the way scan_en is.
[[inserted]]
hold = { "u_tile2/scan_in[0]" = 0, "u_tile2/scan_in[1]" = 0, "u_tile2/scan_in[2]" = 0, "u_tile2/scan_in[3]" = 0, "u_tile2/scan_in[4]" = 0, "u_tile2/scan_in[5]" = 0, "u_tile2/scan_in[6]" = 0, "u_tile2/scan_in[7]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "revision D splices the top's scan segments ahead of u_tile2 at stitching, so its scan inputs are rewired in the layout"

[[macro]]
name = "gb_tile"
lef = "build/revd/gb_tile/abstract/gb_tile.lef"
gds = "build/revd/gb_tile/vt/gb_tile.gds"
lib = { slow = "build/revd/gb_tile/abstract/gb_tile_SS.lib", typical = "build/revd/gb_tile/abstract/gb_tile_TT.lib", fast = "build/revd/gb_tile/abstract/gb_tile_FF.lib" }

# Power at the workload, the goal of revision D
[[goal]]
figure = "power_mw"
max = 330.2
