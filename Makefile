# Build of the tile and the cluster

export PROJECT_DIR := $(abspath .)
BUILD := $(PROJECT_DIR)/build
include tools/flow.mk
include tools/eqcheck.mk
include tools/sim.mk
include flow/closing.mk

REVA_TILE_RTL = rtl/gb_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv)
REVA_CLUSTER_RTL = rtl/gb_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/tile/*.sv)

# Revision A's layouts are built from its sources before the mend of the ready rule, a copy of rtl/ with
# eco/reva/base.patch applied; the mend is a metal change on the routed tile (flow/reva.mk)
REVA = $(BUILD)/reva
REVA_BASE = $(REVA)/base
REVA_BASE_PATCH = eco/reva/base.patch
TILE_RTL ?= $(addprefix $(REVA_BASE)/,$(REVA_TILE_RTL))
CLUSTER_RTL ?= $(addprefix $(REVA_BASE)/,$(REVA_CLUSTER_RTL))
LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
       fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef fakeram7_256x34.lef)
FLOW_SHARED = $(filter-out flow/common/cts_% flow/common/route_% flow/common/finish_%,$(wildcard flow/common/*.tcl)) flow/floorplan.py tools/flow.mk

# A stage is redone when the content of its inputs changes: each stamp is named by their hash
hash = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum | cut -c1-16)

# Sources of a synthesis for its hash: those of the copy before the mend are rtl/ and the patch
rtl_sources = $(patsubst $(REVA_BASE)/%,%,$(1)) $(if $(filter $(REVA_BASE)/%,$(1)),$(REVA_BASE_PATCH))

# Copy rtl/ and apply the patch; a hunk that needs an offset or fuzz fails the copy
.PHONY: reva-base
reva-base: $(REVA_BASE)/stamp.$(call hash,$(REVA_CLUSTER_RTL) $(REVA_BASE_PATCH))

$(REVA_BASE)/stamp.%:
	@echo "revision A: sources before the mend in $(REVA_BASE)"
	rm -rf $(REVA_BASE) && mkdir -p $(REVA_BASE)
	@tar -cf - rtl | tar -xf - -C $(REVA_BASE)
	@(cd $(REVA_BASE) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(PROJECT_DIR)/$(REVA_BASE_PATCH)) \
	  > $(REVA)/base.log 2>&1; status=$$?; cat $(REVA)/base.log; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|Reversed|ignored' $(REVA)/base.log; then \
	    echo "revision A: $(REVA_BASE_PATCH) does not apply cleanly"; exit 1; fi
	@echo $* > $(@D)/stamp && touch $@

.PHONY: all gb_tile gb_cluster
all: gb_tile gb_cluster
gb_tile: gb_tile-place
gb_cluster: gb_cluster-place

define level_rules
$(1)_ORFS = $(BUILD)/$(1)/orfs
$(1)_RESULTS = $$($(1)_ORFS)/results/asap7/$(1)/base
$(1)_SYNTH_HASH := $$(call hash,$$(call rtl_sources,$(2)) $(6) constraints/$(1).func.sdc tools/synth.tcl tools/flow.mk $(wildcard flow/$(1)/revb_taps.txt),$$(SYNTH_VT))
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
	$$(if $$(filter $$(REVA_BASE)/%,$(2)),@$$(MAKE) --no-print-directory reva-base)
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

SYNTH_VT ?= LVT RVT SLVT
TILE_NETLIST = $(BUILD)/gb_tile/synth/gb_tile.v
# Tile outline at RTL freeze
TILE_OUTLINE = 147.366 138.78
$(eval $(call level_rules,gb_tile,$(TILE_RTL),fakeram_256x128 fakeram_256x64,,,,--netlist $(TILE_NETLIST) --die $(TILE_OUTLINE)))
$(eval $(call level_rules,gb_cluster,$(CLUSTER_RTL),fakeram_256x128 fakeregfile_128x64 fakeram7_256x34,$(BUILD)/gb_tile/abstract/stamp,gb_tile,$(BUILD)/gb_tile/abstract/gb_tile_SS.lib,--tile-plan $(BUILD)/gb_tile/floorplan/floorplan.json --lef $(BUILD)/gb_tile/abstract/gb_tile.lef))
gb_cluster-synth: gb_tile-abstract

# Liberty of one corner: $(call corner_libs,CORNER,MACROS)
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach macro,$(2),$(LIB_DIR)/$(macro).lib)

# Views of the tile, one corner a session: from the routed tile with its extracted parasitics (the default), or from
# the placed tile with estimated wires (TILE_VIEWS_FROM=place, as CI builds them without routing the tile)
TILE_ABSTRACT = $(BUILD)/gb_tile/abstract
TILE_MACROS = fakeram_256x128 fakeram_256x64
TILE_VIEWS_FROM ?= final
ifeq ($(TILE_VIEWS_FROM),final)
TILE_VIEW_STAMP = $(BUILD)/gb_tile/final/stamp
TILE_VIEW_ODB = $(BUILD)/gb_tile/route/orfs/results/asap7/gb_tile/base/6_final.odb
TILE_VIEW_SPEF = $(BUILD)/gb_tile/route/orfs/results/asap7/gb_tile/base/6_final.spef
else
TILE_VIEW_STAMP = $(BUILD)/gb_tile/place/stamp
TILE_VIEW_ODB = $(gb_tile_RESULTS)/3_place.odb
TILE_VIEW_SPEF =
endif

.PHONY: gb_tile-abstract
gb_tile-abstract: gb_tile-$(TILE_VIEWS_FROM)
	@$(MAKE) --no-print-directory $(TILE_ABSTRACT)/stamp.$(call hash,$(TILE_VIEW_STAMP) flow/common/abstract.tcl constraints/gb_tile.func.sdc,$(SYNTH_VT) $(TILE_VIEWS_FROM))

$(TILE_ABSTRACT)/stamp.%:
	@mkdir -p $(@D)
	@echo "views: gb_tile from its $(TILE_VIEWS_FROM) layout"
	$(foreach corner,SS TT FF,GB_LEVEL=gb_tile GB_CORNER=$(corner) GB_CORNER_LIBS="$(call corner_libs,$(corner),$(TILE_MACROS))" \
	  GB_ODB=$(TILE_VIEW_ODB) GB_SPEF=$(TILE_VIEW_SPEF) GB_SDC=$(PROJECT_DIR)/constraints/gb_tile.func.sdc GB_ABSTRACT_DIR=$(@D) \
	  $(call run_script,$(@D)/abstract_$(corner).log,flow/common/abstract.tcl) &&) true
	@echo $* > $(@D)/stamp && touch $@

# Timing, electrical and congestion reports at the slow corner after global and detailed placement, and hold at the
# slow and fast corners after placement, each corner in a session of its own
define report_rules
.PHONY: $(1)-report
$(1)-report: $(1)-place
	@echo "reports: $(1)"
	$(foreach stage,3_3_place_gp:global 3_place:place,mkdir -p $$(BUILD)/$(1)/place/$$(word 2,$$(subst :, ,$(stage))) && \
	  GB_ODB=$$($(1)_RESULTS)/$$(word 1,$$(subst :, ,$(stage))).odb GB_REPORTS=$$(BUILD)/$(1)/place/$$(word 2,$$(subst :, ,$(stage))) \
	  SLOW_LIB_FILES="$$(call corner_libs,SS,$(2))" GB_EXTRA_LIBERTY="$(subst @CORNER@,SS,$(3))" SDC_FILE=$$(PROJECT_DIR)/constraints/$(1).func.sdc GB_SCAN_FREE=1 LAYER_PARASITICS_FILE=$(wildcard $(PROJECT_DIR)/flow/$(1)/wire_rc.tcl) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(4) \
	  $$(call run_script,$$(BUILD)/$(1)/place/$$(word 2,$$(subst :, ,$(stage)))/report.log,flow/common/report_place.tcl) &&) true
	$(foreach corner,SS FF,mkdir -p $$(BUILD)/$(1)/place/hold_$(corner) && \
	  GB_ODB=$$($(1)_RESULTS)/3_place.odb GB_REPORTS=$$(BUILD)/$(1)/place/hold_$(corner) \
	  GB_CORNER_LIBS="$$(call corner_libs,$(corner),$(2)) $(subst @CORNER@,$(corner),$(3))" SDC_FILE=$$(PROJECT_DIR)/constraints/$(1).func.sdc GB_SCAN_FREE=1 LAYER_PARASITICS_FILE=$(wildcard $(PROJECT_DIR)/flow/$(1)/wire_rc.tcl) \
	  $$(call run_script,$$(BUILD)/$(1)/place/hold_$(corner)/report.log,flow/common/report_hold.tcl) &&) true
	python3 scripts/vt_share.py $$(BUILD)/$(1)/synth/$(1).v | tee $$(BUILD)/$(1)/place/vt_share.txt
	python3 scripts/vt_share.py $$(BUILD)/$(1)/place/$(1).def | tee -a $$(BUILD)/$(1)/place/vt_share.txt
endef
$(eval $(call report_rules,gb_tile,$(TILE_MACROS),,M5))

# Equivalence of the placed tile with its RTL, scan held off and the scan outputs taken away
TILE_EQUIVALENCE = $(realpath $(BUILD))/gb_tile/equivalence

.PHONY: gb_tile-equivalence
gb_tile-equivalence: gb_tile-place
	@echo "equivalence: gb_tile"
	rm -rf $(TILE_EQUIVALENCE) && mkdir -p $(TILE_EQUIVALENCE)/in
	$(if $(filter $(REVA_BASE)/%,$(TILE_RTL)),@$(MAKE) --no-print-directory reva-base)
	GB_ODB=$(gb_tile_RESULTS)/3_place.odb GB_NETLIST=$(TILE_EQUIVALENCE)/placed.v \
	  $(call run_script,$(TILE_EQUIVALENCE)/netlist.log,flow/common/write_netlist.tcl)
	python3 scripts/drop_ports.py $(TILE_EQUIVALENCE)/placed.v --top gb_tile --port scan_out -o $(TILE_EQUIVALENCE)/in/netlist.v
	$(call run_reference,gb_tile,$(TILE_RTL),$(call corner_libs,SS,$(TILE_MACROS)),scan_out,$(TILE_EQUIVALENCE)/in/reference.v)
	cp -r $(BUILD)/gb_tile/synth/stages $(TILE_EQUIVALENCE)/in/stages
	$(call run_equivalence,gb_tile,$(call corner_libs,SS,$(TILE_MACROS)),$(TILE_EQUIVALENCE))

# Picture of a placed level, drawn at the cells' scale and then reduced for the repository
PICTURE_WIDTH ?= 1400
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

define picture_rules
.PHONY: $(1)-picture
$(1)-picture: $(1)-place
	@echo "picture: $(1)"
	QT_QPA_PLATFORM=offscreen GB_LEFS="$$(CELL_LEFS) $(2)" GB_DEF=$$(BUILD)/$(1)/place/$(1).def \
	  GB_IMAGE=$$(BUILD)/$(1)/place/$(1)_full.png GB_RESOLUTION=0.25 \
	  $$(OPENROAD_VIEWER) -exit -no_init -no_splash flow/common/picture.tcl > $$(BUILD)/$(1)/place/picture.log 2>&1
	convert $$(BUILD)/$(1)/place/$(1)_full.png -resize '$$(PICTURE_WIDTH)x>' -colors 16 $$(BUILD)/$(1)/place/$(1).png
	@size=$$$$(stat -c %s $$(BUILD)/$(1)/place/$(1).png); echo "picture: $$(BUILD)/$(1)/place/$(1).png, $$$$size bytes"; \
	  test $$$$size -lt 300000 || (echo "picture: larger than 300 KB"; exit 1)
endef
$(eval $(call picture_rules,gb_tile,$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(TILE_MACROS)))))
CLUSTER_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
$(eval $(call report_rules,gb_cluster,$(CLUSTER_MACROS),$(TILE_ABSTRACT)/gb_tile_@CORNER@.lib,M7))
$(eval $(call picture_rules,gb_cluster,$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(CLUSTER_MACROS))) $(TILE_ABSTRACT)/gb_tile.lef))

# Gate on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies
define check_rules
.PHONY: $(1)-check
$(1)-check: $(1)-place
	@echo "checks: $(1)"
	GB_LIBS="$$(call corner_libs,SS,$(2)) $(3)" GB_ODB=$$($(1)_RESULTS)/3_3_place_gp.odb \
	  GB_SDC=$$(PROJECT_DIR)/constraints/$(1).func.sdc \
	  $$(call run_script,$$(BUILD)/$(1)/place/check_layout.log,flow/common/check_layout.tcl)
	python3 scripts/check_flow.py $$(BUILD)/$(1)/place/check_layout.log
endef
$(eval $(call check_rules,gb_tile,$(TILE_MACROS),))
$(eval $(call check_rules,gb_cluster,$(CLUSTER_MACROS),$(TILE_ABSTRACT)/gb_tile_SS.lib))

# Gate for CI: the tile from a clean folder through placement, its checks, the equivalence and the floorplan check.
# The placed DEF is the one that the early sign-off run reads.
TILE_PLACED_DEF = $(BUILD)/gb_tile/place/gb_tile.def

.PHONY: ci-flow
ci-flow:
	@echo "ci-flow: start at $$(date +%T)"; start=$$(date +%s); \
	rm -rf $(BUILD)/gb_tile && \
	$(MAKE) --no-print-directory gb_tile-place && \
	$(MAKE) --no-print-directory gb_tile-check && \
	python3 scripts/vt_share.py $(BUILD)/gb_tile/synth/gb_tile.v && \
	python3 scripts/vt_share.py $(TILE_PLACED_DEF) && \
	$(MAKE) --no-print-directory gb_tile-equivalence && \
	python3 scripts/check_floorplan.py $(TILE_PLACED_DEF) $(BUILD)/gb_tile/floorplan/floorplan.json \
	  $(addprefix --lef ,$(LEFS)) --chains 8 --spare-clock clk && \
	test -s $(TILE_PLACED_DEF) && echo "ci-flow: DEF for the early sign-off run: $(TILE_PLACED_DEF)"; \
	status=$$?; echo "ci-flow: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Clock tree, routes and final layout of each level (flow/closing.mk). The tile's last setup misses on the sign-off
# extraction are mended by threshold swaps on its final layout, to this margin in ps.
gb_tile_ECO_VT = 12
# The tile's final layout is the one before revision A's ready mend, whose configuration is signoff/gb_tile_base.toml
gb_tile_LAYOUT_CONFIG = signoff/gb_tile_base.toml
$(eval $(call closing_rules,gb_tile,$(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(TILE_MACROS))),$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(TILE_MACROS))),))
$(eval $(call closing_rules,gb_cluster,$(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(CLUSTER_MACROS))) $(TILE_ABSTRACT)/gb_tile_@CORNER@.lib,$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(CLUSTER_MACROS))) $(TILE_ABSTRACT)/gb_tile.lef,$(BUILD)/gb_tile/final/stamp,eco))

# Revision A's ready mend, patched on its final layout
include flow/reva.mk

# Revision B, patched on the final layout of revision A before the mend
include flow/revb.mk

# Revision B's overflow runs on the patched tile's gate netlist, kept apart because flow/revb.mk enters the patch's hash
include flow/revb_gate.mk

# Revision C of the cluster, restitched in metal on the final layout of revision A with revision B's tiles
include flow/revc.mk
include flow/revc_checks.mk

# Flat timing of the cluster with its tiles, from both levels' sign-off runs (their final netlists and extracted
# parasitics), each mode and corner in a session of its own; make -j3 runs three at once
FLAT_TILE_RUN ?= $(BUILD)/signoff/gb_tile
FLAT_TOP_RUN ?= $(BUILD)/signoff/gb_cluster
FLAT ?= $(BUILD)/flat_timing
# A file of INSTANCE PIN lines, whose worst setup and hold paths each case also reports
FLAT_THROUGH_PINS ?=
FLAT_CASES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)/$(corner)))

.PHONY: flat-timing
flat-timing: $(addprefix $(FLAT)/,$(addsuffix /summary.txt,$(FLAT_CASES)))
	python3 scripts/flat_summary.py $^

$(FLAT)/%/summary.txt: $(FLAT_TILE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v flow/common/flat_timing.tcl \
                       constraints/gb_cluster.func.sdc constraints/gb_cluster.shift.sdc $(FLAT_THROUGH_PINS)
	@mkdir -p $(@D)
	GB_MODE=$(word 1,$(subst /, ,$*)) GB_CORNER=$(word 2,$(subst /, ,$*)) GB_REPORTS=$(@D) GB_TOP=gb_cluster \
	  GB_TILES="u_tile0 u_tile1 u_tile2 u_tile3" \
	  GB_CORNER_LIBS="$(call corner_libs,$(word 2,$(subst /, ,$*)),$(TILE_MACROS) fakeregfile_128x64 fakeram7_256x34)" \
	  GB_TILE_NETLIST=$(FLAT_TILE_RUN)/layout/final.v GB_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	  GB_TILE_SPEF=$(FLAT_TILE_RUN)/parasitics/$(word 2,$(subst /, ,$*)).spef \
	  GB_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(word 2,$(subst /, ,$*)).spef \
	  GB_SDC=$(PROJECT_DIR)/constraints/gb_cluster.$(word 1,$(subst /, ,$*)).sdc GB_THROUGH_PINS=$(FLAT_THROUGH_PINS) \
	  sta -no_init -exit flow/common/flat_timing.tcl > $(@D)/flat.log 2>&1 || (tail -20 $(@D)/flat.log; exit 1)

# Both levels in every revision from their sources to GDS, the sign-off command on all seven configurations with
# their figures recorded, and the project's own checks of the rest
.PHONY: signoff release
signoff:
	bash scripts/signoff.sh

# Release 2.0: every revision built again, revision D's two configurations signed off under the release bars with
# their own checks, and release 1.1's five configurations shown equal to that release's layouts
# (runs/release_1_1/layouts.tsv). SIGNOFF_SCOPE=all signs off all seven under the release bars instead.
release:
	SIGNOFF_MODE=release bash scripts/signoff.sh

# Hand-off views of both levels and both revisions (flow/handoff.mk), and their checks against the layouts
include flow/handoff.mk

# Revision B: the patched copy of the sources, its lint and the tile's synthesis
include eco/revb.mk

# Revision D: revision B's sources with the patches in eco/revd
include eco/revd.mk

# Lock-step check of revision D against revision B (tests/revd_lockstep)
include tests/revd_lockstep/lockstep.mk

# Revision D's layout of both levels in its own build root
include flow/revd.mk

# Revision D's clock-buffer swaps on the routed cluster (flow/revd_eco.mk)
include flow/revd_eco.mk

# Equivalence jobs of revision D's tile (tools/revd_eq.mk)
include tools/revd_eq.mk

# Revision A's ready rule, judged in every tile over the bench's runs (tb/tile_ports/ready.sh). The same check must
# fail with ready held low after every stall (on the workload) and with the rule before the mend (on the cases).
TILE_READY = $(BUILD)/tile_ready

.PHONY: tile-ready tile-ready-bad
tile-ready:
	tb/tile_ports/ready.sh -o $(TILE_READY)/mended

tile-ready-bad: reva-base
	rm -rf $(TILE_READY)/every && mkdir -p $(TILE_READY)/every && tar -cf - rtl | tar -xf - -C $(TILE_READY)/every
	sed -i 's/tile_ready <= (lane_run | ~new_i_held) &/tile_ready <= lane_run \&/' $(TILE_READY)/every/rtl/tile/gb_combine_buffer.sv
	grep -q 'tile_ready <= lane_run & pass_open' $(TILE_READY)/every/rtl/tile/gb_combine_buffer.sv
	tb/tile_ports/ready.sh -o $(TILE_READY)/every_run $(TILE_READY)/every/rtl > $(TILE_READY)/every.log 2>&1; status=$$?; \
	  cat $(TILE_READY)/every.log; test $$status -ne 0 && grep -q '+test=workload FAILED' $(TILE_READY)/every.log
	tb/tile_ports/ready.sh -o $(TILE_READY)/base_run $(REVA_BASE)/rtl > $(TILE_READY)/base.log 2>&1; status=$$?; \
	  cat $(TILE_READY)/base.log; test $$status -ne 0 && grep -q '+test=cases FAILED' $(TILE_READY)/base.log
	@echo "tile-ready-bad: both bad rules fail the check"

# Pair rate of revision A's RTL over the 360 legal draws of the pair-rate run, each against the cycle model, on the
# bench with the ready rule check bound in (model/rtl_rates.py). A model with the first mend's ready rule must differ.
RTL_RATES = $(BUILD)/rtl_rates

.PHONY: rtl-rates rtl-rates-bad
rtl-rates:
	tb/tile_ports/ready.sh -o $(RTL_RATES)/bench
	python3 model/rtl_rates.py $(RTL_RATES)/bench/obj/bench --draws bench:1-140 --draws cells:1-220 --threads 4 \
	  --out $(RTL_RATES)/draws

rtl-rates-bad: rtl-rates
	python3 model/rtl_rates.py $(RTL_RATES)/bench/obj/bench --draws bench:11 --draws cells:130 --setting A-every-stall \
	  --threads 2 --out $(RTL_RATES)/bad > $(RTL_RATES)/bad.log 2>&1; status=$$?; grep rtl_rates $(RTL_RATES)/bad.log; \
	  test $$status -ne 0 && grep -q 'RATE DIFFERS' $(RTL_RATES)/bad.log

# Base-layer XOR of revision B against revision A, each level flat on its top cell (scripts/base_xor.py). The base
# layers are those of the kit's layer map up to M1 and V0 that the layouts hold; the cluster's top also labels its M1
# rails. Set BASE_XOR_A and BASE_XOR_B to the two revisions' build folders.
BASE_XOR_A ?= $(BUILD)
BASE_XOR_B ?= $(BUILD)
BASE_XOR = $(BUILD)/base_xor
BASE_XOR_THREADS = 4
BASE_XOR_TILE_UM = 20
PYTHON_EXE ?= python3
BASE_LAYERS = WELL=1/0 WELL.PIN=1/251 FIN=2/0 PSUB.PIN=3/251 GATE=7/0 GCUT=10/0 ACTIVE=11/0 NSELECT=12/0 PSELECT=13/0 \
  LIG=16/0 LISD=17/0 V0=18/0 M1=19/0 M1.PIN=19/251 SDT=88/0 SLVT=97/0 LVT=98/0 BOUNDARY=100/0
BASE_LAYERS_gb_tile = $(BASE_LAYERS)
BASE_LAYERS_gb_cluster = $(BASE_LAYERS) M1.LABEL=19/2

# Leave out M2 to M9, V1 to V9, the die area, and the placement blockages (31/0) and fences (32/0) that the GDS
# merge draws from the DEF outside the kit's map
NOT_BASE_LAYERS = 20/* 21/* 25/* 30/* 35/* 40/* 45/* 50/* 55/* 60/* 65/* 70/* 75/* 80/* 85/* 90/* 95/* 235/* 31/0 32/0

# Run the XOR: $(call base_xor,LEVEL,GDS_A,GDS_B,REPORT)
base_xor = $(PYTHON_EXE) scripts/base_xor.py $(2) $(3) --top $(1) --layers $(BASE_LAYERS_$(1)) \
  --ignore $(foreach layer,$(NOT_BASE_LAYERS),'$(layer)') --threads $(BASE_XOR_THREADS) --tile-um $(BASE_XOR_TILE_UM) \
  --log $(4)

.PHONY: base-xor base-xor-gb_tile base-xor-gb_cluster base-xor-bad base-xor-test
base-xor: base-xor-gb_tile base-xor-gb_cluster

define base_xor_rules
base-xor-$(1):
	@mkdir -p $$(BASE_XOR)
	$$(call base_xor,$(1),$$(BASE_XOR_A)/$(1)/final/$(1).gds,$$(BASE_XOR_B)/$(1)/final/$(1).gds,$$(BASE_XOR)/$(1).txt)
endef
$(foreach level,gb_tile gb_cluster,$(eval $(call base_xor_rules,$(level))))

# Bad inputs from revision A's tile: a standard cell moved by one site must fail, a wider M2 shape must pass
base-xor-bad:
	@mkdir -p $(BASE_XOR)/bad
	python3 tests/test_base_xor.py $(BASE_XOR_A)/gb_tile/final/gb_tile.gds gb_tile $(BASE_XOR)/bad
	$(call base_xor,gb_tile,$(BASE_XOR_A)/gb_tile/final/gb_tile.gds,$(BASE_XOR)/bad/gb_tile_moved.gds,$(BASE_XOR)/bad/moved.txt); \
	  test $$? -eq 1 && grep -q "layers differ" $(BASE_XOR)/bad/moved.txt && echo "base-xor-bad: the moved cell failed, as it must"
	$(call base_xor,gb_tile,$(BASE_XOR_A)/gb_tile/final/gb_tile.gds,$(BASE_XOR)/bad/gb_tile_m2.gds,$(BASE_XOR)/bad/m2.txt)

base-xor-test:
	python3 -m pytest -q tests/test_base_xor.py

# Power analysis of the released layouts (flow/power.mk)
include flow/power.mk

# The project's own checks of revision D's final layouts (flow/revd_checks.mk)
include flow/revd_checks.mk
