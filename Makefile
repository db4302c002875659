# Build of the tile and the cluster

export PROJECT_DIR := $(abspath .)
BUILD := $(PROJECT_DIR)/build
include tools/flow.mk

TILE_RTL ?= rtl/gb_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv)
CLUSTER_RTL ?= rtl/gb_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/tile/*.sv)
LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
       fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef fakeram7_256x34.lef)
FLOW_SHARED = $(wildcard flow/common/*.tcl) flow/floorplan.py tools/flow.mk

# A stage is redone when the content of its inputs changes: each stamp is named by their hash
hash = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)

.PHONY: all gb_tile gb_cluster
all: gb_tile gb_cluster
gb_tile: gb_tile-place
gb_cluster: gb_cluster-place

define level_rules
$(1)_ORFS = $(BUILD)/$(1)/orfs
$(1)_RESULTS = $$($(1)_ORFS)/results/asap7/$(1)/base
$(1)_SYNTH_HASH := $$(call hash,$(2) constraints/$(1).func.sdc tools/synth.tcl tools/flow.mk)
$(1)_FLOOR_HASH := $$(call hash,$$(BUILD)/$(1)/synth/stamp flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $$(FLOW_SHARED) constraints/$(1).func.sdc $(4))
$(1)_PLACE_HASH := $$(call hash,$$(BUILD)/$(1)/floorplan/stamp flow/$(1)/config.mk $$(FLOW_SHARED))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place
$(1)-synth: $$(BUILD)/$(1)/synth/stamp.$$($(1)_SYNTH_HASH)
$(1)-floorplan: $(1)-synth
	@$$(MAKE) --no-print-directory $$(BUILD)/$(1)/floorplan/stamp.$$(call hash,$$(BUILD)/$(1)/synth/stamp flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $$(FLOW_SHARED) constraints/$(1).func.sdc $(4))
$(1)-place: $(1)-floorplan
	@$$(MAKE) --no-print-directory $$(BUILD)/$(1)/place/stamp.$$(call hash,$$(BUILD)/$(1)/floorplan/stamp flow/$(1)/config.mk $$(FLOW_SHARED))

$$(BUILD)/$(1)/synth/stamp.%:
	@mkdir -p $$(@D)
	@echo "synthesis: $(1)"
	$$(call run_synthesis,$(1),$(2),$$(PROJECT_DIR)/constraints/$(1).func.sdc,$$(@D)/$(1).v,$$(@D),$(3),$$(SYNTH_VT),$(5),$(6))
	@echo $$* > $$(@D)/stamp && touch $$@

$$(BUILD)/$(1)/floorplan/stamp.%:
	@mkdir -p $$(@D) $$($(1)_RESULTS)
	@echo "floorplan: $(1)"
	python3 flow/floorplan.py $(1) $(7) $$(addprefix --lef ,$$(LEFS)) --out $$(@D)
	cp $$(BUILD)/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).func.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/2_*
	$$(call run_layout,$$(PROJECT_DIR)/flow/$(1)/config.mk,$$($(1)_ORFS),$(1),floorplan,$$(@D)/orfs.log)
	GB_ODB=$$($(1)_RESULTS)/2_floorplan.odb GB_DEF=$$(@D)/$(1).def $$(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $$(@D)/def.log 2>&1
	@echo $$* > $$(@D)/stamp && touch $$@

$$(BUILD)/$(1)/place/stamp.%:
	@mkdir -p $$(@D)
	@echo "placement: $(1)"
	rm -f $$($(1)_RESULTS)/3_*
	$$(call run_layout,$$(PROJECT_DIR)/flow/$(1)/config.mk,$$($(1)_ORFS),$(1),place,$$(@D)/orfs.log)
	GB_ODB=$$($(1)_RESULTS)/3_3_place_gp.odb GB_DEF=$$(@D)/$(1).global.def $$(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $$(@D)/def.log 2>&1
	GB_ODB=$$($(1)_RESULTS)/3_place.odb GB_DEF=$$(@D)/$(1).def $$(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl >> $$(@D)/def.log 2>&1
	@echo $$* > $$(@D)/stamp && touch $$@
endef

SYNTH_VT ?= LVT RVT
TILE_NETLIST = $(BUILD)/gb_tile/synth/gb_tile.v
$(eval $(call level_rules,gb_tile,$(TILE_RTL),fakeram_256x128 fakeram_256x64,,,,--netlist $(TILE_NETLIST)))
$(eval $(call level_rules,gb_cluster,$(CLUSTER_RTL),fakeram_256x128 fakeregfile_128x64 fakeram7_256x34,$(BUILD)/gb_tile/abstract/stamp,gb_tile,$(BUILD)/gb_tile/abstract/gb_tile_slow.lib,--tile-plan $(BUILD)/gb_tile/floorplan/floorplan.json))
