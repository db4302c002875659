# Hand-off views of both levels and every revision, A to D, from the final routed layouts

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_LEVELS = gb_tile/revA gb_tile/revB gb_cluster/revA gb_cluster/revB gb_cluster/revC gb_tile/revD gb_cluster/revD

# Final layouts of each level and revision: GDS, database, netlist, router extraction and DEF. Revision A's tile is
# the layout after its ready mend (make gb_tile-reva), and its cluster's GDS holds that tile. Revision B of the
# cluster is revision A's layout with the patched tile merged into its GDS; revision C is the restitched layout with
# the same tile. Revision D's tile is the layout after its threshold swaps on the sign-off extraction
# (make gb_tile-revd-vt), and its cluster the layout after the clock-buffer swaps (make gb_cluster-revd-skew).
TILE_FINAL_A = $(BUILD)/reva/gb_tile/mend/orfs/results/asap7/gb_tile/reva
TILE_FINAL_B = $(BUILD)/revb/gb_tile/patch/orfs/results/asap7/gb_tile/revb
CLUSTER_FINAL = $(BUILD)/gb_cluster/route/orfs/results/asap7/gb_cluster/base
CLUSTER_FINAL_C = $(BUILD)/revc/gb_cluster/orfs/results/asap7/gb_cluster/revc
TILE_FINAL_D = $(BUILD)/revd/gb_tile/vt/orfs/results/asap7/gb_tile/revd
CLUSTER_FINAL_D = $(BUILD)/revd/gb_cluster/skew/orfs/results/asap7/gb_cluster/revd

HANDOFF_GDS_gb_tile_revA = $(BUILD)/reva/gb_tile/mend/gb_tile.gds
HANDOFF_GDS_gb_tile_revB = $(BUILD)/revb/gb_tile/patch/gb_tile.gds
HANDOFF_GDS_gb_cluster_revA = $(BUILD)/reva/gb_cluster/gb_cluster.gds
HANDOFF_GDS_gb_cluster_revB = $(BUILD)/revb/gb_cluster/gb_cluster.gds
HANDOFF_GDS_gb_cluster_revC = $(BUILD)/revc/gb_cluster/gb_cluster.gds
HANDOFF_GDS_gb_tile_revD = $(BUILD)/revd/gb_tile/vt/gb_tile.gds
HANDOFF_GDS_gb_cluster_revD = $(BUILD)/revd/gb_cluster/skew/gb_cluster.gds
HANDOFF_DEF_gb_tile_revA = $(BUILD)/reva/gb_tile/mend/gb_tile.def
HANDOFF_DEF_gb_tile_revB = $(BUILD)/revb/gb_tile/patch/gb_tile.def
HANDOFF_DEF_gb_cluster_revA = $(BUILD)/gb_cluster/final/gb_cluster.def
HANDOFF_DEF_gb_cluster_revB = $(BUILD)/gb_cluster/final/gb_cluster.def
HANDOFF_DEF_gb_cluster_revC = $(BUILD)/revc/gb_cluster/gb_cluster.def
HANDOFF_DEF_gb_tile_revD = $(BUILD)/revd/gb_tile/vt/gb_tile.def
HANDOFF_DEF_gb_cluster_revD = $(BUILD)/revd/gb_cluster/skew/gb_cluster.def
HANDOFF_RESULTS_gb_tile_revA = $(TILE_FINAL_A)
HANDOFF_RESULTS_gb_tile_revB = $(TILE_FINAL_B)
HANDOFF_RESULTS_gb_cluster_revA = $(CLUSTER_FINAL)
HANDOFF_RESULTS_gb_cluster_revB = $(CLUSTER_FINAL)
HANDOFF_RESULTS_gb_cluster_revC = $(CLUSTER_FINAL_C)
HANDOFF_RESULTS_gb_tile_revD = $(TILE_FINAL_D)
HANDOFF_RESULTS_gb_cluster_revD = $(CLUSTER_FINAL_D)

# Macros and blocks below each level, with @CORNER@ for the corner; the cluster reads the tile's views of its own
# revision
HANDOFF_MACROS_gb_tile = $(TILE_MACROS)
HANDOFF_MACROS_gb_cluster = $(CLUSTER_MACROS)
HANDOFF_BLOCKS_gb_tile_revA =
HANDOFF_BLOCKS_gb_tile_revB =
HANDOFF_BLOCKS_gb_cluster_revA = $(HANDOFF)/gb_tile/revA/gb_tile_@CORNER@.lib
HANDOFF_BLOCKS_gb_cluster_revB = $(HANDOFF)/gb_tile/revB/gb_tile_@CORNER@.lib
HANDOFF_BLOCKS_gb_cluster_revC = $(HANDOFF)/gb_tile/revB/gb_tile_@CORNER@.lib
HANDOFF_BLOCKS_gb_tile_revD =
HANDOFF_BLOCKS_gb_cluster_revD = $(HANDOFF)/gb_tile/revD/gb_tile_@CORNER@.lib

