# Revision A's ready mend: a metal-only change from placed spares on the routed tile, then its reports, DEF and GDS

REVA_TILE = $(REVA)/gb_tile/mend
REVA_TILE_RESULTS = $(REVA_TILE)/orfs/results/asap7/gb_tile/reva

.PHONY: gb_tile-reva
gb_tile-reva: gb_tile-final
	@$(MAKE) --no-print-directory $(REVA_TILE)/stamp.$(call hash,$(BUILD)/gb_tile/final/stamp flow/gb_tile/reva_mend.tcl \
	  flow/gb_tile/closing.mk flow/gb_tile/config.mk flow/reva.mk)

$(REVA_TILE)/stamp.%:
	@echo "revision A: ready mend of gb_tile"
	rm -rf $(REVA_TILE) && mkdir -p $(REVA_TILE_RESULTS)
	cp $(gb_tile_ROUTE_RESULTS)/1_2_yosys.v $(gb_tile_ROUTE_RESULTS)/1_2_yosys.sdc $(REVA_TILE_RESULTS)
	cp $(gb_tile_ROUTE_RESULTS)/6_final.sdc $(REVA_TILE_RESULTS)/6_1_fill.sdc
	cp $(gb_tile_ROUTE_RESULTS)/6_final.sdc $(REVA_TILE_RESULTS)/6_final.sdc
	GB_ODB_IN=$(gb_tile_ROUTE_RESULTS)/6_final.odb GB_ODB_OUT=$(REVA_TILE_RESULTS)/6_1_fill.odb GB_REPORTS=$(REVA_TILE) \
	  $(call run_script,$(REVA_TILE)/mend.log,flow/gb_tile/reva_mend.tcl)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_tile/closing.mk WORK_HOME=$(REVA_TILE)/orfs FLOW_VARIANT=reva \
	  -o $(REVA_TILE_RESULTS)/1_2_yosys.v -o $(REVA_TILE_RESULTS)/1_2_yosys.sdc -o $(REVA_TILE_RESULTS)/6_1_fill.odb \
	  -o $(REVA_TILE_RESULTS)/6_1_fill.sdc do-6_report do-gds > $(REVA_TILE)/final.log 2>&1 || (tail -30 $(REVA_TILE)/final.log; exit 1)
	GB_ODB=$(REVA_TILE_RESULTS)/6_final.odb GB_DEF=$(REVA_TILE)/gb_tile.def $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $(REVA_TILE)/def.log 2>&1
	cp $(REVA_TILE_RESULTS)/6_final.gds $(REVA_TILE)/gb_tile.gds
	@echo $* > $(REVA_TILE)/stamp && touch $@

# Netlist difference against the layout before the mend: no cell added, removed or resized
.PHONY: gb_tile-reva-diff
gb_tile-reva-diff: gb_tile-reva
	python3 scripts/netlist_diff.py $(gb_tile_ROUTE_RESULTS)/6_final.v $(REVA_TILE_RESULTS)/6_final.v --revision reva --changes ready \
	  > $(REVA_TILE)/netlist_diff.txt; status=$$?; cat $(REVA_TILE)/netlist_diff.txt; exit $$status

# Synthesis of the mended RTL, with the layout's constraints and settings, for the equivalence and the sign-off
REVA_SYNTH = $(REVA)/gb_tile/synth

.PHONY: reva-synth
reva-synth:
	@$(MAKE) --no-print-directory $(REVA_SYNTH)/stamp.$(call hash,$(REVA_TILE_RTL) constraints/gb_tile.func.sdc tools/synth.tcl tools/flow.mk,$(SYNTH_VT))

$(REVA_SYNTH)/stamp.%:
	@mkdir -p $(@D)
	@echo "revision A: synthesis of the mended gb_tile"
	$(call run_synthesis,gb_tile,$(REVA_TILE_RTL),$(PROJECT_DIR)/constraints/gb_tile.func.sdc,$(@D)/gb_tile.v,$(@D),$(TILE_MACROS),$(SYNTH_VT),,)
	@echo $* > $(@D)/stamp && touch $@

