# Pair-pipeline tile

include = ["signoff/gb_tile.limits.toml", "signoff/gb_tile.common.toml"]
design = "designs/gb_tile.json"

[files]
synth = "build/gb_tile/synth/gb_tile.v"
def = "build/gb_tile/final/gb_tile.def"
gds = "build/gb_tile/final/gb_tile.gds"
