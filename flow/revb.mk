# Revision B of the tile: the metal-only patch on revision A's final layout, then its final report, DEF and GDS

REVB = $(BUILD)/revb
REVB_TILE = $(REVB)/gb_tile/patch
REVB_TILE_RESULTS = $(REVB_TILE)/orfs/results/asap7/gb_tile/revb

.PHONY: gb_tile-revb
gb_tile-revb: gb_tile-final
	@$(MAKE) --no-print-directory $(REVB_TILE)/stamp.$(call hash,$(BUILD)/gb_tile/final/stamp flow/gb_tile/revb_patch.tcl \
	  flow/gb_tile/revb_taps.txt flow/gb_tile/closing.mk flow/gb_tile/config.mk flow/revb.mk)

$(REVB_TILE)/stamp.%:
	@echo "revision B: gb_tile"
	rm -rf $(REVB_TILE) && mkdir -p $(REVB_TILE_RESULTS)
	cp $(gb_tile_ROUTE_RESULTS)/1_2_yosys.v $(gb_tile_ROUTE_RESULTS)/1_2_yosys.sdc $(REVB_TILE_RESULTS)
	cp $(gb_tile_ROUTE_RESULTS)/6_final.sdc $(REVB_TILE_RESULTS)/6_1_fill.sdc
	cp $(gb_tile_ROUTE_RESULTS)/6_final.sdc $(REVB_TILE_RESULTS)/6_final.sdc
	GB_ODB_IN=$(gb_tile_ROUTE_RESULTS)/6_final.odb GB_ODB_OUT=$(REVB_TILE_RESULTS)/6_1_fill.odb \
	  GB_TAPS=$(PROJECT_DIR)/flow/gb_tile/revb_taps.txt GB_REPORTS=$(REVB_TILE) \
	  $(call run_script,$(REVB_TILE)/patch.log,flow/gb_tile/revb_patch.tcl)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_tile/closing.mk WORK_HOME=$(REVB_TILE)/orfs FLOW_VARIANT=revb \
	  -o $(REVB_TILE_RESULTS)/1_2_yosys.v -o $(REVB_TILE_RESULTS)/1_2_yosys.sdc -o $(REVB_TILE_RESULTS)/6_1_fill.odb \
	  -o $(REVB_TILE_RESULTS)/6_1_fill.sdc do-6_report do-gds > $(REVB_TILE)/final.log 2>&1 || (tail -30 $(REVB_TILE)/final.log; exit 1)
	GB_ODB=$(REVB_TILE_RESULTS)/6_final.odb GB_DEF=$(REVB_TILE)/gb_tile.def $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $(REVB_TILE)/def.log 2>&1
	cp $(REVB_TILE_RESULTS)/6_final.gds $(REVB_TILE)/gb_tile.gds
	@echo $* > $(REVB_TILE)/stamp && touch $@

# Netlist difference against revision A: no cell added, removed or resized, and at most 30 cells a change
.PHONY: gb_tile-revb-diff
gb_tile-revb-diff: gb_tile-revb
	python3 scripts/netlist_diff.py $(gb_tile_ROUTE_RESULTS)/6_final.v $(REVB_TILE_RESULTS)/6_final.v | tee $(REVB_TILE)/netlist_diff.txt

# Equivalence of the patched tile with revision B's RTL, scan held off and the scan outputs taken away, in two steps:
# the RTL against revision B's synthesized netlist (rtl/, with the synthesis stages as hints), then that netlist against
# the patched tile (patch/). In the second step each spare flop that holds a new register takes the name that synthesis
# gave the register (registers.txt of the patch and the synthesis ladder), so that the registers pair by name.
REVB_EQUIVALENCE = $(realpath $(BUILD))/revb/gb_tile/equivalence
REVB_TILE_LIBS = $(call corner_libs,SS,$(TILE_MACROS))