# Equivalence of the mended tile with the mended RTL, scan held off and the scan outputs taken away, in two steps: the
# RTL against its synthesized netlist (rtl/, with the synthesis stages as hints), then that netlist against the mended
# layout (mend/). The mend adds no register, so the registers pair by name.
REVA_EQUIVALENCE = $(realpath $(BUILD))/reva/gb_tile/equivalence
REVA_TILE_LIBS = $(call corner_libs,SS,$(TILE_MACROS))

.PHONY: gb_tile-reva-equivalence gb_tile-reva-equivalence-bad
gb_tile-reva-equivalence: gb_tile-reva reva-synth
	@echo "equivalence: gb_tile, revision A mended, RTL against its synthesized netlist"
	rm -rf $(REVA_EQUIVALENCE) && mkdir -p $(REVA_EQUIVALENCE)/rtl/in $(REVA_EQUIVALENCE)/mend/in
	python3 scripts/drop_ports.py $(REVA_SYNTH)/gb_tile.v --top gb_tile --port scan_out -o $(REVA_EQUIVALENCE)/synth.v
	$(call run_reference,gb_tile,$(REVA_TILE_RTL),$(REVA_TILE_LIBS),scan_out,$(REVA_EQUIVALENCE)/rtl/in/reference.v)
	cp $(REVA_EQUIVALENCE)/synth.v $(REVA_EQUIVALENCE)/rtl/in/netlist.v
	cp -r $(REVA_SYNTH)/stages $(REVA_EQUIVALENCE)/rtl/in/stages
	$(call run_rtl_step,gb_tile,$(REVA_TILE_LIBS),$(REVA_EQUIVALENCE)/rtl,0)
	@echo "equivalence: gb_tile, revision A mended, synthesized netlist against the mended layout"
	GB_ODB=$(REVA_TILE_RESULTS)/6_final.odb GB_NETLIST=$(REVA_EQUIVALENCE)/mended.v \
	  $(call run_script,$(REVA_EQUIVALENCE)/netlist.log,flow/common/write_netlist.tcl)
	python3 scripts/drop_ports.py $(REVA_EQUIVALENCE)/mended.v --top gb_tile --port scan_out -o $(REVA_EQUIVALENCE)/mend/in/netlist.v
	cp $(REVA_EQUIVALENCE)/synth.v $(REVA_EQUIVALENCE)/rtl/in/reference.v.boxes $(REVA_EQUIVALENCE)/mend/in
	$(call run_netlist_step,gb_tile,$(REVA_TILE_LIBS),$(REVA_EQUIVALENCE)/mend,0)

# The second step on a copy of the mended tile whose OR-AND gate takes lane_run inverted, straight from the register's QN,
# which must end in a difference (exit 1)
REVA_EQUIVALENCE_BAD = $(REVA_EQUIVALENCE)/bad

gb_tile-reva-equivalence-bad: gb_tile-reva-equivalence
	@echo "equivalence: gb_tile, revision A mended, the OR-AND gate on lane_run inverted"
	rm -rf $(REVA_EQUIVALENCE_BAD) && mkdir -p $(REVA_EQUIVALENCE_BAD)/in
	run_n=$$(tr -d '\n' < $(REVA_EQUIVALENCE)/mend/in/netlist.v | grep -o 'u_buffer\.lane_run\$$_DFF_P_ *([^;]*' \
	  | grep -o 'QN([^)]*)' | sed 's/^QN(//; s/)$$//; s/^ *\\//; s/ *$$//'); echo "lane_run's QN: $$run_n"; \
	python3 scripts/rewire_netlist.py $(REVA_EQUIVALENCE)/mend/in/netlist.v --gate-output reva_ready_data \
	  --old reva_ready_run --new "$$run_n" -o $(REVA_EQUIVALENCE_BAD)/in/netlist.v
	cp $(REVA_EQUIVALENCE)/mend/in/synth.v $(REVA_EQUIVALENCE)/mend/in/reference.v.boxes $(REVA_EQUIVALENCE_BAD)/in
	$(call run_netlist_step,gb_tile,$(REVA_TILE_LIBS),$(REVA_EQUIVALENCE_BAD),1)

