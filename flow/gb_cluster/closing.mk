# Cluster settings after placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock trunk along the centre line, the tree of the top's registers below its region tap, and the ring clock's tree
export GB_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export GB_DELAY_CELL = BUFx2_ASAP7_75t_L
export GB_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                        BUFx16f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export GB_BALANCE_TOLERANCE = 5
export GB_TILE_CLOCK = $(TILE_VIEWS)/gb_tile_clock_SS.txt
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets {clk_region ring_clk}
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/gb_cluster/cts_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/gb_cluster/cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export GB_SDC_FILE = $(PROJECT_DIR)/constraints/gb_cluster.func.sdc

# Repair margins, in ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route: timing repair only, then the route again (flow/gb_cluster/route_repair.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/gb_cluster/route_repair.tcl

# Final layout: the tiles' GDS is merged in; the SRAMs have no layout
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/gb_tile/final/gb_tile.gds
export GDS_ALLOW_EMPTY = fake.*
