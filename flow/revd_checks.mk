# The project's own checks of revision D's final layouts, from their sign-off runs in build/signoff

REVD_TILE_RUN ?= $(BUILD)/signoff/gb_tile_revd
REVD_CLUSTER_RUN ?= $(BUILD)/signoff/gb_cluster_revd
REVD_CHECKS = $(REVD)/checks
REVD_TILE_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: gb_tile-revd-checks gb_tile-revd-floorplan-check gb_tile-revd-slvt gb_tile-revd-scan gb_tile-revd-capture revd-four-state
.PHONY: gb_cluster-revd-checks gb_cluster-revd-floorplan-check gb_cluster-revd-slvt gb_cluster-revd-final-chains \
        gb_cluster-revd-scan gb_cluster-revd-capture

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

# The cluster's own checks on its final layout (after the clock-buffer swaps) and its signed-off netlists
REVD_CLUSTER_FINAL = $(REVD)/gb_cluster/skew
REVD_CLUSTER_FINAL_ODB = $(REVD_CLUSTER_FINAL)/orfs/results/asap7/gb_cluster/revd/6_final.odb
REVD_CLUSTER_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_256x34.lef) \
  --lef $(REVD)/gb_tile/abstract/gb_tile.lef

gb_cluster-revd-checks: gb_cluster-revd-floorplan-check gb_cluster-revd-slvt gb_cluster-revd-final-chains gb_cluster-revd-scan \
  gb_cluster-revd-capture

# Floorplan, spares and chains of the final cluster
gb_cluster-revd-floorplan-check:
	python3 scripts/check_floorplan.py $(REVD_CLUSTER_FINAL)/gb_cluster.def $(REVD)/gb_cluster/floorplan/floorplan.json \
	  $(REVD_CLUSTER_LEFS) --chains 10 --spare-clock clk --routed

# Threshold mix of the final top
gb_cluster-revd-slvt:
	python3 scripts/vt_share.py $(REVD_CLUSTER_FINAL)/gb_cluster.def

# Core-clock chains of the final cluster against the 5% bound and the splice between the inner tiles, from a trace of
# the final database and the tile's chain lengths
gb_cluster-revd-final-chains:
	rm -rf $(REVD_CHECKS)/cluster_chains && mkdir -p $(REVD_CHECKS)/cluster_chains
	GB_ODB=$(REVD_CLUSTER_FINAL_ODB) GB_TRACE_DIR=$(REVD_CHECKS)/cluster_chains GB_TRACE_CHAINS="0 1 2 3 4 5 6 7 8 9" \
	  $(call run_script,$(REVD_CHECKS)/cluster_chains/trace.log,flow/gb_cluster/revc_trace.tcl)
	python3 scripts/revd_chains.py $(REVD_CHECKS)/cluster_chains/chains.tsv $(REVD_TILE_CHAINS)/chains.tsv --spread 5

# Scan shift through every chain of the signed-off netlists of both levels
gb_cluster-revd-scan:
	@$(MAKE) --no-print-directory gb_cluster-scan SCAN_NETLIST_gb_tile=$(REVD_TILE_RUN)/layout/final.v \
	  SCAN_NETLIST_gb_cluster=$(REVD_CLUSTER_RUN)/layout/final.v SCAN_OUT_gb_cluster=$(REVD_CHECKS)/cluster_scan

# Scan capture of the signed-off cluster netlist, with the tile's final layout, against both synthesized netlists
gb_cluster-revd-capture:
	@$(MAKE) --no-print-directory gb_cluster-capture CAPTURE_TILE_ODB=$(REVD)/gb_tile/vt/orfs/results/asap7/gb_tile/revd/6_final.odb \
	  CAPTURE_TILE_REFERENCE=$(REVD)/gb_tile/synth/gb_tile.v CAPTURE_CLUSTER=$(REVD_CLUSTER_RUN)/layout/final.v \
	  CAPTURE_CLUSTER_REFERENCE=$(REVD)/gb_cluster/synth/gb_cluster.v CAPTURE_MODELS=$(REVD_SRC)/macros \
	  CAPTURE_OUT=$(REVD_CHECKS)/capture
