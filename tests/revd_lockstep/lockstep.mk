# Lock-step check of revision D against revision B

LOCKSTEP = $(BUILD)/revd/lockstep
LOCKSTEP_SCRIPT = tests/revd_lockstep/lockstep.py
LOCKSTEP_STAGES = tests/revd_lockstep/stages.txt
LOCKSTEP_CELL = tb/tile_ports/gb_clock_cell.sv
LOCKSTEP_TESTS ?= workload workload,builder=1 stall barrier cases ring loader reset sweep,reset=core sweep,reset=ring \
  sweep,reset=both ready_fall barrier_b overflow_i overflow_j overflow_clear set_clear reset_traffic
LOCKSTEP_BAD_TESTS ?= workload
LOCKSTEP_SOURCES = rtl/gb_pkg.sv rtl/lib/*.sv macros/*.sv rtl/tile/*.sv rtl/top/*.sv

comma := ,
lockstep_plusargs = +test=$(subst $(comma), +,$(1)) +cases=$(REVD_SRC)/tests/cases
# Shell globs, since a copy is made in the same recipe
lockstep_files = $(foreach pattern,$(LOCKSTEP_SOURCES),$(abspath $(1))/$(pattern))

# $(call lockstep_flat,SOURCES,JSON): a design's registers, memories and clock gates, flattened as synthesis reads them
define lockstep_flat
	@yosys -q -l $(2:.json=.log) -p "read_slang --ignore-assertions --top gb_cluster $(call lockstep_files,$(1)) \
	  $(LOCKSTEP_CELL); proc; flatten; opt_clean; write_json $(2)" > /dev/null \
	  || (tail -20 $(2:.json=.log); exit 1)
endef

# $(call lockstep_build,DESIGN,REFERENCE,OUT[,gates]): the reference's registers, its renamed copy and the checker, and
# the file list of the design with both; with "gates" the checker also counts the design's clock gates
define lockstep_build
	@echo "lock-step: $(1) against $(2) in $(3)"
	@rm -rf $(3) && mkdir -p $(3)
	python3 $(LOCKSTEP_SCRIPT) shadow $(2) $(3)/shadow
	@echo "lock-step: registers of $(2)"
	$(call lockstep_flat,$(2),$(3)/registers.json)
	$(if $(4),@echo "lock-step: clock gates of $(1)")
	$(if $(4),$(call lockstep_flat,$(1),$(3)/design.json))
	python3 $(LOCKSTEP_SCRIPT) checker --flat $(3)/registers.json --tile-source $(2)/rtl/tile/gb_tile.sv \
	  --stages $(LOCKSTEP_STAGES) $(if $(4),--gates $(3)/design.json) $(3)/revd_lockstep.sv
	@ls -1 $(call lockstep_files,$(1)) $(abspath $(1))/tb/*.sv > $(3)/files.f
	@cat $(3)/shadow/files.f >> $(3)/files.f
	@echo $(abspath $(3)/revd_lockstep.sv) >> $(3)/files.f
endef

# $(call lockstep_runs,OUT,TESTS,EXPECT,REFERENCE_OUT): run each test with the checker and judge it; with a
# reference folder the bench's figures must also be those of the reference alone
define lockstep_runs
	@failed=0; for test in $(2); do \
	  $(MAKE) --no-print-directory lockstep-run LOCKSTEP_RUN_FILES=$(1)/files.f LOCKSTEP_RUN_OUT=$(1) LOCKSTEP_RUN_TEST=$$test \
	    || failed=$$((failed + 1)); \
	  python3 $(LOCKSTEP_SCRIPT) judge $(1)/$$test.log --expect $(3) $(if $(4),--reference $(4)/$$test.log) \
	    || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
endef

.PHONY: revd-lockstep revd-lockstep-reference revd-lockstep-bad lockstep-run

# One simulation; called by the rules above with the file list, folder and test
lockstep-run:
	$(call run_cluster_bench,$(LOCKSTEP_RUN_FILES),$(LOCKSTEP_RUN_OUT),$(LOCKSTEP_RUN_TEST),$(call lockstep_plusargs,$(LOCKSTEP_RUN_TEST)))

# Revision B's bench on revision B alone, for the figures
revd-lockstep-reference: revd-base
	@rm -rf $(LOCKSTEP)/reference && mkdir -p $(LOCKSTEP)/reference
	@ls -1 $(call lockstep_files,$(REVD)/base) $(REVD)/base/tb/*.sv > $(LOCKSTEP)/reference/files.f
	$(call lockstep_runs,$(LOCKSTEP)/reference,$(LOCKSTEP_TESTS),reference,)

# Revision D against revision B
revd-lockstep: revd-src revd-lockstep-reference
	$(call lockstep_build,$(REVD_SRC),$(REVD)/base,$(LOCKSTEP)/revd,gates)
	$(call lockstep_runs,$(LOCKSTEP)/revd,$(LOCKSTEP_TESTS),pass,$(LOCKSTEP)/reference)
	@echo "lock-step: revision D matches revision B in $(words $(LOCKSTEP_TESTS)) tests"

# The check itself: revision B against itself and copies that gate as revision D may must pass, copies with a wrong
# gate must fail naming a register or port, and a copy of revision D with a gate left open must fail on its gate
# count alone. Revision B's own stage gates run with the lane, so the gate count is made only on revision D's copies.
LOCKSTEP_GOOD_COPIES = stage_hold sram_gate
LOCKSTEP_BAD_COPIES = stage_wrong_valid sram_wrong_enable
LOCKSTEP_REVD_BAD_COPIES = addend_wrong_valid field_first_adder
LOCKSTEP_GATE_COPIES = stage_gate_open
LOCKSTEP_ALL_COPIES = $(LOCKSTEP_GOOD_COPIES) $(LOCKSTEP_BAD_COPIES) $(LOCKSTEP_REVD_BAD_COPIES) $(LOCKSTEP_GATE_COPIES)

# The first adder's overflow shows only in a test that overflows it
LOCKSTEP_BAD_TESTS_field_first_adder = overflow_i

# $(call lockstep_copy_rule,COPY,EXPECT,SOURCES[,gates]): a copy of SOURCES with the fault's patch, against revision B
define lockstep_copy_rule
.PHONY: revd-lockstep-copy-$(1)
revd-lockstep-copy-$(1): revd-base revd-src
	@rm -rf $$(LOCKSTEP)/copies/$(1) && mkdir -p $$(LOCKSTEP)/copies/$(1) && cp -r $(3)/. $$(LOCKSTEP)/copies/$(1)/
	cd $$(LOCKSTEP)/copies/$(1) && patch -p1 --batch --fuzz=0 < $$(PROJECT_DIR)/tests/revd_lockstep/faults/$(1).patch
	$$(call lockstep_build,$$(LOCKSTEP)/copies/$(1),$$(REVD)/base,$$(LOCKSTEP)/$(1),$(4))
	$$(call lockstep_runs,$$(LOCKSTEP)/$(1),$$(or $$(LOCKSTEP_BAD_TESTS_$(1)),$$(LOCKSTEP_BAD_TESTS)),$(2),)
endef
$(foreach copy,$(LOCKSTEP_GOOD_COPIES),$(eval $(call lockstep_copy_rule,$(copy),pass,$(REVD)/base)))
$(foreach copy,$(LOCKSTEP_BAD_COPIES),$(eval $(call lockstep_copy_rule,$(copy),fail,$(REVD)/base)))
$(foreach copy,$(LOCKSTEP_REVD_BAD_COPIES),$(eval $(call lockstep_copy_rule,$(copy),fail,$(REVD_SRC),gates)))
$(foreach copy,$(LOCKSTEP_GATE_COPIES),$(eval $(call lockstep_copy_rule,$(copy),gate-fail,$(REVD_SRC),gates)))

revd-lockstep-bad: revd-base
	$(call lockstep_build,$(REVD)/base,$(REVD)/base,$(LOCKSTEP)/self)
	$(call lockstep_runs,$(LOCKSTEP)/self,$(LOCKSTEP_BAD_TESTS),pass,)
	@for copy in $(LOCKSTEP_ALL_COPIES); do \
	  $(MAKE) --no-print-directory revd-lockstep-copy-$$copy || exit 1; \
	done
	@echo "lock-step: revision B against itself and the good copies passed, the bad copies failed"
