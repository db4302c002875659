# Simulation in Poppy

POPPY = poppy
SIM_THREADS ?= 4
SIM_FLAGS = --timescale 1ns/1ps --threads $(SIM_THREADS)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SIM_BUILD = $(or $(BUILD),$(abspath build))

# $(call sim_verdict,LOG,LAST_LINE): the simulator exits 0 on a bench that only prints FAIL, so the last line decides too
define sim_verdict
	status=$$?; tail -n 14 $(1); last=$$(tail -n 1 $(1)); \
	  if [ $$status -eq 0 ] && [ "$$last" = "$(2)" ]; then echo "simulation: passed"; \
	  else echo "simulation: failed (exit $$status, last line '$$last')"; exit 1; fi
endef

# $(call scan_rules,LEVEL,CLOCKS,MACROS,BLOCKS): shift two patterns through every chain of the placed netlist
define scan_rules
SCAN_NETLIST_$(1) ?= $$(SIM_BUILD)/$(1)/scan/placed.v
SCAN_OUT_$(1) ?= $$(SIM_BUILD)/$(1)/scan

# Write the netlist from the placed database as it stands
$$(SIM_BUILD)/$(1)/scan/placed.v: $$(SIM_BUILD)/$(1)/orfs/results/asap7/$(1)/base/3_place.odb
	@mkdir -p $$(@D)
	GB_ODB=$$< GB_NETLIST=$$@ $$(call run_script,$$(@D)/netlist.log,flow/common/write_netlist.tcl)

.PHONY: $(1)-scan
$(1)-scan: $$(SCAN_NETLIST_$(1)) $(foreach block,$(4),$$(SCAN_NETLIST_$(block)))
	@echo "scan shift: $(1) from $$(SCAN_NETLIST_$(1))"
	@start=$$$$(date +%s); rm -f $$(SCAN_OUT_$(1))/sim.log; \
	python3 scripts/scan_shift.py --top $(1) --netlist $$(SCAN_NETLIST_$(1)) $(foreach block,$(4),--block $(block)=$$(SCAN_NETLIST_$(block))) \
	  $(addprefix --clock ,$(2)) --cells $$(CELL_MODELS) $(foreach macro,$(3),--model macros/$(macro).sv) --out $$(SCAN_OUT_$(1)) || exit 1; \
	(cd $$(SCAN_OUT_$(1)) && $$(POPPY) sim -f files.f --top scan_tb -nospecify $$(SIM_FLAGS) > sim.log 2> sim.err); \
	$$(call sim_verdict,$$(SCAN_OUT_$(1))/sim.log,scan: PASS); echo "scan shift: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call scan_rules,gb_tile,clk,fakeram_256x128 fakeram_256x64,))
$(eval $(call scan_rules,gb_cluster,clk ring_clk,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x34,gb_tile))

# Four-state reset of the cluster RTL, the tile RTL and the placed tile netlist
FOUR_STATE_RTL ?= $(REVA_CLUSTER_RTL)
FOUR_STATE_TILE_RTL ?= $(REVA_TILE_RTL)
FOUR_STATE_TILE_NETLIST ?= $(SIM_BUILD)/gb_tile/scan/placed.v
FOUR_STATE_OUT ?= $(SIM_BUILD)/four_state
TILE_MODELS = macros/fakeram_256x128.sv macros/fakeram_256x64.sv

