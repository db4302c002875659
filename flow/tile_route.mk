# Tile stages after placement

ifndef TILE_ROUTE_RULES
TILE_ROUTE_RULES = 1

TILE_STAGE_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile -f $(PROJECT_DIR)/flow/tile_route.mk
TILE_CLOSING = $(PROJECT_DIR)/flow/gb_tile/closing.mk
TILE_CLOSING_INPUTS = flow/gb_tile/closing.mk flow/gb_tile/config.mk constraints/gb_tile.func.sdc tools/flow.mk
TILE_CTS = $(BUILD)/gb_tile/cts
TILE_GRT = $(BUILD)/gb_tile/route/global
TILE_ROUTE = $(BUILD)/gb_tile/route
TILE_FINAL = $(BUILD)/gb_tile/final
TILE_CTS_RESULTS = $(TILE_CTS)/orfs/results/asap7/gb_tile/base
TILE_ROUTE_RESULTS = $(TILE_ROUTE)/orfs/results/asap7/gb_tile/base

# $(call tile_corner_reports,ODB,FOLDER,PARASITICS): timing of one stage, each corner in a session of its own
define tile_corner_reports
	$(foreach corner,SS FF,mkdir -p $(2)/$(corner) && \
	  GB_CORNER_LIBS="$(call corner_libs,$(corner),$(TILE_MACROS))" GB_ODB=$(1) GB_REPORTS=$(2)/$(corner) \
	  GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc GB_SCAN_FREE=1 GB_PARASITICS=$(3) \
	  GB_GUIDES=$(TILE_ROUTE_RESULTS)/route.guide \
	  $(call run_script,$(2)/$(corner)/report.log,flow/common/cts_report.tcl) &&) true
endef

.PHONY: gb_tile-cts gb_tile-grt gb_tile-route gb_tile-final gb_tile-route-picture

# The stages take the placement as it stands and never rebuild it, because the hooks in flow/common also enter the
# placement's hash. Run gb_tile-place first.
gb_tile-cts:
	@$(TILE_STAGE_MAKE) $(TILE_CTS)/stamp.$(call hash,$(BUILD)/gb_tile/place/stamp $(TILE_CLOSING_INPUTS) $(wildcard flow/common/cts_*.tcl))
gb_tile-grt: gb_tile-cts
	@$(TILE_STAGE_MAKE) $(TILE_GRT)/stamp.$(call hash,$(TILE_CTS)/stamp $(TILE_CLOSING_INPUTS) $(wildcard flow/common/route_*.tcl))
gb_tile-route: gb_tile-grt
	@$(TILE_STAGE_MAKE) $(TILE_ROUTE)/stamp.$(call hash,$(TILE_GRT)/stamp $(TILE_CLOSING_INPUTS))
gb_tile-final: gb_tile-route
	@$(TILE_STAGE_MAKE) $(TILE_FINAL)/stamp.$(call hash,$(TILE_ROUTE)/stamp $(TILE_CLOSING_INPUTS) $(wildcard flow/common/finish_*.tcl))

# Clock tree, with timing repair at both corners
$(TILE_CTS)/stamp.%:
	@echo "clock tree: gb_tile"
	rm -rf $(TILE_CTS) && mkdir -p $(TILE_CTS_RESULTS)
	cp $(addprefix $(gb_tile_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) $(TILE_CTS_RESULTS)
	$(call run_layout,$(TILE_CLOSING),$(TILE_CTS)/orfs,gb_tile,do-cts,$(TILE_CTS)/orfs.log)
	GB_ODB=$(TILE_CTS_RESULTS)/4_cts.odb GB_DEF=$(TILE_CTS)/gb_tile.def $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $(TILE_CTS)/def.log 2>&1
	$(call tile_corner_reports,$(TILE_CTS_RESULTS)/4_cts.odb,$(TILE_CTS),placement)
	@echo $* > $(TILE_CTS)/stamp && touch $@

# Global route, with repair on its parasitics
$(TILE_GRT)/stamp.%:
	@echo "global route: gb_tile"
	rm -rf $(TILE_ROUTE) && mkdir -p $(TILE_GRT) $(TILE_ROUTE_RESULTS)
	cp $(addprefix $(TILE_CTS_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 4_cts.odb 4_cts.sdc) $(TILE_ROUTE_RESULTS)
	$(call run_layout,$(TILE_CLOSING),$(TILE_ROUTE)/orfs,gb_tile,do-grt,$(TILE_GRT)/orfs.log)
	$(call tile_corner_reports,$(TILE_ROUTE_RESULTS)/5_1_grt.odb,$(TILE_GRT),global)
	@echo $* > $(TILE_GRT)/stamp && touch $@

# Detailed route, antenna repair and filler cells
$(TILE_ROUTE)/stamp.%:
	@echo "detailed route: gb_tile"
	rm -f $(TILE_ROUTE_RESULTS)/5_2_* $(TILE_ROUTE_RESULTS)/5_3_* $(TILE_ROUTE_RESULTS)/5_route.*
	$(call run_layout,$(TILE_CLOSING),$(TILE_ROUTE)/orfs,gb_tile,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TILE_ROUTE)/orfs.log)
	@echo $* > $(TILE_ROUTE)/stamp && touch $@

# Final report, DEF and GDS
$(TILE_FINAL)/stamp.%:
	@echo "final layout: gb_tile"
	rm -rf $(TILE_FINAL) && mkdir -p $(TILE_FINAL)
	$(call run_layout,$(TILE_CLOSING),$(TILE_ROUTE)/orfs,gb_tile,do-finish do-gds,$(TILE_FINAL)/orfs.log)
	GB_ODB=$(TILE_ROUTE_RESULTS)/6_final.odb GB_DEF=$(TILE_FINAL)/gb_tile.def $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $(TILE_FINAL)/def.log 2>&1
	cp $(TILE_ROUTE_RESULTS)/6_final.gds $(TILE_FINAL)/gb_tile.gds
	@echo $* > $(TILE_FINAL)/stamp && touch $@

# Picture of the routed tile
gb_tile-route-picture: gb_tile-final
	@echo "picture: routed gb_tile"
	QT_QPA_PLATFORM=offscreen GB_LEFS="$(CELL_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(TILE_MACROS)))" \
	  GB_DEF=$(TILE_FINAL)/gb_tile.def GB_IMAGE=$(TILE_FINAL)/gb_tile_full.png GB_RESOLUTION=0.25 \
	  $(OPENROAD_VIEWER) -exit -no_init -no_splash flow/common/picture.tcl > $(TILE_FINAL)/picture.log 2>&1
	convert $(TILE_FINAL)/gb_tile_full.png -resize '$(PICTURE_WIDTH)x>' -colors 16 $(TILE_FINAL)/gb_tile.png
	@echo "picture: $(TILE_FINAL)/gb_tile.png, $$(stat -c %s $(TILE_FINAL)/gb_tile.png) bytes"

endif
