# Cluster layout settings

export DESIGN_NAME = gb_cluster
export DESIGN_NICKNAME = gb_cluster
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_DIR
export LEVEL_BUILD ?= $(PROJECT_DIR)/build/gb_cluster
TILE_VIEWS = $(PROJECT_DIR)/build/gb_tile/abstract

# Libraries, with the tile by its placed views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/gb_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/gb_tile_FF.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(TILE_VIEWS)/gb_tile_SS.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(TILE_VIEWS)/gb_tile.lef
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/gb_cluster.v
export SDC_FILE = $(PROJECT_DIR)/constraints/gb_cluster.func.sdc
export GB_SCAN_FREE = 1

# Floorplan
include $(LEVEL_BUILD)/floorplan/outline.mk
export GB_FLOORPLAN_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export GB_MACRO_NAMES = record0 *u_records*0* record1 *u_records*1* record2 *u_records*2* record3 *u_records*3* \
                        radius *u_radius* \
                        bank0 *bank*0*low_low* bank1 *bank*0*low_high* bank2 *bank*0*high_low* bank3 *bank*0*high_high* \
                        bank4 *bank*1*low_low* bank5 *bank*1*low_high* bank6 *bank*1*high_low* bank7 *bank*1*high_high* \
                        bank8 *bank*2*low_low* bank9 *bank*2*low_high* bank10 *bank*2*high_low* bank11 *bank*2*high_high* \
                        bank12 *bank*3*low_low* bank13 *bank*3*low_high* bank14 *bank*3*high_low* bank15 *bank*3*high_high*
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/common/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macro placer otherwise lays soft halos of 10 um round every block, wider than the channels
export MACRO_PLACE_HALO = 1.08 1.08
# First registers of each tile's eviction port, and the per-tile relay registers, by flattened vector and the bits
# that one tile has of it. The relays of tiles 0 and 3 stand beside tiles 1 and 2.
export GB_EDGE_REGISTERS = u_crossbar.edge_data 128 u_crossbar.edge_mask 4 u_crossbar.edge_row 8 u_crossbar.edge_valid 1
export GB_RELAY_REGISTERS = u_crossbar.repeat_data 128 u_crossbar.repeat_mask 4 u_crossbar.repeat_row 8 u_crossbar.repeat_valid 1 \
                            u_fill.fill_data 128 u_fill.fill_address 8 u_fill.fill_target 2 u_fill.fill_valid 1 \
                            u_bridge.tile_write_data 32 u_bridge.tile_address 2 u_bridge.tile_write 1 u_bridge.tile_valid 1 \
                            u_bridge.repeat_rdata 32 u_bridge.repeat_rvalid 1 u_energy.repeat_energy 32 \
                            u_sequencer.tile_start 1 u_sequencer.tile_pass 2 u_sequencer.tile_drain 1 u_sequencer.repeat_drained 1
export GB_RELAY_CHANNELS = 0 1 3 2
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/gb_cluster/pins.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/gb_cluster/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# Placement
export PLACE_DENSITY = 0.60
export GB_SCAN_CHAINS = clk {8} ring_clk {9}
export GB_SCAN_THROUGH = u_tile3 {0 1 2 3 4 5 6 7}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
# One chain of the core clock spans the strip, so it snakes through narrow columns rather than two halves
export GB_SCAN_COLUMN = 10.8
export GB_SPARE_SHARE = 0.02
export GB_SPARE_CLOCK = clk
export GB_SPARE_KIT = SDFHx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO21x1_ASAP7_75t_R AND4x1_ASAP7_75t_R \
  NOR3x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR3x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export GB_SPARE_HOTSPOTS = *u_crossbar* *u_sequencer* *u_fanout* *u_loader* *u_streamer*
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/scan_tree.tcl
export GB_TREE_LEAF_FANOUT = 24
export GB_TREE_BRANCH_FANOUT = 12
export GB_TREE_LEAF_CELL = BUFx6f_ASAP7_75t_L
export GB_TREE_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export GB_TREE_INVERTER_CELL = INVx8_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
export GB_PLACE_SETUP_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Wire estimates, with spares kept clear of the tiles and macros (the rows beside them are too thin for a group)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/gb_cluster/wire_rc.tcl
export GB_SPARE_CLEAR_OF_BLOCKS = 2
