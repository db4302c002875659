# Revision C of the cluster: the top's scan chains restitched in metal on revision A's final layout, with revision B's tiles

REVC = $(BUILD)/revc
REVC_CLUSTER = $(REVC)/gb_cluster
REVC_RESULTS = $(REVC_CLUSTER)/orfs/results/asap7/gb_cluster/revc
REVC_PLAN = flow/gb_cluster/revc_plan.txt
REVC_TRACE = $(REVC_CLUSTER)/trace

# $(call revc_trace_plan,OUT): trace revision A's cluster and revision B's tile, and write the plan to OUT
define revc_trace_plan
	mkdir -p $(REVC_TRACE)/tile
	GB_ODB=$(gb_cluster_ROUTE_RESULTS)/6_final.odb GB_TRACE_DIR=$(REVC_TRACE) GB_TRACE_CHAINS="0 1 2 3 4 5 6 7 8" \
	  $(call run_script,$(REVC_TRACE)/trace.log,flow/gb_cluster/revc_trace.tcl)
	GB_ODB=$(REVB_TILE_RESULTS)/6_final.odb GB_TRACE_DIR=$(REVC_TRACE)/tile GB_TRACE_CHAINS="0 1 2 3 4 5 6 7" \
	  $(call run_script,$(REVC_TRACE)/tile/trace.log,flow/gb_cluster/revc_trace.tcl)
	python3 scripts/revc_plan.py $(REVC_TRACE)/chains.tsv $(REVC_TRACE)/spares.tsv $(REVC_TRACE)/tile/chains.tsv \
	  --def $(BUILD)/gb_cluster/final/gb_cluster.def -o $(1)
endef

.PHONY: gb_cluster-revc revc-plan
gb_cluster-revc: gb_cluster-final gb_tile-revb gb_tile-revb-abstract
	@$(MAKE) --no-print-directory $(REVC_CLUSTER)/stamp.$(call hash,$(BUILD)/gb_cluster/final/stamp $(REVB_TILE)/stamp \
	  $(REVB_TILE_ABSTRACT)/stamp flow/gb_cluster/revc_trace.tcl scripts/revc_plan.py $(REVC_PLAN) flow/gb_cluster/revc_patch.tcl \
	  flow/gb_cluster/closing.mk flow/gb_cluster/config.mk flow/revc.mk)

# Write the plan from the layouts as they stand, to commit after a change of revision A, revision B or the rules
revc-plan: gb_cluster-final gb_tile-revb
	@echo "revision C: plan from the routed layouts"
	$(call revc_trace_plan,$(PROJECT_DIR)/$(REVC_PLAN))

$(REVC_CLUSTER)/stamp.%:
	@echo "revision C: gb_cluster"
	rm -rf $(REVC_CLUSTER) && mkdir -p $(REVC_RESULTS)

	@# Plan again and stop unless the committed plan is the one that this layout gives
	$(call revc_trace_plan,$(REVC_CLUSTER)/plan.txt) > $(REVC_CLUSTER)/plan.log 2>&1 || (tail -20 $(REVC_CLUSTER)/plan.log; exit 1)
	@grep '^revc_plan' $(REVC_CLUSTER)/plan.log
	diff $(REVC_PLAN) $(REVC_CLUSTER)/plan.txt || (echo "revision C: $(REVC_PLAN) is not the plan of this layout; make revc-plan"; exit 1)

	@# Patch revision A's final layout, then its final report and the GDS with revision B's tile
	cp $(addprefix $(gb_cluster_ROUTE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc) $(REVC_RESULTS)
	cp $(gb_cluster_ROUTE_RESULTS)/6_final.sdc $(REVC_RESULTS)/6_1_fill.sdc
	cp $(gb_cluster_ROUTE_RESULTS)/6_final.sdc $(REVC_RESULTS)/6_final.sdc
	GB_ODB_IN=$(gb_cluster_ROUTE_RESULTS)/6_final.odb GB_ODB_OUT=$(REVC_RESULTS)/6_1_fill.odb GB_PLAN=$(PROJECT_DIR)/$(REVC_PLAN) \
	  GB_REPORTS=$(REVC_CLUSTER) $(call run_script,$(REVC_CLUSTER)/patch.log,flow/gb_cluster/revc_patch.tcl)
	@grep '^revc' $(REVC_CLUSTER)/patch.log
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_cluster/closing.mk WORK_HOME=$(REVC_CLUSTER)/orfs \
	  FLOW_VARIANT=revc TILE_VIEWS=$(REVB_TILE_ABSTRACT) ADDITIONAL_GDS=$(REVB_TILE)/gb_tile.gds \
	  -o $(REVC_RESULTS)/1_2_yosys.v -o $(REVC_RESULTS)/1_2_yosys.sdc -o $(REVC_RESULTS)/6_1_fill.odb \
	  -o $(REVC_RESULTS)/6_1_fill.sdc do-6_report do-gds > $(REVC_CLUSTER)/final.log 2>&1 || (tail -30 $(REVC_CLUSTER)/final.log; exit 1)
	GB_ODB=$(REVC_RESULTS)/6_final.odb GB_DEF=$(REVC_CLUSTER)/gb_cluster.def $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl \
	  > $(REVC_CLUSTER)/def.log 2>&1
	cp $(REVC_RESULTS)/6_final.gds $(REVC_CLUSTER)/gb_cluster.gds
	@echo $* > $(REVC_CLUSTER)/stamp && touch $@