.PHONY: gb_tile-revb-equivalence gb_tile-revb-equivalence-bad
gb_tile-revb-equivalence: gb_tile-revb revb-src revb-synth
	@echo "equivalence: gb_tile, revision B, RTL against its synthesized netlist"
	rm -rf $(REVB_EQUIVALENCE) && mkdir -p $(REVB_EQUIVALENCE)/rtl/in $(REVB_EQUIVALENCE)/patch/in
	python3 scripts/drop_ports.py $(REVB_SYNTH)/gb_tile.v --top gb_tile --port scan_out -o $(REVB_EQUIVALENCE)/synth.v
	$(call run_reference,gb_tile,$(REVB_TILE_RTL),$(REVB_TILE_LIBS),scan_out,$(REVB_EQUIVALENCE)/rtl/in/reference.v)
	cp $(REVB_EQUIVALENCE)/synth.v $(REVB_EQUIVALENCE)/rtl/in/netlist.v
	cp -r $(REVB_SYNTH)/stages $(REVB_EQUIVALENCE)/rtl/in/stages
	$(call run_rtl_step,gb_tile,$(REVB_TILE_LIBS),$(REVB_EQUIVALENCE)/rtl,0)
	@echo "equivalence: gb_tile, revision B, synthesized netlist against the patched tile"
	GB_ODB=$(REVB_TILE_RESULTS)/6_final.odb GB_NETLIST=$(REVB_EQUIVALENCE)/patched.v \
	  $(call run_script,$(REVB_EQUIVALENCE)/netlist.log,flow/common/write_netlist.tcl)
	python3 scripts/drop_ports.py $(REVB_EQUIVALENCE)/patched.v --top gb_tile --port scan_out -o $(REVB_EQUIVALENCE)/patched_scan_free.v
	$(call run_register_names,$(REVB_EQUIVALENCE)/patched_scan_free.v,$(REVB_TILE)/registers.txt,$(REVB_SYNTH)/stages/ladder.txt,$(REVB_EQUIVALENCE)/patch/in/netlist.v)
	cp $(REVB_EQUIVALENCE)/synth.v $(REVB_EQUIVALENCE)/rtl/in/reference.v.boxes $(REVB_EQUIVALENCE)/patch/in
	$(call run_netlist_step,gb_tile,$(REVB_TILE_LIBS),$(REVB_EQUIVALENCE)/patch,0)

# The patch step on copies of the patched tile with one wrong connection, each of which must end in a difference (exit
# 1): in the first, one of the two acceptance gates still reads pin_ready (revision A's rule) instead of
# pin_ready_last; in the second, field 0's first overflow gate takes the carry of the field's j adder instead of its i
# adder.
REVB_EQUIVALENCE_BAD = $(REVB_EQUIVALENCE)/bad

.PHONY: gb_tile-revb-equivalence-bad-carry
gb_tile-revb-equivalence-bad: gb_tile-revb-equivalence
	@echo "equivalence: gb_tile, revision B, an acceptance gate on pin_ready"
	rm -rf $(REVB_EQUIVALENCE_BAD)/ready && mkdir -p $(REVB_EQUIVALENCE_BAD)/ready/in
	python3 scripts/rewire_netlist.py $(REVB_EQUIVALENCE)/patch/in/netlist.v --gate-output _015921_ \
	  --old spare_88_SDFHx1_scan --new _009390_ -o $(REVB_EQUIVALENCE_BAD)/ready/in/netlist.v
	cp $(REVB_EQUIVALENCE)/patch/in/synth.v $(REVB_EQUIVALENCE)/patch/in/reference.v.boxes $(REVB_EQUIVALENCE_BAD)/ready/in
	$(call run_netlist_step,gb_tile,$(REVB_TILE_LIBS),$(REVB_EQUIVALENCE_BAD)/ready,1)

gb_tile-revb-equivalence-bad-carry: gb_tile-revb-equivalence
	@echo "equivalence: gb_tile, revision B, one overflow gate on the wrong carry"
	rm -rf $(REVB_EQUIVALENCE_BAD)/carry && mkdir -p $(REVB_EQUIVALENCE_BAD)/carry/in
	python3 scripts/rewire_netlist.py $(REVB_EQUIVALENCE)/patch/in/netlist.v --gate-output revb_overflow_xi0 \
	  --old 'u_buffer.g_field[0].u_add_i.carry_sign' --new 'u_buffer.g_field[0].u_add_j.carry_sign' -o $(REVB_EQUIVALENCE_BAD)/carry/in/netlist.v
	cp $(REVB_EQUIVALENCE)/patch/in/synth.v $(REVB_EQUIVALENCE)/patch/in/reference.v.boxes $(REVB_EQUIVALENCE_BAD)/carry/in
	$(call run_netlist_step,gb_tile,$(REVB_TILE_LIBS),$(REVB_EQUIVALENCE_BAD)/carry,1)

# Views of revision B's tile, one corner a session, from its final layout and extracted parasitics
REVB_TILE_ABSTRACT = $(REVB)/gb_tile/abstract

.PHONY: gb_tile-revb-abstract
gb_tile-revb-abstract: gb_tile-revb
	@$(MAKE) --no-print-directory $(REVB_TILE_ABSTRACT)/stamp.$(call hash,$(REVB_TILE)/stamp flow/common/abstract.tcl constraints/gb_tile.func.sdc,$(SYNTH_VT))

