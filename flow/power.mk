# Power analysis of the released layouts, from their sign-off runs' power checks (scripts/power_breakdown.py), with
# each level's leakage also at the slow corner (flow/power/leakage.tcl, one corner a session)

POWER = $(BUILD)/power
POWER_TILE_RUN ?= gb_tile_revb
POWER_TOP_RUN ?= gb_cluster_revc
POWER_TILE_VIEWS ?= $(BUILD)/revb/gb_tile/abstract
POWER_CORNERS = TT SS

power_level = $(if $(findstring cluster,$(1)),cluster,tile)
power_libs = $(call corner_libs,$(2),$(if $(findstring cluster,$(1)),$(CLUSTER_MACROS),$(TILE_MACROS))) \
  $(if $(findstring cluster,$(1)),$(POWER_TILE_VIEWS)/gb_tile_$(2).lib)

.PHONY: power-analysis
power-analysis: $(foreach run,$(POWER_TILE_RUN) $(POWER_TOP_RUN),$(POWER)/$(run)/breakdown.txt)

define power_rules
$(POWER)/$(1)/leakage_%.tsv: $(BUILD)/signoff/$(1)/layout/final.v $(BUILD)/signoff/$(1)/activity/activity.tcl flow/power/leakage.tcl
	@mkdir -p $$(@D)
	@echo "power: leakage of $(1) at $$*"
	@GB_CORNER_LIBS="$$(call power_libs,$(1),$$*)" GB_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v \
	  GB_TOP=$(if $(findstring cluster,$(1)),gb_cluster,gb_tile) GB_ACTIVITY=$(BUILD)/signoff/$(1)/activity/activity.tcl \
	  GB_OUT=$$@.part sta -no_init -exit flow/power/leakage.tcl > $$(@D)/leakage_$$*.log 2>&1 \
	  || (tail -20 $$(@D)/leakage_$$*.log; exit 1)
	@mv $$@.part $$@

$(POWER)/$(1)/breakdown.txt: $(BUILD)/signoff/$(1)/report.json $(BUILD)/signoff/$(1)/power/instances.tsv \
    $(foreach corner,$(POWER_CORNERS),$(POWER)/$(1)/leakage_$(corner).tsv) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --level $(call power_level,$(1)) --run $(BUILD)/signoff/$(1) \
	  --limits signoff/gb_$(call power_level,$(1)).limits.toml --netlist $(BUILD)/signoff/$(1)/layout/final.v \
	  --liberty $$(call power_libs,$(1),TT) \
	  $(foreach corner,$(POWER_CORNERS),--leakage $(corner)=$(POWER)/$(1)/leakage_$(corner).tsv) \
	  $(if $(findstring cluster,$(1)),--block-leakage gb_tile=$(POWER)/$(POWER_TILE_RUN)) > $$@.part
	@mv $$@.part $$@
	@cat $$@
endef
$(foreach run,$(POWER_TILE_RUN) $(POWER_TOP_RUN),$(eval $(call power_rules,$(run))))

# Timing margins at the SRAMs' pins of the released layouts, at the slow and fast corners, ahead of their clock gates
.PHONY: power-sram-margins
power-sram-margins: $(foreach run,$(POWER_TILE_RUN) $(POWER_TOP_RUN),$(foreach corner,SS FF,$(POWER)/$(run)/sram_margins_$(corner).tsv))

define margin_rules
$(POWER)/$(1)/sram_margins_%.tsv: $(BUILD)/signoff/$(1)/layout/final.v flow/power/sram_margins.tcl
	@mkdir -p $$(@D)
	@echo "power: SRAM margins of $(1) at $$*"
	@GB_CORNER_LIBS="$$(call power_libs,$(1),$$*)" GB_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v \
	  GB_TOP=$(if $(findstring cluster,$(1)),gb_cluster,gb_tile) GB_SDC=$(PROJECT_DIR)/constraints/gb_$(call power_level,$(1)).func.sdc \
	  GB_SPEF=$(BUILD)/signoff/$(1)/parasitics/$$*.spef GB_OUT=$$@.part \
	  sta -no_init -exit flow/power/sram_margins.tcl > $$(@D)/sram_margins_$$*.log 2>&1 \
	  || (tail -20 $$(@D)/sram_margins_$$*.log; exit 1)
	@mv $$@.part $$@
	@cat $$@
endef
$(foreach run,$(POWER_TILE_RUN) $(POWER_TOP_RUN),$(eval $(call margin_rules,$(run))))
