# Cluster clock balance on the routed layout

# Sizes that a tap or delay buffer may take, and that an added delay buffer may have
gb_cluster_BALANCE_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                           BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                           BUFx16f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# Largest miss of a tile's registers against the top's, at SS and FF, in ps
gb_cluster_BALANCE_TOLERANCE = 5

# Slowest edge, in ps, that a change may leave at a tile's clock pin, unless one was already slower before it. The
# routed trunk gives them 14 to 19 ps at SS.
gb_cluster_BALANCE_PIN_SLEW = 20

# Rounds of measurement and change, and the most changes on one tap's path in a round
gb_cluster_BALANCE_ROUNDS = 1 2 3
gb_cluster_BALANCE_DEPTH = 2

# The tile's mean clock latency at each corner, from its views
gb_cluster_BALANCE_BLOCK_CLOCK = $(TILE_ABSTRACT)/gb_tile_clock_@CORNER@.txt
