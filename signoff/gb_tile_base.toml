# Pair-pipeline tile before the ready mend

# The final stage of the tile's layout extracts this layout's parasitics with it for its threshold swaps. It is not
# signed off: revision A's tile is signed off on the mended layout (gb_tile.toml), and revision B is made from this one.
include = ["signoff/gb_tile.limits.toml", "signoff/gb_tile.common.toml"]
design = "designs/gb_tile.json"

[files]
synth = "build/gb_tile/synth/gb_tile.v"
def = "build/gb_tile/final/gb_tile.def"
gds = "build/gb_tile/final/gb_tile.gds"
