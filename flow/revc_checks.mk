# Checks of revision C, kept apart from flow/revc.mk, which enters the stage's hash

# Netlist difference against revision A: no cell added, removed or resized, and only the plan's pins and spares rewired
.PHONY: gb_cluster-revc-diff
gb_cluster-revc-diff: gb_cluster-revc
	python3 scripts/revc_diff.py $(gb_cluster_ROUTE_RESULTS)/6_final.v $(REVC_RESULTS)/6_final.v $(REVC_PLAN) \
	  > $(REVC_CLUSTER)/netlist_diff.txt; status=$$?; cat $(REVC_CLUSTER)/netlist_diff.txt; exit $$status

# Base-layer XOR of revision C's merged GDS against revision A's
.PHONY: revc-xor
revc-xor: gb_cluster-revc
	@mkdir -p $(BASE_XOR)
	$(call base_xor,gb_cluster,$(BUILD)/gb_cluster/final/gb_cluster.gds,$(REVC_CLUSTER)/gb_cluster.gds,$(BASE_XOR)/revc_gb_cluster.txt)

# Equivalence of revision C's top with revision A's, scan held off: both final netlists with the scan outputs taken
# away and the tiles' scan inputs tied low, since the tile's own proof shows that its function reads none of them
# with scan_en at 0. The tiles and SRAMs are compared at their pins.
REVC_EQUIVALENCE = $(realpath $(BUILD))/revc/gb_cluster/equivalence
REVC_EQUIVALENCE_LIBS = $(call corner_libs,SS,$(CLUSTER_MACROS)) $(REVB_TILE_ABSTRACT)/gb_tile_SS.lib

# $(call revc_equivalence_input,NETLIST,OUT): the netlist as the proof reads it
define revc_equivalence_input
	python3 scripts/drop_ports.py $(1) --top gb_cluster --port scan_out -o $(2).scan_free
	python3 scripts/tie_pins.py $(2).scan_free --instance 'u_tile?' --pin scan_in --width 8 -o $(2)
	rm $(2).scan_free
endef

.PHONY: gb_cluster-revc-equivalence gb_cluster-revc-equivalence-bad
gb_cluster-revc-equivalence: gb_cluster-revc
	@echo "equivalence: gb_cluster, revision C against revision A"
	rm -rf $(REVC_EQUIVALENCE) && mkdir -p $(REVC_EQUIVALENCE)/top/in
	$(call revc_equivalence_input,$(gb_cluster_ROUTE_RESULTS)/6_final.v,$(REVC_EQUIVALENCE)/top/in/golden.v)
	$(call revc_equivalence_input,$(REVC_RESULTS)/6_final.v,$(REVC_EQUIVALENCE)/top/in/netlist.v)
	echo "/* no boxes: the tiles and SRAMs are Liberty cells */" > $(REVC_EQUIVALENCE)/top/in/boxes.v
	$(call run_top_step,gb_cluster,$(REVC_EQUIVALENCE_LIBS),$(REVC_EQUIVALENCE)/top,0)

# The same proof on a copy of revision C's top in which one NAND gate of the core takes a wrong input; it must end in
# a difference (exit 1)
gb_cluster-revc-equivalence-bad: gb_cluster-revc-equivalence
	@echo "equivalence: gb_cluster, revision C with one functional connection wrong"
	rm -rf $(REVC_EQUIVALENCE)/bad && mkdir -p $(REVC_EQUIVALENCE)/bad/in
	python3 scripts/rewire_netlist.py $(REVC_EQUIVALENCE)/top/in/netlist.v --gate-output _13844_ --old _13843_ --new _13659_ \
	  -o $(REVC_EQUIVALENCE)/bad/in/netlist.v
	cp $(REVC_EQUIVALENCE)/top/in/golden.v $(REVC_EQUIVALENCE)/top/in/boxes.v $(REVC_EQUIVALENCE)/bad/in
	$(call run_top_step,gb_cluster,$(REVC_EQUIVALENCE_LIBS),$(REVC_EQUIVALENCE)/bad,1)

# Order of every chain of the patched layout, link by link, against revision A's chains cut as the plan says. The bad
# run checks the same layout against a plan copy whose first two segments change chains, and must fail.
.PHONY: gb_cluster-revc-chains gb_cluster-revc-chains-bad
gb_cluster-revc-chains: gb_cluster-revc
	@mkdir -p $(REVC_CLUSTER)/chains
	GB_ODB=$(REVC_RESULTS)/6_final.odb GB_TRACE_DIR=$(REVC_CLUSTER)/chains GB_TRACE_CHAINS="0 1 2 3 4 5 6 7 8" \
	  $(call run_script,$(REVC_CLUSTER)/chains/trace.log,flow/gb_cluster/revc_trace.tcl)
	python3 scripts/revc_chains.py $(REVC_TRACE)/chains.tsv $(REVC_CLUSTER)/chains/chains.tsv $(REVC_PLAN)

gb_cluster-revc-chains-bad: gb_cluster-revc-chains
	sed -e 's/^segment 0 /segment X /; s/^segment 1 /segment 0 /; s/^segment X /segment 1 /' $(REVC_PLAN) > $(REVC_CLUSTER)/chains/swapped_plan.txt
	python3 scripts/revc_chains.py $(REVC_TRACE)/chains.tsv $(REVC_CLUSTER)/chains/chains.tsv $(REVC_CLUSTER)/chains/swapped_plan.txt; \
	  test $$? -eq 1 && echo "revc_chains: the swapped plan failed, as it must"

# Pins that end the joins, for the flat timing's report of the worst path through each
REVC_THROUGH_PINS = $(REVC_CLUSTER)/through_pins.txt

$(REVC_THROUGH_PINS): $(REVC_PLAN)
	@mkdir -p $(@D)
	awk '$$1 == "cut" {print $$2, $$3}' $< > $@
