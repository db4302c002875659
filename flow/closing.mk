# Stages after placement, for each level: clock tree, global route, detailed route, final layout and picture

ifndef CLOSING_RULES
CLOSING_RULES = 1

CLOSING_STAGE_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile -f $(PROJECT_DIR)/flow/closing.mk

# Settings of the clock balance on the routed layout, for a level that has one
include $(wildcard $(PROJECT_DIR)/flow/*/balance.mk)

# $(call closing_rules,LEVEL,CORNER_LIBS,LEFS,FINAL_INPUTS,ECO): CORNER_LIBS are the macros' and blocks' Liberty files
# with @CORNER@ for the corner; FINAL_INPUTS are stamps of what the GDS merge reads (a block's layout); ECO is "eco"
# for a slew repair on the routed layout ahead of the final stage. A level with flow/LEVEL/eco_balance.tcl also gets a
# clock balance on the routed layout ahead of the slew repair.
define closing_rules
$(1)_CLOSING = $$(PROJECT_DIR)/flow/$(1)/closing.mk
$(1)_CLOSING_INPUTS = flow/$(1)/closing.mk flow/$(1)/config.mk constraints/$(1).func.sdc tools/flow.mk
$(1)_CTS = $$(BUILD)/$(1)/cts
$(1)_GRT = $$(BUILD)/$(1)/route/global
$(1)_ROUTE = $$(BUILD)/$(1)/route
$(1)_FINAL = $$(BUILD)/$(1)/final
$(1)_ECO = $$(BUILD)/$(1)/eco
$(1)_BALANCE = $$(BUILD)/$(1)/balance
$(1)_CTS_RESULTS = $$($(1)_CTS)/orfs/results/asap7/$(1)/base
$(1)_ROUTE_RESULTS = $$($(1)_ROUTE)/orfs/results/asap7/$(1)/base

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-balance $(1)-eco $(1)-final $(1)-route-picture

# The stages take the placement as it stands and never rebuild it, because the hooks in flow/common also enter the
# placement's hash. Run $(1)-place first.
$(1)-cts:
	@$$(CLOSING_STAGE_MAKE) $$($(1)_CTS)/stamp.$$(call hash,$$(BUILD)/$(1)/place/stamp $$($(1)_CLOSING_INPUTS) $$(wildcard flow/common/cts_*.tcl) $$(wildcard flow/$(1)/cts_*.tcl))
$(1)-grt: $(1)-cts
	@$$(CLOSING_STAGE_MAKE) $$($(1)_GRT)/stamp.$$(call hash,$$($(1)_CTS)/stamp $$($(1)_CLOSING_INPUTS) $$(wildcard flow/common/route_*.tcl) $$(wildcard flow/$(1)/route_*.tcl))
$(1)-route: $(1)-grt
	@$$(CLOSING_STAGE_MAKE) $$($(1)_ROUTE)/stamp.$$(call hash,$$($(1)_GRT)/stamp $$($(1)_CLOSING_INPUTS))
ifeq ($(5),eco)
ifneq ($(wildcard flow/$(1)/eco_balance.tcl),)
$(1)-balance: $(1)-route
	@$$(CLOSING_STAGE_MAKE) $$($(1)_BALANCE)/stamp.$$(call hash,$$($(1)_ROUTE)/stamp $$($(1)_CLOSING_INPUTS) flow/$(1)/eco_balance.tcl flow/$(1)/balance.mk $$(foreach corner,SS FF,$$(subst @CORNER@,$$(corner),$(2) $$($(1)_BALANCE_BLOCK_CLOCK))))
$(1)-eco: $(1)-balance
	@$$(CLOSING_STAGE_MAKE) $$($(1)_ECO)/stamp.$$(call hash,$$($(1)_BALANCE)/stamp $$($(1)_CLOSING_INPUTS) flow/common/eco_slew.tcl)
$(1)_ECO_INPUT = $$($(1)_BALANCE)/5_route_balanced.odb
else
$(1)-eco: $(1)-route
	@$$(CLOSING_STAGE_MAKE) $$($(1)_ECO)/stamp.$$(call hash,$$($(1)_ROUTE)/stamp $$($(1)_CLOSING_INPUTS) flow/common/eco_slew.tcl)
$(1)_ECO_INPUT = $$($(1)_ROUTE_RESULTS)/5_route_routed.odb
endif
$(1)-final: $(1)-eco
	@$$(CLOSING_STAGE_MAKE) $$($(1)_FINAL)/stamp.$$(call hash,$$($(1)_ECO)/stamp $$($(1)_CLOSING_INPUTS) $$(wildcard flow/common/finish_*.tcl) $(4) flow/common/eco_vt.tcl,$$($(1)_ECO_VT))
else
$(1)-final: $(1)-route
	@$$(CLOSING_STAGE_MAKE) $$($(1)_FINAL)/stamp.$$(call hash,$$($(1)_ROUTE)/stamp $$($(1)_CLOSING_INPUTS) $$(wildcard flow/common/finish_*.tcl) $(4) flow/common/eco_vt.tcl,$$($(1)_ECO_VT))
endif

# Clock tree, with timing repair at both corners
$$($(1)_CTS)/stamp.%:
	@echo "clock tree: $(1)"
	rm -rf $$($(1)_CTS) && mkdir -p $$($(1)_CTS_RESULTS)
	cp $$(addprefix $$($(1)_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) $$($(1)_CTS_RESULTS)
	$$(call run_layout,$$($(1)_CLOSING),$$($(1)_CTS)/orfs,$(1),do-cts,$$($(1)_CTS)/orfs.log)
	GB_ODB=$$($(1)_CTS_RESULTS)/4_cts.odb GB_DEF=$$($(1)_CTS)/$(1).def $$(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $$($(1)_CTS)/def.log 2>&1
	$$(call closing_corner_reports,$(1),$(2),$$($(1)_CTS_RESULTS)/4_cts.odb,$$($(1)_CTS),placement)
	@echo $$* > $$($(1)_CTS)/stamp && touch $$@

# Global route, with repair on its parasitics
$$($(1)_GRT)/stamp.%:
	@echo "global route: $(1)"
	rm -rf $$($(1)_ROUTE) && mkdir -p $$($(1)_GRT) $$($(1)_ROUTE_RESULTS)
	cp $$(addprefix $$($(1)_CTS_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 4_cts.odb 4_cts.sdc) $$($(1)_ROUTE_RESULTS)
	$$(call run_layout,$$($(1)_CLOSING),$$($(1)_ROUTE)/orfs,$(1),do-grt,$$($(1)_GRT)/orfs.log)
	$$(call closing_corner_reports,$(1),$(2),$$($(1)_ROUTE_RESULTS)/5_1_grt.odb,$$($(1)_GRT),global)
	@echo $$* > $$($(1)_GRT)/stamp && touch $$@

# Detailed route, antenna repair and filler cells
$$($(1)_ROUTE)/stamp.%:
	@echo "detailed route: $(1)"
	rm -f $$($(1)_ROUTE_RESULTS)/5_2_* $$($(1)_ROUTE_RESULTS)/5_3_* $$($(1)_ROUTE_RESULTS)/5_route.* $$($(1)_ROUTE_RESULTS)/5_route_routed.odb
	$$(call run_layout,$$($(1)_CLOSING),$$($(1)_ROUTE)/orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$$($(1)_ROUTE)/orfs.log)
	@echo $$* > $$($(1)_ROUTE)/stamp && touch $$@

# Clock balance across levels on the routed layout. In each round a session at each corner measures every tile's miss
# on extracted parasitics, and what each change of a tap or delay buffer of the trunk does to it; a session after them
# makes the changes that most reduce the largest miss over both corners and routes them. A session at each corner then
# measures the result, which fails above the tolerance.
$$($(1)_BALANCE)/stamp.%:
	@echo "clock balance: $(1)"
	rm -rf $$($(1)_BALANCE) && mkdir -p $$($(1)_BALANCE)
	test -f $$($(1)_ROUTE_RESULTS)/5_route_routed.odb || cp $$($(1)_ROUTE_RESULTS)/5_route.odb $$($(1)_ROUTE_RESULTS)/5_route_routed.odb
	cp $$($(1)_ROUTE_RESULTS)/5_route_routed.odb $$($(1)_BALANCE)/5_route_balanced.odb
	$$(foreach round,$$($(1)_BALANCE_ROUNDS),$$(foreach corner,SS FF,$$(call balance_session,$(1),$(2),measure,$$(round),$$(corner)) &&) \
	  $$(call balance_session,$(1),$(2),change,$$(round),SS) &&) true
	$$(foreach corner,SS FF,$$(call balance_session,$(1),$(2),check,last,$$(corner)) &&) \
	  $$(call balance_session,$(1),$(2),judge,last,SS)
	@echo $$* > $$($(1)_BALANCE)/stamp && touch $$@

# Slew repair on the routed layout: the pins over their limit on extracted parasitics get a buffer halfway on their
# net, and the routed layout that the final stage reads is replaced by the repaired one
$$($(1)_ECO)/stamp.%:
	@echo "slew repair: $(1)"
	rm -rf $$($(1)_ECO) && mkdir -p $$($(1)_ECO)
	test -f $$($(1)_ROUTE_RESULTS)/5_route_routed.odb || cp $$($(1)_ROUTE_RESULTS)/5_route.odb $$($(1)_ROUTE_RESULTS)/5_route_routed.odb
	cp $$($(1)_ECO_INPUT) $$($(1)_ECO)/5_route_routed.odb
	$$(foreach step,find repair check,GB_ECO_STEP=$$(step) GB_CORNER_LIBS="$$(call corner_libs,SS,) $$(subst @CORNER@,SS,$(2))" \
	  GB_ODB_IN=$$($(1)_ECO)/$$(if $$(filter check,$$(step)),5_route_repaired,5_route_routed).odb GB_ODB_OUT=$$($(1)_ECO)/5_route_repaired.odb GB_VIOLATORS=$$($(1)_ECO)/violators.txt \
	  GB_SDC=$$(PROJECT_DIR)/constraints/$(1).func.sdc GB_REPORTS=$$($(1)_ECO) GB_ECO_BUFFER=BUFx8_ASAP7_75t_R \
	  GB_FILL_CELLS="$$(foreach vt,L R SL,$$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$$(cell)_ASAP7_75t_$$(vt)))" \
	  $$(call run_script,$$($(1)_ECO)/$$(step).log,flow/common/eco_slew.tcl) &&) true
	cp $$($(1)_ECO)/5_route_repaired.odb $$($(1)_ROUTE_RESULTS)/5_route.odb
	@echo $$* > $$($(1)_ECO)/stamp && touch $$@

# Final report, DEF and GDS
$$($(1)_FINAL)/stamp.%:
	@echo "final layout: $(1)"
	rm -rf $$($(1)_FINAL) && mkdir -p $$($(1)_FINAL)
	$$(call run_layout,$$($(1)_CLOSING),$$($(1)_ROUTE)/orfs,$(1),do-finish do-gds,$$($(1)_FINAL)/orfs.log)
	GB_ODB=$$($(1)_ROUTE_RESULTS)/6_final.odb GB_DEF=$$($(1)_FINAL)/$(1).def $$(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $$($(1)_FINAL)/def.log 2>&1
	cp $$($(1)_ROUTE_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	$$(if $$($(1)_ECO_VT),$$(call eco_vt,$(1),$(2)))
	@echo $$* > $$($(1)_FINAL)/stamp && touch $$@

# Picture of the routed level
$(1)-route-picture: $(1)-final
	@echo "picture: routed $(1)"
	QT_QPA_PLATFORM=offscreen GB_LEFS="$$(CELL_LEFS) $(3)" \
	  GB_DEF=$$($(1)_FINAL)/$(1).def GB_IMAGE=$$($(1)_FINAL)/$(1)_full.png GB_RESOLUTION=0.25 \
	  $$(OPENROAD_VIEWER) -exit -no_init -no_splash flow/common/picture.tcl > $$($(1)_FINAL)/picture.log 2>&1
	convert $$($(1)_FINAL)/$(1)_full.png -resize '$$(PICTURE_WIDTH)x>' -colors 16 $$($(1)_FINAL)/$(1).png
	@echo "picture: $$($(1)_FINAL)/$(1).png, $$$$(stat -c %s $$($(1)_FINAL)/$(1).png) bytes"
endef

# $(call eco_vt,LEVEL,CORNER_LIBS): the setup paths below LEVEL_ECO_VT ps on the sign-off extraction take faster
# threshold twins of their gates, which keep every footprint and wire; hold is checked at the fast corner, and the
# final report and GDS are written again
define eco_vt
	signoff run $(or $($(1)_LAYOUT_CONFIG),signoff/$(1).toml) --only parasitics --out $($(1)_FINAL)/signoff > $($(1)_FINAL)/parasitics.log 2>&1 || (tail -20 $($(1)_FINAL)/parasitics.log; exit 1)
	GB_ECO_STEP=setup GB_CORNER_LIBS="$(call corner_libs,SS,) $(subst @CORNER@,SS,$(2))" GB_ODB_IN=$($(1)_ROUTE_RESULTS)/6_final.odb \
	  GB_ODB_OUT=$($(1)_FINAL)/6_1_fill.odb GB_SPEF=$($(1)_FINAL)/signoff/parasitics/SS.spef GB_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc \
	  GB_ECO_MARGIN=$($(1)_ECO_VT) GB_SWAPS=$($(1)_FINAL)/swaps.txt $(call run_script,$($(1)_FINAL)/eco_setup.log,flow/common/eco_vt.tcl)
	GB_ECO_STEP=hold GB_CORNER_LIBS="$(call corner_libs,FF,) $(subst @CORNER@,FF,$(2))" GB_ODB_IN=$($(1)_FINAL)/6_1_fill.odb \
	  GB_SPEF=$($(1)_FINAL)/signoff/parasitics/FF.spef GB_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc GB_ECO_MARGIN=$($(1)_ECO_VT) \
	  $(call run_script,$($(1)_FINAL)/eco_hold.log,flow/common/eco_vt.tcl)
	cp $($(1)_FINAL)/6_1_fill.odb $($(1)_ROUTE_RESULTS)/6_1_fill.odb
	$(call run_layout,$($(1)_CLOSING),$($(1)_ROUTE)/orfs,$(1),do-6_report do-gds,$($(1)_FINAL)/eco_orfs.log)
	GB_ODB=$($(1)_ROUTE_RESULTS)/6_final.odb GB_DEF=$($(1)_FINAL)/$(1).def $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $($(1)_FINAL)/def.log 2>&1
	cp $($(1)_ROUTE_RESULTS)/6_final.gds $($(1)_FINAL)/$(1).gds
endef

# $(call balance_session,LEVEL,CORNER_LIBS,STEP,ROUND,CORNER): one session of the clock balance on the routed layout,
# which reads and writes the layout in the stage's folder; a change reads both corners' tables of its round, and the
# judgement those of the check
define balance_session
GB_BALANCE_STEP=$(3) GB_BALANCE_NAME=$(3)_$(4)_$(5) GB_BALANCE_DIR=$($(1)_BALANCE) GB_CORNER=$(5) \
	  GB_CORNER_LIBS="$(call corner_libs,$(5),) $(subst @CORNER@,$(5),$(2))" GB_BLOCK_CLOCK=$(subst @CORNER@,$(5),$($(1)_BALANCE_BLOCK_CLOCK)) \
	  GB_ODB_IN=$($(1)_BALANCE)/5_route_balanced.odb GB_ODB_OUT=$($(1)_BALANCE)/5_route_balanced.odb \
	  GB_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc GB_BALANCE_TABLE=$($(1)_BALANCE)/misses_$(4)_$(5).txt \
	  GB_BALANCE_TABLES="$($(1)_BALANCE)/misses_$(4)_SS.txt $($(1)_BALANCE)/misses_$(4)_FF.txt" \
	  GB_DELAY_SIZES="$($(1)_BALANCE_SIZES)" GB_BALANCE_TOLERANCE=$($(1)_BALANCE_TOLERANCE) \
	  GB_BALANCE_PIN_SLEW=$($(1)_BALANCE_PIN_SLEW) GB_BALANCE_DEPTH=$($(1)_BALANCE_DEPTH) \
	  GB_FILL_CELLS="$(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))" \
	  $(call run_script,$($(1)_BALANCE)/$(3)_$(4)_$(5).log,flow/$(1)/eco_balance.tcl)
endef

# $(call closing_corner_reports,LEVEL,CORNER_LIBS,ODB,FOLDER,PARASITICS): timing of one stage, each corner in a session
# of its own
define closing_corner_reports
	$(foreach corner,SS FF,mkdir -p $(4)/$(corner) && \
	  GB_CORNER_LIBS="$(call corner_libs,$(corner),) $(subst @CORNER@,$(corner),$(2))" GB_ODB=$(3) GB_REPORTS=$(4)/$(corner) \
	  GB_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc GB_SCAN_FREE=1 GB_PARASITICS=$(5) \
	  GB_GUIDES=$($(1)_ROUTE_RESULTS)/route.guide LAYER_PARASITICS_FILE=$(wildcard $(PROJECT_DIR)/flow/$(1)/wire_rc.tcl) \
	  $(call run_script,$(4)/$(corner)/report.log,flow/common/cts_report.tcl) &&) true
endef

endif