# The layouts are never rebuilt here: a missing one stops the hand-off
HANDOFF_LAYOUTS = $(foreach case,$(subst /,_,$(HANDOFF_LEVELS)),$(HANDOFF_GDS_$(case)) $(HANDOFF_DEF_$(case)) \
  $(addprefix $(HANDOFF_RESULTS_$(case))/6_final.,odb v spef))

.PHONY: handoff handoff-layouts handoff-views
handoff: handoff-views
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$(word 1,$(subst /, ,$(level))),$(word 2,$(subst /, ,$(level)))) &&) true
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

handoff-layouts:
	@missing="$(strip $(foreach file,$(HANDOFF_LAYOUTS),$(if $(wildcard $(file)),,$(file))))"; \
	  if [ -n "$$missing" ]; then echo "hand-off: missing final layouts, which this target does not build:"; \
	  for file in $$missing; do echo "  $$file"; done; exit 1; fi

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(word 1,$(subst /, ,$(level)))_$(corner).lib))

# $(call handoff_copy,LEVEL,REVISION): GDS, netlist, a SPEF a corner, both modes' SDC and the manifest
define handoff_copy
	cp $(HANDOFF_GDS_$(1)_$(2)) $(HANDOFF)/$(1)/$(2)/$(1).gds && \
	  cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.v $(HANDOFF)/$(1)/$(2)/$(1).v && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.spef $(HANDOFF)/$(1)/$(2)/$(1)_$(corner).spef &&) \
	  cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/$(2) && \
	  python3 scripts/handoff_manifest.py $(HANDOFF)/$(1)/$(2) --level $(1) --revision $(2) --target "make handoff" \
	    --equal-note "$(1)_SS.spef $(1)_TT.spef $(1)_FF.spef: the kit has one set of extraction rules, so the three corners' files are equal"
endef

# One session a corner: the Liberty view, and the LEF at SS, with the tool's timing settings for views from tools/.
# The work files stay in build/handoff/work.
HANDOFF_VIEW_HOOK = $(PROJECT_DIR)/tools/views.tcl

define handoff_view_rules
$$(HANDOFF)/$(1)/$(2)/$(1)_%.lib: flow/handoff/views.tcl $$(HANDOFF_VIEW_HOOK) constraints/$(1).func.sdc $(subst @CORNER@,%,$(HANDOFF_BLOCKS_$(1)_$(2))) | handoff-layouts
	@mkdir -p $$(@D) $$(HANDOFF_WORK)/$(1)/$(2)
	@echo "hand-off views: $(1) $(2) at $$*"
	@GB_LEVEL=$(1) GB_CORNER=$$* GB_CORNER_LIBS="$$(call corner_libs,$$*,$(HANDOFF_MACROS_$(1))) $$(subst @CORNER@,$$*,$(HANDOFF_BLOCKS_$(1)_$(2)))" \
	  GB_ODB=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.odb GB_SPEF=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.spef \
	  GB_SDC=$$(PROJECT_DIR)/constraints/$(1).func.sdc GB_OUT=$$(HANDOFF_WORK)/$(1)/$(2) GB_VIEW_HOOK=$$(HANDOFF_VIEW_HOOK) \
	  $$(if $$(filter SS,$$*),GB_LEF=$$(HANDOFF)/$(1)/$(2)/$(1).lef) \
	  $$(call run_script,$$(HANDOFF_WORK)/$(1)/$(2)/views_$$*.log,flow/handoff/views.tcl)
	@cp $$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$$*.lib $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_view_rules,$(word 1,$(subst /, ,$(level))),$(word 2,$(subst /, ,$(level))))))

