# Pair-pipeline tile

include = ["signoff/gb_tile.limits.toml", "signoff/gb_tile.common.toml"]
design = "designs/gb_tile.json"

# The ready mend in metal on the final layout (make gb_tile-reva, flow/reva.mk)
[files]
synth = "build/reva/gb_tile/synth/gb_tile.v"
def = "build/reva/gb_tile/mend/gb_tile.def"
gds = "build/reva/gb_tile/mend/gb_tile.gds"

# A new connection lands on a cell's M1 pin through a VIA12 whose M1 enclosure lies inside the pin, so M1 keeps its
# shapes while its via list grows; the GDS's layers through M1 are compared by make reva-xor instead.
[frozen]
start = "build/gb_tile/final/gb_tile.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
