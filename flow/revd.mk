# Revision D: both levels laid out again from revision D's sources, in the build root build/revd

# Every stage runs in a make of its own with BUILD set to revision D's root, so the level and closing rules of the
# Makefile and flow/closing.mk serve unchanged. Revision D's own flow files join FLOW_SHARED, which the floorplan and
# placement stamps hash, so a change to one of them redoes the level from the floorplan on. Synthesis reads none of
# them. The stages after placement hash the placement's stamp, and the cluster's stages hash the tile's views. Files
# named flow/revd/gb_cluster_* serve the cluster alone and stay out of the tile's hashes.
REVD_FLOW_FILES = flow/revd.mk $(sort $(wildcard flow/revd/*))
REVD_TILE_FLOW_FILES = $(filter-out flow/revd/gb_cluster_%,$(REVD_FLOW_FILES))
REVD_TILE_VT = $(REVD)/gb_tile/vt
REVD_TILE_VT_RESULTS = $(REVD_TILE_VT)/orfs/results/asap7/gb_tile/revd
REVD_TILE_ROUTE_RESULTS = $(REVD)/gb_tile/route/orfs/results/asap7/gb_tile/base
REVD_TILE_CHAINS = $(REVD)/gb_tile/chains

# The tile's threshold swaps on the sign-off extraction run as a stage of their own (gb_tile-revd-vt), because the
# final stage's swaps read revision A's sign-off configuration. The tile's views and chain lengths come from that
# stage's layout, or from the placed tile with REVD_TILE_VIEWS_FROM=place, for an early cluster without routing the tile.
REVD_TILE_VIEWS_FROM ?= final
ifeq ($(REVD_TILE_VIEWS_FROM),final)
REVD_TILE_VIEW_TARGET = gb_tile-revd-vt
REVD_TILE_VIEW_STAMP = $(REVD_TILE_VT)/stamp
REVD_TILE_VIEW_ODB = $(REVD_TILE_VT_RESULTS)/6_final.odb
REVD_TILE_VIEW_SPEF = $(REVD_TILE_VT_RESULTS)/6_final.spef
else
REVD_TILE_VIEW_TARGET = gb_tile-revd-place
REVD_TILE_VIEW_STAMP = $(REVD)/gb_tile/place/stamp
REVD_TILE_VIEW_ODB = $(REVD)/gb_tile/orfs/results/asap7/gb_tile/base/3_place.odb
REVD_TILE_VIEW_SPEF =
endif

# Settings of both levels
REVD_SETTINGS = BUILD=$(REVD) TILE_RTL="$(REVD_TILE_RTL)" CLUSTER_RTL="$(REVD_CLUSTER_RTL)" gb_tile_ECO_VT= \
  TILE_VIEWS_FROM=$(REVD_TILE_VIEWS_FROM) TILE_VIEW_STAMP=$(REVD_TILE_VIEW_STAMP) TILE_VIEW_ODB=$(REVD_TILE_VIEW_ODB) \
  TILE_VIEW_SPEF=$(REVD_TILE_VIEW_SPEF) \
  PRE_IO_PLACEMENT_TCL=$(PROJECT_DIR)/flow/revd/pins.tcl PRE_CTS_TCL=$(PROJECT_DIR)/flow/revd/macro_clocks.tcl \
  GB_PATCH_TAPS=/dev/null

# Tile: revision A's pins, and the SRAM clock pins as flow/revd/macro_clocks.tcl says
REVD_TILE_MAKE = $(MAKE) --no-print-directory $(REVD_SETTINGS) FLOW_SHARED="$(FLOW_SHARED) $(REVD_TILE_FLOW_FILES)" \
  LEVEL_BUILD=$(REVD)/gb_tile \
  GB_FIXED_PINS=$(PROJECT_DIR)/flow/revd/gb_tile_pins.txt GB_PRE_IO_TCL=$(PROJECT_DIR)/flow/gb_tile/pin_length.tcl \
  GB_LEVEL_PRE_CTS_TCL=$(PROJECT_DIR)/flow/common/cts_macro_clocks.tcl

# Cluster: revision D's tile views and GDS, revision A's pins, and the core clock's chains balanced at stitching. The
# tile is built first in a make of its own; this one is told not to visit it (-o), so that no tile stage ever runs
# with the cluster's LEVEL_BUILD.
REVD_CLUSTER_MAKE = $(MAKE) --no-print-directory $(REVD_SETTINGS) FLOW_SHARED="$(FLOW_SHARED) $(REVD_FLOW_FILES)" \
  LEVEL_BUILD=$(REVD)/gb_cluster -o gb_tile-abstract \
  TILE_VIEWS=$(REVD)/gb_tile/abstract ADDITIONAL_GDS=$(REVD_TILE_VT)/gb_tile.gds \
  GB_FIXED_PINS=$(PROJECT_DIR)/flow/revd/gb_cluster_pins.txt GB_PRE_IO_TCL= \
  GB_LEVEL_PRE_CTS_TCL=$(PROJECT_DIR)/flow/gb_cluster/cts_trunk.tcl \
  POST_GLOBAL_PLACE_SKIP_IO_TCL=$(PROJECT_DIR)/flow/revd/gb_cluster_scan.tcl \
  GB_SCAN_SPLICE='clk 8 u_tile1 u_tile2 {0 1 2 3 4 5 6 7}' GB_SCAN_SPREAD=5 \
  GB_TILE_CHAINS=$(REVD_TILE_CHAINS)/chains.tsv

REVD_STAGES = synth floorplan place report check picture equivalence cts grt route final route-picture

.PHONY: $(foreach stage,$(REVD_STAGES) vt abstract chains,gb_tile-revd-$(stage)) \
        $(foreach stage,$(REVD_STAGES) balance eco,gb_cluster-revd-$(stage))

$(foreach stage,$(REVD_STAGES),gb_tile-revd-$(stage)): gb_tile-revd-%: revd-src
	@echo "revision D: gb_tile-$*"
	@$(REVD_TILE_MAKE) gb_tile-$*

$(foreach stage,$(REVD_STAGES) balance eco,gb_cluster-revd-$(stage)): gb_cluster-revd-%: revd-src gb_tile-revd-abstract gb_tile-revd-chains
	@echo "revision D: gb_cluster-$*"
	@$(REVD_CLUSTER_MAKE) gb_cluster-$*

# Threshold swaps of the routed tile on its sign-off extraction, as revision A's final stage makes them, into a layout
# of their own in $(REVD_TILE_VT)
# Setup margin of the hold-buffer swaps on the port paths that the threshold swaps leave below it, in ps
REVD_ECO_PORT_MARGIN = 3

gb_tile-revd-vt: gb_tile-revd-final
	@$(MAKE) --no-print-directory $(REVD_TILE_VT)/stamp.$(call hash,$(REVD)/gb_tile/final/stamp $(REVD_TILE_FLOW_FILES) \
	  flow/common/eco_vt.tcl signoff/gb_tile_revd.toml,$(gb_tile_ECO_VT) $(REVD_ECO_PORT_MARGIN))

$(REVD_TILE_VT)/stamp.%:
	@echo "revision D: threshold swaps of gb_tile"
	rm -rf $(REVD_TILE_VT) && mkdir -p $(REVD_TILE_VT_RESULTS)
	signoff run signoff/gb_tile_revd.toml --only parasitics -D stage=final --out $(REVD_TILE_VT)/signoff \
	  > $(REVD_TILE_VT)/parasitics.log 2>&1 || (tail -20 $(REVD_TILE_VT)/parasitics.log; exit 1)
	GB_ECO_STEP=setup GB_CORNER_LIBS="$(call corner_libs,SS,$(TILE_MACROS))" GB_ODB_IN=$(REVD_TILE_ROUTE_RESULTS)/6_final.odb \
	  GB_ODB_OUT=$(REVD_TILE_VT_RESULTS)/6_1_fill.odb GB_SPEF=$(REVD_TILE_VT)/signoff/parasitics/SS.spef \
	  GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc GB_ECO_MARGIN=$(gb_tile_ECO_VT) GB_SWAPS=$(REVD_TILE_VT)/swaps.txt \
	  $(call run_script,$(REVD_TILE_VT)/eco_setup.log,flow/common/eco_vt.tcl)
	GB_CORNER_LIBS="$(call corner_libs,SS,$(TILE_MACROS))" GB_ODB_IN=$(REVD_TILE_VT_RESULTS)/6_1_fill.odb \
	  GB_ODB_OUT=$(REVD_TILE_VT_RESULTS)/6_1_ports.odb GB_SPEF=$(REVD_TILE_VT)/signoff/parasitics/SS.spef \
	  GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc GB_ECO_PORT_MARGIN=$(REVD_ECO_PORT_MARGIN) GB_SWAPS=$(REVD_TILE_VT)/swaps.txt \
	  $(call run_script,$(REVD_TILE_VT)/eco_ports.log,flow/revd/eco_ports.tcl)
	mv $(REVD_TILE_VT_RESULTS)/6_1_ports.odb $(REVD_TILE_VT_RESULTS)/6_1_fill.odb
	GB_ECO_STEP=hold GB_CORNER_LIBS="$(call corner_libs,FF,$(TILE_MACROS))" GB_ODB_IN=$(REVD_TILE_VT_RESULTS)/6_1_fill.odb \
	  GB_SPEF=$(REVD_TILE_VT)/signoff/parasitics/FF.spef GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc \
	  GB_ECO_MARGIN=$(gb_tile_ECO_VT) $(call run_script,$(REVD_TILE_VT)/eco_hold.log,flow/common/eco_vt.tcl)
	cp $(REVD_TILE_ROUTE_RESULTS)/1_2_yosys.v $(REVD_TILE_ROUTE_RESULTS)/1_2_yosys.sdc $(REVD_TILE_VT_RESULTS)
	cp $(REVD_TILE_ROUTE_RESULTS)/6_final.sdc $(REVD_TILE_VT_RESULTS)/6_1_fill.sdc
	cp $(REVD_TILE_ROUTE_RESULTS)/6_final.sdc $(REVD_TILE_VT_RESULTS)/6_final.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_tile/closing.mk WORK_HOME=$(REVD_TILE_VT)/orfs \
	  FLOW_VARIANT=revd LEVEL_BUILD=$(REVD)/gb_tile -o $(REVD_TILE_VT_RESULTS)/1_2_yosys.v -o $(REVD_TILE_VT_RESULTS)/1_2_yosys.sdc \
	  -o $(REVD_TILE_VT_RESULTS)/6_1_fill.odb -o $(REVD_TILE_VT_RESULTS)/6_1_fill.sdc do-6_report do-gds \
	  > $(REVD_TILE_VT)/final.log 2>&1 || (tail -30 $(REVD_TILE_VT)/final.log; exit 1)
	GB_ODB=$(REVD_TILE_VT_RESULTS)/6_final.odb GB_DEF=$(REVD_TILE_VT)/gb_tile.def $(OPENROAD_EXE) -exit -no_init \
	  flow/common/write_def.tcl > $(REVD_TILE_VT)/def.log 2>&1
	cp $(REVD_TILE_VT_RESULTS)/6_final.gds $(REVD_TILE_VT)/gb_tile.gds
	@echo $* > $(REVD_TILE_VT)/stamp && touch $@

# Views of the tile, one corner a session
gb_tile-revd-abstract: $(REVD_TILE_VIEW_TARGET)
	@echo "revision D: gb_tile-abstract"
	@$(REVD_TILE_MAKE) gb_tile-abstract

# Length of each tile chain, from the layout of the tile's views, for the cluster's chain balance
gb_tile-revd-chains: $(REVD_TILE_VIEW_TARGET)
	@$(MAKE) --no-print-directory $(REVD_TILE_CHAINS)/stamp.$(call hash,$(REVD_TILE_VIEW_STAMP) flow/gb_cluster/revc_trace.tcl \
	  flow/common/scan_procs.tcl,$(REVD_TILE_VIEWS_FROM))

$(REVD_TILE_CHAINS)/stamp.%:
	@echo "revision D: chains of gb_tile"
	rm -rf $(REVD_TILE_CHAINS) && mkdir -p $(REVD_TILE_CHAINS)
	GB_ODB=$(REVD_TILE_VIEW_ODB) GB_TRACE_DIR=$(REVD_TILE_CHAINS) GB_TRACE_CHAINS="0 1 2 3 4 5 6 7" \
	  $(call run_script,$(REVD_TILE_CHAINS)/trace.log,flow/gb_cluster/revc_trace.tcl)
	@grep '^Trace' $(REVD_TILE_CHAINS)/trace.log
	@echo $* > $(REVD_TILE_CHAINS)/stamp && touch $@

# Macro and block placement of each placed level against revision A's (flow/revd/*_macros.txt, written by
# scripts/revd_macros.py from revision A's final layouts)
.PHONY: gb_tile-revd-macros gb_cluster-revd-macros
gb_tile-revd-macros gb_cluster-revd-macros: %-revd-macros: %-revd-place
	python3 scripts/revd_macros.py $(REVD)/$*/place/$*.def --table flow/revd/$*_macros.txt

# Core-clock chains of the placed cluster, spare flops included: each within GB_SCAN_SPREAD of their mean, and each
# tile chain's top registers between u_tile1 and u_tile2
REVD_CLUSTER_CHAINS = $(REVD)/gb_cluster/place/chains

.PHONY: gb_cluster-revd-chains
gb_cluster-revd-chains: gb_cluster-revd-place
	rm -rf $(REVD_CLUSTER_CHAINS) && mkdir -p $(REVD_CLUSTER_CHAINS)
	GB_ODB=$(REVD)/gb_cluster/orfs/results/asap7/gb_cluster/base/3_place.odb GB_TRACE_DIR=$(REVD_CLUSTER_CHAINS) \
	  GB_TRACE_CHAINS="0 1 2 3 4 5 6 7 8 9" $(call run_script,$(REVD_CLUSTER_CHAINS)/trace.log,flow/gb_cluster/revc_trace.tcl)
	python3 scripts/revd_chains.py $(REVD_CLUSTER_CHAINS)/chains.tsv $(REVD_TILE_CHAINS)/chains.tsv --spread 5
