# The project's own checks of revision D's final layouts, from their sign-off runs in build/signoff

REVD_TILE_RUN ?= $(BUILD)/signoff/gb_tile_revd
REVD_CLUSTER_RUN ?= $(BUILD)/signoff/gb_cluster_revd
REVD_CHECKS = $(REVD)/checks
REVD_TILE_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: gb_tile-revd-checks gb_tile-revd-floorplan-check gb_tile-revd-slvt gb_tile-revd-scan gb_tile-revd-capture revd-four-state

gb_tile-revd-checks: gb_tile-revd-floorplan-check gb_tile-revd-slvt gb_tile-revd-scan gb_tile-revd-capture revd-four-state

# Floorplan, spares and chains of the final tile
gb_tile-revd-floorplan-check:
	python3 scripts/check_floorplan.py $(REVD)/gb_tile/vt/gb_tile.def $(REVD)/gb_tile/floorplan/floorplan.json \
	  $(REVD_TILE_LEFS) --chains 8 --spare-clock clk --routed

# Threshold mix of the final tile
gb_tile-revd-slvt:
	python3 scripts/vt_share.py $(REVD)/gb_tile/vt/gb_tile.def

# Scan shift through every chain of the signed-off netlist
gb_tile-revd-scan:
	@$(MAKE) --no-print-directory gb_tile-scan SCAN_NETLIST_gb_tile=$(REVD_TILE_RUN)/layout/final.v SIM_BUILD=$(REVD_CHECKS)

# Scan capture of the final layout against revision D's synthesized netlist
gb_tile-revd-capture:
	@$(MAKE) --no-print-directory gb_tile-capture CAPTURE_TILE_ODB=$(REVD)/gb_tile/vt/orfs/results/asap7/gb_tile/revd/6_final.odb \
	  CAPTURE_TILE_REFERENCE=$(REVD)/gb_tile/synth/gb_tile.v CAPTURE_MODELS=$(REVD_SRC)/macros CAPTURE_OUT=$(REVD_CHECKS)/capture

# Four-state reset of revision D's RTL of both levels and of the signed-off tile netlist
revd-four-state: revd-src
	@$(MAKE) --no-print-directory four-state FOUR_STATE_RTL="$(REVD_CLUSTER_RTL)" FOUR_STATE_TILE_RTL="$(REVD_TILE_RTL)" \
	  FOUR_STATE_TILE_NETLIST=$(REVD_TILE_RUN)/layout/final.v FOUR_STATE_OUT=$(REVD_CHECKS)/four_state \
	  TILE_MODELS="$(REVD_SRC)/macros/fakeram_256x128.sv $(REVD_SRC)/macros/fakeram_256x64.sv"