.PHONY: four-state
four-state: $(FOUR_STATE_TILE_NETLIST)
	@mkdir -p $(FOUR_STATE_OUT); rm -f $(FOUR_STATE_OUT)/*.log
	@echo "four-state reset: gb_cluster RTL"
	@$(POPPY) sim $(SIM_FLAGS) --top cluster_reset_tb $(FOUR_STATE_RTL) $(wildcard macros/*.sv) \
	  -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/four_state/cluster_reset_tb.sv \
	  > $(FOUR_STATE_OUT)/cluster.log 2> $(FOUR_STATE_OUT)/cluster.err; \
	$(call sim_verdict,$(FOUR_STATE_OUT)/cluster.log,four-state: PASS)
	@echo "four-state reset: gb_tile RTL"
	@$(POPPY) sim $(SIM_FLAGS) --top tile_reset_tb $(FOUR_STATE_TILE_RTL) $(TILE_MODELS) \
	  -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/four_state/tile_reset_tb.sv \
	  > $(FOUR_STATE_OUT)/tile_rtl.log 2> $(FOUR_STATE_OUT)/tile_rtl.err; \
	$(call sim_verdict,$(FOUR_STATE_OUT)/tile_rtl.log,four-state: PASS)
	@echo "four-state reset: gb_tile placed netlist $(FOUR_STATE_TILE_NETLIST)"
	@python3 scripts/scan_shift.py --top gb_tile --netlist $(FOUR_STATE_TILE_NETLIST) --clock clk --cells $(CELL_MODELS) \
	  $(addprefix --model ,$(TILE_MODELS)) --out $(FOUR_STATE_OUT)/tile_netlist --files-only > /dev/null || exit 1; \
	$(POPPY) sim $(SIM_FLAGS) -nospecify --top tile_reset_tb -f $(FOUR_STATE_OUT)/tile_netlist/files.f tests/four_state/tile_reset_tb.sv \
	  > $(FOUR_STATE_OUT)/tile_netlist.log 2> $(FOUR_STATE_OUT)/tile_netlist.err; \
	$(call sim_verdict,$(FOUR_STATE_OUT)/tile_netlist.log,four-state: PASS)

# Revision B's cluster testbench with every tile as one gate netlist, four-state, with the platform's cell models
GATE_BENCH_TOP_RTL = $(filter-out $(REVB_SRC)/rtl/tile/%,$(REVB_CLUSTER_RTL))
GATE_BENCH_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x34
GATE_BENCH_PERIOD = 0.937

# $(call run_gate_bench,NETLIST,OUT,TESTS,EXPECT): build the bench once on NETLIST and run each of TESTS. With EXPECT
# pass every test must end with BENCH PASS; with EXPECT fail at least one must fail.
define run_gate_bench
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/scan_shift.py --top gb_tile --netlist $(1) --clock clk --cells $(CELL_MODELS) \
	  $(foreach macro,$(GATE_BENCH_MACROS),--model $(REVB_SRC)/macros/$(macro).sv) --out $(2) --files-only > $(2)/files.log \
	  || (cat $(2)/files.log; exit 1)
	printf '%s\n' $(abspath $(GATE_BENCH_TOP_RTL)) $(sort $(wildcard $(REVB_SRC)/tb/*.sv)) >> $(2)/files.f
	@failed=0; for test in $(3); do \
	  echo "gate bench: +test=$$test on $(notdir $(1))"; start=$$(date +%s); \
	  $(POPPY) sim -f $(2)/files.f --top gb_cluster_tb -nospecify $(SIM_FLAGS) +define+GB_REVB --cache $(2)/cache \
	    +test=$$test +cases=$(REVB_SRC)/tests/cases +period_ns=$(GATE_BENCH_PERIOD) > $(2)/$$test.log 2> $(2)/$$test.err; \
	  status=$$?; last=$$(tail -n 1 $(2)/$$test.log); grep -m 4 -E 'expected|FAIL' $(2)/$$test.log | cut -c 1-300; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=passed; else verdict=failed; failed=$$((failed + 1)); fi; \
	  echo "gate bench: $$test $$verdict (exit $$status, last line '$$last') after $$(( $$(date +%s) - start )) s"; \
	  echo "$$test $$verdict" >> $(2)/verdicts.txt; \
	done; \
	if [ "$(4)" = pass ] && [ $$failed -ne 0 ]; then echo "gate bench: $$failed of the runs failed, all must pass"; exit 1; fi; \
	if [ "$(4)" = fail ] && [ $$failed -eq 0 ]; then echo "gate bench: every run passed, one must fail"; exit 1; fi; \
	echo "gate bench: $$failed failed, as expected ($(4))"
endef

# Scan capture on the final netlists against the synthesized netlists. CAPTURE_FROM is the build that holds the
# layouts and syntheses, so that a released build can be read while the results go to this build.
CAPTURE_FROM ?= $(SIM_BUILD)
CAPTURE_OUT ?= $(SIM_BUILD)/capture
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS_TILE ?= 64
CAPTURE_PATTERNS_CLUSTER ?= 16
CAPTURE_PATTERNS_BAD ?= 8
CAPTURE_UNKNOWN ?=
CAPTURE_TILE_MACROS = fakeram_256x128 fakeram_256x64
CAPTURE_CLUSTER_MACROS = $(CAPTURE_TILE_MACROS) fakeregfile_128x64 fakeram7_256x34
CAPTURE_MODELS ?= macros
CAPTURE_REVB_MODELS ?= $(REVB_SRC)/macros

CAPTURE_TILE_ODB ?= $(CAPTURE_FROM)/reva/gb_tile/mend/orfs/results/asap7/gb_tile/reva/6_final.odb
CAPTURE_TILE ?= $(CAPTURE_OUT)/netlists/gb_tile.v
CAPTURE_TILE_REFERENCE ?= $(CAPTURE_FROM)/reva/gb_tile/synth/gb_tile.v
CAPTURE_TILE_REVB_ODB ?= $(CAPTURE_FROM)/revb/gb_tile/patch/orfs/results/asap7/gb_tile/revb/6_final.odb
CAPTURE_TILE_REVB ?= $(CAPTURE_OUT)/netlists/gb_tile_revb.v
CAPTURE_TILE_REVB_REFERENCE ?= $(CAPTURE_FROM)/revb/gb_tile/synth/gb_tile.v
CAPTURE_TILE_REVB_REGISTERS ?= $(CAPTURE_FROM)/revb/gb_tile/patch/registers.txt
CAPTURE_TILE_REVB_LADDER ?= $(CAPTURE_FROM)/revb/gb_tile/synth/stages/ladder.txt
CAPTURE_CLUSTER ?= $(CAPTURE_FROM)/signoff/gb_cluster/layout/final.v
CAPTURE_CLUSTER_REFERENCE ?= $(CAPTURE_FROM)/gb_cluster/synth/gb_cluster.v
CAPTURE_CLUSTER_REVB ?= $(or $(wildcard $(CAPTURE_FROM)/signoff/gb_cluster_revb/layout/final.v),$(CAPTURE_CLUSTER))
CAPTURE_CLUSTER_REVC ?= $(CAPTURE_FROM)/signoff/gb_cluster_revc/layout/final.v

# Bad copies of the tile: one flop's scan select on rst_n, which is high in capture, and one clock gate's enable on
# another gate's enable net
CAPTURE_BAD_FLOP ?= drain$$_SDFF_PP0_
CAPTURE_BAD_GATE ?= u_lane.u_back_section.u_gate.u_icg
CAPTURE_BAD_GATE_NET ?= u_lane.u_front_section.u_gate.u_icg:ENA

CAPTURE_TILE_ARGS = --top gb_tile --clock clk --hold rst_n=1
CAPTURE_CLUSTER_ARGS = --top gb_cluster --clock clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1
CAPTURE_REVB_REGISTERS = --registers gb_tile=$(CAPTURE_TILE_REVB_REGISTERS):$(CAPTURE_TILE_REVB_LADDER)

# $(call run_capture,NAME,PATTERNS,MODEL_DIR,MACROS,ARGUMENTS,EXPECT): with EXPECT pass the last line must be
# capture: PASS; with EXPECT fail the run must fail and name a flop that differs
define run_capture
	@echo "scan capture: $(1), $(2) patterns"
	@out=$(CAPTURE_OUT)/$(1); start=$$(date +%s); rm -rf $$out && mkdir -p $$out; \
	python3 scripts/scan_capture.py $(5) --patterns $(2) --cells $(CELL_MODELS) $(foreach macro,$(4),--model $(3)/$(macro).sv) \
	  $(addprefix --accept-unknown ,$(CAPTURE_UNKNOWN)) --out $$out | tee $$out/generate.log; \
	[ -f $$out/files.f ] || { echo "scan capture: $(1): no testbench"; exit 1; }; \
	{ (cd $$out && $(POPPY) sim -f files.f --top capture_tb -nospecify $(SIM_FLAGS) +seed=$(CAPTURE_SEED) 2> sim.err; \
	   echo $$? > status) | tee $$out/sim.log; }; \
	status=$$(cat $$out/status); last=$$(tail -n 1 $$out/sim.log); took=$$(( $$(date +%s) - start )); \
	echo "scan capture: $(1) took $$took s (exit $$status, last line '$$last')"; \
	if [ "$(6)" = pass ]; then \
	  if [ "$$status" = 0 ] && [ "$$last" = "capture: PASS" ]; then echo "scan capture: $(1) passed"; \
	  else echo "scan capture: $(1) failed"; exit 1; fi; \
	else \
	  named=$$(grep -m 1 -E ': got [01x], expected' $$out/sim.log); \
	  if [ "$$status" != 0 ] && [ "$$last" = "capture: FAIL" ] && [ -n "$$named" ]; then \
	    echo "scan capture: $(1) failed as it must, first flop: $${named#capture: }"; \
	  else echo "scan capture: $(1) did not fail on a named flop, and it must"; exit 1; fi; \
	fi
endef

# Write the tiles' netlists from their final databases. The sign-off command's netlist leaves out the filler, decap
# and tap cells, and the simulator runs it about twenty times slower.
$(CAPTURE_OUT)/netlists/gb_tile.v: $(CAPTURE_TILE_ODB)
	@mkdir -p $(@D)
	GB_ODB=$< GB_NETLIST=$@ $(call run_script,$(@D)/gb_tile.log,flow/common/write_netlist.tcl)

$(CAPTURE_OUT)/netlists/gb_tile_revb.v: $(CAPTURE_TILE_REVB_ODB)
	@mkdir -p $(@D)
	GB_ODB=$< GB_NETLIST=$@ $(call run_script,$(@D)/gb_tile_revb.log,flow/common/write_netlist.tcl)

.PHONY: gb_tile-capture gb_cluster-capture gb_tile-revb-capture gb_cluster-revb-capture gb_cluster-revc-capture capture-bad
gb_tile-capture: $(CAPTURE_TILE)
	$(call run_capture,gb_tile,$(CAPTURE_PATTERNS_TILE),$(CAPTURE_MODELS),$(CAPTURE_TILE_MACROS),\
	  $(CAPTURE_TILE_ARGS) --netlist $(CAPTURE_TILE) --reference $(CAPTURE_TILE_REFERENCE),pass)

gb_cluster-capture: $(CAPTURE_TILE)
	$(call run_capture,gb_cluster,$(CAPTURE_PATTERNS_CLUSTER),$(CAPTURE_MODELS),$(CAPTURE_CLUSTER_MACROS),\
	  $(CAPTURE_CLUSTER_ARGS) --netlist $(CAPTURE_CLUSTER) --block gb_tile=$(CAPTURE_TILE) \
	  --reference $(CAPTURE_CLUSTER_REFERENCE) --reference $(CAPTURE_TILE_REFERENCE),pass)

gb_tile-revb-capture: revb-src $(CAPTURE_TILE_REVB)
	$(call run_capture,gb_tile_revb,$(CAPTURE_PATTERNS_TILE),$(CAPTURE_REVB_MODELS),$(CAPTURE_TILE_MACROS),\
	  $(CAPTURE_TILE_ARGS) --netlist $(CAPTURE_TILE_REVB) --reference $(CAPTURE_TILE_REVB_REFERENCE) $(CAPTURE_REVB_REGISTERS),pass)

gb_cluster-revb-capture: revb-src $(CAPTURE_TILE_REVB)
	$(call run_capture,gb_cluster_revb,$(CAPTURE_PATTERNS_CLUSTER),$(CAPTURE_REVB_MODELS),$(CAPTURE_CLUSTER_MACROS),\
	  $(CAPTURE_CLUSTER_ARGS) --netlist $(CAPTURE_CLUSTER_REVB) --block gb_tile=$(CAPTURE_TILE_REVB) \
	  --reference $(CAPTURE_CLUSTER_REFERENCE) --reference $(CAPTURE_TILE_REVB_REFERENCE) $(CAPTURE_REVB_REGISTERS),pass)

gb_cluster-revc-capture: revb-src $(CAPTURE_TILE_REVB)
	$(call run_capture,gb_cluster_revc,$(CAPTURE_PATTERNS_CLUSTER),$(CAPTURE_REVB_MODELS),$(CAPTURE_CLUSTER_MACROS),\
	  $(CAPTURE_CLUSTER_ARGS) --netlist $(CAPTURE_CLUSTER_REVC) --block gb_tile=$(CAPTURE_TILE_REVB) \
	  --reference $(CAPTURE_CLUSTER_REFERENCE) --reference $(CAPTURE_TILE_REVB_REFERENCE) $(CAPTURE_REVB_REGISTERS),pass)

capture-bad: $(CAPTURE_TILE)
	@mkdir -p $(CAPTURE_OUT)/bad
	python3 scripts/move_pin.py $(CAPTURE_TILE) --instance '$(CAPTURE_BAD_FLOP)' --pin SE --net rst_n -o $(CAPTURE_OUT)/bad/scan_select.v
	python3 scripts/move_pin.py $(CAPTURE_TILE) --instance '$(CAPTURE_BAD_GATE)' --pin ENA --net-of '$(CAPTURE_BAD_GATE_NET)' \
	  -o $(CAPTURE_OUT)/bad/clock_gate.v
	$(call run_capture,bad_scan_select,$(CAPTURE_PATTERNS_BAD),$(CAPTURE_MODELS),$(CAPTURE_TILE_MACROS),\
	  $(CAPTURE_TILE_ARGS) --netlist $(CAPTURE_OUT)/bad/scan_select.v --reference $(CAPTURE_TILE_REFERENCE),fail)
	$(call run_capture,bad_clock_gate,$(CAPTURE_PATTERNS_BAD),$(CAPTURE_MODELS),$(CAPTURE_TILE_MACROS),\
	  $(CAPTURE_TILE_ARGS) --netlist $(CAPTURE_OUT)/bad/clock_gate.v --reference $(CAPTURE_TILE_REFERENCE),fail)

# $(call run_cluster_bench,FILES,OUT,NAME,PLUSARGS): the cluster testbench of file list FILES, four-state, built once
# into OUT/cache. The log is OUT/NAME.log, the simulator's warnings OUT/NAME.err and its exit status OUT/NAME.status;
# the caller judges the run.
define run_cluster_bench
	@mkdir -p $(2); start=$$(date +%s); \
	$(POPPY) sim -f $(1) -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --top gb_cluster_tb $(SIM_FLAGS) +define+GB_REVB \
	  --cache $(2)/cache $(4) +period_ns=$(GATE_BENCH_PERIOD) > $(2)/$(3).log 2> $(2)/$(3).err; echo $$? > $(2)/$(3).status; \
	echo "simulation: $(3) in $(notdir $(2)) took $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/$(3).status)"
endef