$(REVB_TILE_ABSTRACT)/stamp.%:
	@mkdir -p $(@D)
	@echo "views: gb_tile, revision B"
	$(foreach corner,SS TT FF,GB_LEVEL=gb_tile GB_CORNER=$(corner) GB_CORNER_LIBS="$(call corner_libs,$(corner),$(TILE_MACROS))" \
	  GB_ODB=$(REVB_TILE_RESULTS)/6_final.odb GB_SPEF=$(REVB_TILE_RESULTS)/6_final.spef GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc \
	  GB_ABSTRACT_DIR=$(@D) $(call run_script,$(@D)/abstract_$(corner).log,flow/common/abstract.tcl) &&) true
	@echo $* > $(@D)/stamp && touch $@

# The cluster with revision B's tiles: revision A's layout, its GDS merged with revision B's tile
REVB_CLUSTER = $(REVB)/gb_cluster
REVB_CLUSTER_RESULTS = $(REVB_CLUSTER)/orfs/results/asap7/gb_cluster/revb

.PHONY: gb_cluster-revb
gb_cluster-revb: gb_cluster-final gb_tile-revb
	@$(MAKE) --no-print-directory $(REVB_CLUSTER)/stamp.$(call hash,$(BUILD)/gb_cluster/final/stamp $(REVB_TILE)/stamp flow/revb.mk)

$(REVB_CLUSTER)/stamp.%:
	@echo "revision B: gb_cluster"
	rm -rf $(REVB_CLUSTER) && mkdir -p $(REVB_CLUSTER_RESULTS) $(REVB_CLUSTER)/orfs/logs/asap7/gb_cluster/revb \
	  $(REVB_CLUSTER)/orfs/reports/asap7/gb_cluster/revb
	cp $(addprefix $(gb_cluster_ROUTE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc) $(REVB_CLUSTER_RESULTS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/gb_cluster/closing.mk WORK_HOME=$(REVB_CLUSTER)/orfs FLOW_VARIANT=revb \
	  ADDITIONAL_GDS=$(REVB_TILE)/gb_tile.gds do-gds > $(REVB_CLUSTER)/gds.log 2>&1 || (tail -30 $(REVB_CLUSTER)/gds.log; exit 1)
	cp $(REVB_CLUSTER_RESULTS)/6_final.gds $(REVB_CLUSTER)/gb_cluster.gds
	cp $(BUILD)/gb_cluster/final/gb_cluster.def $(REVB_CLUSTER)/gb_cluster.def
	@echo $* > $(@D)/stamp && touch $@

# Base-layer XOR of revision B's GDS against revision A's, for the tile and the cluster's merged GDS
.PHONY: revb-xor
revb-xor: gb_tile-revb gb_cluster-revb
	@mkdir -p $(BASE_XOR)
	$(call base_xor,gb_tile,$(BUILD)/gb_tile/final/gb_tile.gds,$(REVB_TILE)/gb_tile.gds,$(BASE_XOR)/revb_gb_tile.txt)
	$(call base_xor,gb_cluster,$(BUILD)/gb_cluster/final/gb_cluster.gds,$(REVB_CLUSTER)/gb_cluster.gds,$(BASE_XOR)/revb_gb_cluster.txt)

# Slack into and out of each new register of revision B, on the sign-off extraction of a run of the patched tile
REVB_PATHS_RUN ?= $(BUILD)/signoff/gb_tile_revb
REVB_PATHS = $(REVB)/gb_tile/paths

.PHONY: gb_tile-revb-paths
gb_tile-revb-paths: gb_tile-revb
	@rm -rf $(REVB_PATHS) && mkdir -p $(REVB_PATHS)
	@echo "revision B: slack of the new registers, parasitics of $(REVB_PATHS_RUN)"
	$(foreach corner,SS FF,GB_CORNER=$(corner) GB_CORNER_LIBS="$(call corner_libs,$(corner),$(TILE_MACROS))" \
	  GB_ODB=$(REVB_TILE_RESULTS)/6_final.odb GB_SPEF=$(REVB_PATHS_RUN)/parasitics/$(corner).spef \
	  GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc GB_REGISTERS=$(REVB_TILE)/registers.txt \
	  GB_REPORT=$(REVB_PATHS)/paths_$(corner).tsv $(call run_script,$(REVB_PATHS)/paths_$(corner).log,flow/gb_tile/revb_paths.tcl) &&) true
	@cat $(REVB_PATHS)/paths_SS.tsv $(REVB_PATHS)/paths_FF.tsv | awk -F'\t' 'NR == 1 || $$1 != "register"' | column -t -s "$$(printf '\t')"
	@awk -F'\t' '$$1 != "register" && $$5 < 0 {bad = 1; print "revision B: negative slack: " $$0} END {exit bad}' \
	  $(REVB_PATHS)/paths_SS.tsv $(REVB_PATHS)/paths_FF.tsv
