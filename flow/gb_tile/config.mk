# Tile layout settings

export DESIGN_NAME = gb_tile
export DESIGN_NICKNAME = gb_tile
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_DIR
export LEVEL_BUILD ?= $(PROJECT_DIR)/build/gb_tile

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/gb_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/gb_tile.func.sdc
export GB_SCAN_FREE = 1

# Floorplan
include $(LEVEL_BUILD)/floorplan/outline.mk
export GB_FLOORPLAN_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export GB_MACRO_NAMES = cache *cache* descr *descr* kernel *kernel*
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/common/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/gb_tile/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/gb_tile/pin_length.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/gb_tile/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export GB_SCAN_CHAINS = clk {0 1 2 3 4 5 6 7}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export GB_SPARE_SHARE = 0.02
export GB_SPARE_CLOCK = clk
export GB_SPARE_KIT = SDFHx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO21x1_ASAP7_75t_R AND4x1_ASAP7_75t_R \
  NOR3x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR3x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export GB_SPARE_HOTSPOTS = *u_input.pin_ready$$* *u_input.run$$* *u_buffer.tile_ready$$* *u_buffer.lane_run$$* *u_regs.reg_rdata* *u_regs.request*
# One group of XOR gates and their merge beside the addend sign of each entry adder, for the overflow flag
export GB_SPARE_LOGIC_KIT = XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AOI222xp33_ASAP7_75t_R NAND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R
export GB_PATCH_TAPS = $(PROJECT_DIR)/flow/gb_tile/revb_taps.txt
export GB_SPARE_LOGIC_SITES = $(foreach side,i j,$(foreach bit,31 63 95 127,u_buffer.addend_$(side)[$(bit)]$$_DFF_P_))
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/scan_tree.tcl
export GB_TREE_LEAF_FANOUT = 24
export GB_TREE_BRANCH_FANOUT = 12
export GB_TREE_LEAF_CELL = BUFx6f_ASAP7_75t_L
export GB_TREE_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export GB_TREE_INVERTER_CELL = INVx8_ASAP7_75t_L
# Placement moves the worst slack by about 20 ps from run to run. The repair after it adds its own allowance for
# wires of about 1% of the period to this margin, so together they aim about 20 ps past zero.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
export GB_PLACE_SETUP_MARGIN = 10
export SKIP_REPORT_METRICS = 1
