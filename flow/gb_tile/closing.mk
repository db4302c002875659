# Tile settings after placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_macro_clocks.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export GB_SDC_FILE = $(PROJECT_DIR)/constraints/gb_tile.func.sdc

# Repair margins, in ps
# Hold inside the tile reads 4 to 6 ps worse in flat timing of the cluster than alone, and with a margin of 10 ps
# the sign-off command still found the cache's write data 0.1 ps short at FF, so the repair keeps 20 ps.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Global route
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_again.tcl

# Final layout
export GDS_ALLOW_EMPTY = fake.*
