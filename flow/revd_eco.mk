# Revision D: the cluster's clock-buffer swaps on its routed layout, as a stage after the final one

# The routed cluster's port skew at SS missed its limit on one register (signoff run of the timing groups, build of
# commit 6addf55). The listed clock buffers take faster threshold twins of the same footprint
# (flow/revd_eco/gb_cluster_clock_swaps.txt); the final report and the GDS merge run again in $(REVD_CLUSTER_SKEW),
# whose DEF and GDS revision D's cluster sign-off reads. The stage hashes the final stage's stamp and its own files,
# and stays out of the layout stages' hashes.
REVD_CLUSTER_SKEW = $(REVD)/gb_cluster/skew
REVD_CLUSTER_SKEW_RESULTS = $(REVD_CLUSTER_SKEW)/orfs/results/asap7/gb_cluster/revd
REVD_CLUSTER_ROUTE_RESULTS = $(REVD)/gb_cluster/route/orfs/results/asap7/gb_cluster/base
REVD_CLUSTER_SKEW_FILES = flow/revd_eco.mk flow/revd_eco/clock_swaps.tcl flow/revd_eco/gb_cluster_clock_swaps.txt

.PHONY: gb_cluster-revd-skew
gb_cluster-revd-skew: gb_cluster-revd-final
	@$(MAKE) --no-print-directory $(REVD_CLUSTER_SKEW)/stamp.$(call hash,$(REVD)/gb_cluster/final/stamp $(REVD_CLUSTER_SKEW_FILES))

$(REVD_CLUSTER_SKEW)/stamp.%:
	@echo "revision D: clock buffer swaps of gb_cluster"
	rm -rf $(REVD_CLUSTER_SKEW) && mkdir -p $(REVD_CLUSTER_SKEW_RESULTS)
	GB_ODB_IN=$(REVD_CLUSTER_ROUTE_RESULTS)/6_final.odb GB_ODB_OUT=$(REVD_CLUSTER_SKEW_RESULTS)/6_1_fill.odb \
	  GB_CLOCK_SWAPS=$(PROJECT_DIR)/flow/revd_eco/gb_cluster_clock_swaps.txt \
	  $(call run_script,$(REVD_CLUSTER_SKEW)/swaps.log,flow/revd_eco/clock_swaps.tcl)
	@grep '^Swapped\|^Clock buffer swaps' $(REVD_CLUSTER_SKEW)/swaps.log
	cp $(REVD_CLUSTER_ROUTE_RESULTS)/1_2_yosys.v $(REVD_CLUSTER_ROUTE_RESULTS)/1_2_yosys.sdc $(REVD_CLUSTER_SKEW_RESULTS)
	cp $(REVD_CLUSTER_ROUTE_RESULTS)/6_final.sdc $(REVD_CLUSTER_SKEW_RESULTS)/6_1_fill.sdc
	cp $(REVD_CLUSTER_ROUTE_RESULTS)/6_final.sdc $(REVD_CLUSTER_SKEW_RESULTS)/6_final.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_cluster/closing.mk WORK_HOME=$(REVD_CLUSTER_SKEW)/orfs \
	  FLOW_VARIANT=revd LEVEL_BUILD=$(REVD)/gb_cluster TILE_VIEWS=$(REVD)/gb_tile/abstract ADDITIONAL_GDS=$(REVD_TILE_VT)/gb_tile.gds \
	  -o $(REVD_CLUSTER_SKEW_RESULTS)/1_2_yosys.v -o $(REVD_CLUSTER_SKEW_RESULTS)/1_2_yosys.sdc \
	  -o $(REVD_CLUSTER_SKEW_RESULTS)/6_1_fill.odb -o $(REVD_CLUSTER_SKEW_RESULTS)/6_1_fill.sdc do-6_report do-gds \
	  > $(REVD_CLUSTER_SKEW)/final.log 2>&1 || (tail -30 $(REVD_CLUSTER_SKEW)/final.log; exit 1)
	GB_ODB=$(REVD_CLUSTER_SKEW_RESULTS)/6_final.odb GB_DEF=$(REVD_CLUSTER_SKEW)/gb_cluster.def $(OPENROAD_EXE) -exit -no_init \
	  flow/common/write_def.tcl > $(REVD_CLUSTER_SKEW)/def.log 2>&1
	cp $(REVD_CLUSTER_SKEW_RESULTS)/6_final.gds $(REVD_CLUSTER_SKEW)/gb_cluster.gds
	@echo $* > $(REVD_CLUSTER_SKEW)/stamp && touch $@
