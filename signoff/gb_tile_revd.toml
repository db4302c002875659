# Pair-pipeline tile, revision D

include = ["signoff/gb_tile.limits.toml", "signoff/gb_tile.common.toml"]
design = "designs/gb_tile_revd.json"

# The layout after the threshold swaps on the sign-off extraction (make gb_tile-revd-vt). That stage reads the
# routed layout before them with -D stage=final.
[vars]
stage = "vt"

[files]
synth = "build/revd/gb_tile/synth/gb_tile.v"
def = "build/revd/gb_tile/$stage/gb_tile.def"
gds = "build/revd/gb_tile/$stage/gb_tile.gds"

# A new layout with revision A's outline and pins, so that revision A's cluster can take the tile
[frozen]
start = "build/gb_tile/final/gb_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power at the workload, the goal of revision D
[[goal]]
figure = "power_mw"
max = 43.2
