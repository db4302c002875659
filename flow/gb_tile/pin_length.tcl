# Tile pin depth

# Make pins deeper than the default. The tile's abstract obstructs its whole area on every layer that it uses, so at
# the top a via that stands at a pin's inner end reached into the obstruction on seven pins of the pair list.
set_pin_length -hor_length 0.2 -ver_length 0.2
