# Pair-pipeline tile, revision B

include = ["signoff/gb_tile.limits.toml", "signoff/gb_tile.common.toml"]
design = "designs/gb_tile_revb.json"

[files]
synth = "build/revb/gb_tile/synth/gb_tile.v"
def = "build/revb/gb_tile/patch/gb_tile.def"
gds = "build/revb/gb_tile/patch/gb_tile.gds"

# Metal-only patch on revision A's final layout. A new connection lands on a cell's M1 pin through a VIA12 whose
# M1 enclosure lies inside the pin, so M1 keeps its shapes while its via list grows; the GDS's layers through M1 are
# compared by make revb-xor instead.
[frozen]
start = "build/gb_tile/final/gb_tile.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