# Port timing of each layout and of its Liberty view, one corner a session in sta: every port's setup and hold
# slack with the function mode's constraints, counted from the clock pin. The cluster's layout is timed with the
# tile's views of its own revision.
define handoff_timing_rules
$$(HANDOFF_WORK)/$(1)/$(2)/layout_%.txt: flow/handoff/port_timing.tcl constraints/$(1).func.sdc $(subst @CORNER@,%,$(HANDOFF_BLOCKS_$(1)_$(2))) | handoff-layouts
	@mkdir -p $$(@D)
	@echo "port timing: $(1) $(2) layout at $$*"
	@GB_CONTEXT=layout GB_TOP=$(1) GB_TABLE=$$@ GB_SDC=$$(PROJECT_DIR)/constraints/$(1).func.sdc \
	  GB_CORNER_LIBS="$$(call corner_libs,$$*,$(HANDOFF_MACROS_$(1))) $$(subst @CORNER@,$$*,$(HANDOFF_BLOCKS_$(1)_$(2)))" \
	  GB_NETLIST=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.v GB_SPEF=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.spef \
	  sta -no_init -exit flow/handoff/port_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

$$(HANDOFF_WORK)/$(1)/$(2)/view_%.txt: $$(HANDOFF)/$(1)/$(2)/$(1)_%.lib flow/handoff/port_timing.tcl scripts/compare_views.py
	@mkdir -p $$(@D)
	@echo "port timing: $(1) $(2) view at $$*"
	@python3 scripts/compare_views.py wrapper $$< --top $(1)_view -o $$(@D)/view_$$*.v
	@echo "$$(call corner_libs,$$*,$(HANDOFF_MACROS_$(1)))" > $$(@D)/view_$$*.libs
	@GB_CONTEXT=view GB_TOP=$(1)_view GB_TABLE=$$@ GB_SDC=$$(PROJECT_DIR)/constraints/$(1).func.sdc \
	  GB_CORNER_LIBS="$$$$(cat $$(@D)/view_$$*.libs)" GB_VIEW_LIB=$$< GB_WRAPPER=$$(@D)/view_$$*.v \
	  sta -no_init -exit flow/handoff/port_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_timing_rules,$(word 1,$(subst /, ,$(level))),$(word 2,$(subst /, ,$(level))))))

HANDOFF_TIMING_TABLES = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(level)/layout_$(corner).txt $(HANDOFF_WORK)/$(level)/view_$(corner).txt))

# Each Liberty view against its layout's port timing, and each LEF against its DEF; every comparison runs, and the
# target fails if any one does
HANDOFF_VIEW_TOLERANCE = 3

.PHONY: handoff-check handoff-check-timing handoff-check-lef
handoff-check: handoff-check-timing handoff-check-lef

handoff-check-timing: $(HANDOFF_TIMING_TABLES)
	@rm -f $(HANDOFF_WORK)/timing_summary.txt; status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  python3 scripts/compare_views.py compare --layout $(HANDOFF_WORK)/$(level)/layout_$(corner).txt \
	    --view $(HANDOFF_WORK)/$(level)/view_$(corner).txt --lib $(HANDOFF)/$(level)/$(word 1,$(subst /, ,$(level)))_$(corner).lib \
	    --label "$(subst /, ,$(level)) $(corner)" --tolerance $(HANDOFF_VIEW_TOLERANCE) \
	    --summary $(HANDOFF_WORK)/timing_summary.txt || status=1;)) \
	echo "hand-off timing: largest difference per view (ps), differences over $(HANDOFF_VIEW_TOLERANCE) ps, other faults"; \
	cat $(HANDOFF_WORK)/timing_summary.txt; exit $$status

handoff-check-lef: | handoff-layouts
	@rm -f $(HANDOFF_WORK)/lef_summary.txt; status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  python3 scripts/compare_lef.py $(HANDOFF)/$(level)/$(word 1,$(subst /, ,$(level))).lef $(HANDOFF_DEF_$(subst /,_,$(level))) \
	    --label "$(subst /, ,$(level))" --summary $(HANDOFF_WORK)/lef_summary.txt || status=1;) \
	echo "hand-off LEF: pins, pin shapes and faults per view"; cat $(HANDOFF_WORK)/lef_summary.txt; exit $$status

# The checks on edited copies of the tile's views: a pin moved by one track and a setup arc 20 ps late must fail
.PHONY: handoff-check-bad handoff-test
handoff-check-bad: $(HANDOFF_WORK)/gb_tile/revA/layout_SS.txt $(HANDOFF_WORK)/gb_tile/revA/view_SS.txt
	GB_HANDOFF=$(HANDOFF) python3 -m pytest -q -s scripts/handoff_bad_views.py

handoff-test:
	python3 -m pytest -q scripts/test_compare_views.py scripts/test_compare_lef.py
