# Revision B of the tile: the metal-only patch on revision A's final layout, then its final report, DEF and GDS

REVB = $(BUILD)/revb
REVB_TILE = $(REVB)/gb_tile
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