# Views of the mended tile, one corner a session, from its final layout and extracted parasitics
REVA_TILE_ABSTRACT = $(REVA)/gb_tile/abstract

.PHONY: gb_tile-reva-abstract
gb_tile-reva-abstract: gb_tile-reva
	@$(MAKE) --no-print-directory $(REVA_TILE_ABSTRACT)/stamp.$(call hash,$(REVA_TILE)/stamp flow/common/abstract.tcl constraints/gb_tile.func.sdc,$(SYNTH_VT))

$(REVA_TILE_ABSTRACT)/stamp.%:
	@mkdir -p $(@D)
	@echo "views: gb_tile, revision A mended"
	$(foreach corner,SS TT FF,GB_LEVEL=gb_tile GB_CORNER=$(corner) GB_CORNER_LIBS="$(call corner_libs,$(corner),$(TILE_MACROS))" \
	  GB_ODB=$(REVA_TILE_RESULTS)/6_final.odb GB_SPEF=$(REVA_TILE_RESULTS)/6_final.spef GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc \
	  GB_ABSTRACT_DIR=$(@D) $(call run_script,$(@D)/abstract_$(corner).log,flow/common/abstract.tcl) &&) true
	@echo $* > $(@D)/stamp && touch $@

# The cluster with the mended tiles: the cluster's layout, its GDS merged with the mended tile
REVA_CLUSTER = $(REVA)/gb_cluster
REVA_CLUSTER_RESULTS = $(REVA_CLUSTER)/orfs/results/asap7/gb_cluster/reva

.PHONY: gb_cluster-reva
gb_cluster-reva: gb_cluster-final gb_tile-reva
	@$(MAKE) --no-print-directory $(REVA_CLUSTER)/stamp.$(call hash,$(BUILD)/gb_cluster/final/stamp $(REVA_TILE)/stamp flow/reva.mk)

$(REVA_CLUSTER)/stamp.%:
	@echo "revision A: gb_cluster with the mended tiles"
	rm -rf $(REVA_CLUSTER) && mkdir -p $(REVA_CLUSTER_RESULTS) $(REVA_CLUSTER)/orfs/logs/asap7/gb_cluster/reva \
	  $(REVA_CLUSTER)/orfs/reports/asap7/gb_cluster/reva
	cp $(addprefix $(gb_cluster_ROUTE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc) $(REVA_CLUSTER_RESULTS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_cluster/closing.mk WORK_HOME=$(REVA_CLUSTER)/orfs FLOW_VARIANT=reva \
	  ADDITIONAL_GDS=$(REVA_TILE)/gb_tile.gds do-gds > $(REVA_CLUSTER)/gds.log 2>&1 || (tail -30 $(REVA_CLUSTER)/gds.log; exit 1)
	cp $(REVA_CLUSTER_RESULTS)/6_final.gds $(REVA_CLUSTER)/gb_cluster.gds
	cp $(BUILD)/gb_cluster/final/gb_cluster.def $(REVA_CLUSTER)/gb_cluster.def
	@echo $* > $(@D)/stamp && touch $@

# Base-layer XOR of the mended tile's GDS against the tile before the mend
.PHONY: reva-xor
reva-xor: gb_tile-reva
	@mkdir -p $(BASE_XOR)
	$(call base_xor,gb_tile,$(BUILD)/gb_tile/final/gb_tile.gds,$(REVA_TILE)/gb_tile.gds,$(BASE_XOR)/reva_gb_tile.txt)
