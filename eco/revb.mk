# Revision B sources and checks

# Revision A's sources stay as they are; revision B is a patched copy of them in build/revb/src
REVB = $(BUILD)/revb
REVB_SRC = $(REVB)/src
REVB_TREES = rtl tb macros model tests
REVB_SOURCES := $(shell find $(REVB_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)
# Revision B is made on revision A's layout before the mend of its ready rule, so its copy starts from those sources
REVB_PATCHES = eco/reva/base.patch eco/revb/rtl.patch $(wildcard eco/revb/tb.patch)
REVB_SRC_HASH := $(call hash,$(REVB_SOURCES) $(REVB_PATCHES) eco/revb.mk,$(REVB_SOURCES) $(REVB_PATCHES))

REVB_TILE_RTL = $(addprefix $(REVB_SRC)/,rtl/gb_pkg.sv rtl/lib/gb_clock_gate.sv rtl/lib/gb_sram_256x128.sv rtl/lib/gb_sram_256x64.sv \
  $(patsubst %,rtl/tile/%,$(sort $(notdir $(wildcard rtl/tile/*.sv)))))
REVB_CLUSTER_RTL = $(REVB_TILE_RTL) $(addprefix $(REVB_SRC)/,rtl/lib/gb_sync.sv rtl/lib/gb_reset_sync.sv rtl/lib/gb_sram_256x34.sv \
  rtl/lib/gb_regfile_128x64.sv $(patsubst %,rtl/top/%,$(sort $(notdir $(wildcard rtl/top/*.sv)))))

.PHONY: revb-src revb-lint revb-flag revb-synth revb-diff

# Copy the sources and apply the patches; a hunk that needs an offset or fuzz fails the copy
revb-src: $(REVB_SRC)/stamp.$(REVB_SRC_HASH)

$(REVB_SRC)/stamp.%:
	@echo "revision B: copy of $(REVB_TREES) into $(REVB_SRC)"
	rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	@tar -cf - $(REVB_SOURCES) | tar -xf - -C $(REVB_SRC)
	@for patch in $(REVB_PATCHES); do \
	  echo "revision B: applying $$patch"; \
	  (cd $(REVB_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(PROJECT_DIR)/$$patch) \
	    > $(REVB)/$$(basename $$patch .patch).log 2>&1; status=$$?; cat $(REVB)/$$(basename $$patch .patch).log; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|Reversed|ignored' $(REVB)/$$(basename $$patch .patch).log; then \
	    echo "revision B: $$patch does not apply cleanly"; exit 1; fi; \
	done
	@echo $* > $(@D)/stamp && touch $@

# Lint of the patched tile and cluster, with the kit's sequential cell models for the clock gate. Any warning fails
# but two: the lane's pipeline vectors are written one element per section clock (as in revision A), and the cell
# models' specify blocks are ignored.
REVB_LINT_CELLS = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
REVB_LINT_WAIVERS = -Wno-MULTIDRIVEN -Wno-SPECIFYIGN

revb-lint: revb-src
	@mkdir -p $(REVB)/lint
	@echo "revision B: lint of gb_tile"
	@verilator --lint-only $(REVB_LINT_WAIVERS) --timescale 1ns/1ps --top-module gb_tile $(REVB_TILE_RTL) \
	  $(REVB_SRC)/macros/fakeram_256x128.sv $(REVB_SRC)/macros/fakeram_256x64.sv -v $(REVB_LINT_CELLS) \
	  > $(REVB)/lint/gb_tile.log 2>&1 || (tail -30 $(REVB)/lint/gb_tile.log; exit 1)
	@echo "revision B: lint of gb_cluster"
	@verilator --lint-only $(REVB_LINT_WAIVERS) --timescale 1ns/1ps --top-module gb_cluster $(REVB_CLUSTER_RTL) \
	  $(wildcard $(REVB_SRC)/macros/*.sv) -v $(REVB_LINT_CELLS) \
	  > $(REVB)/lint/gb_cluster.log 2>&1 || (tail -30 $(REVB)/lint/gb_cluster.log; exit 1)
	@echo "revision B: lint passed, logs in $(REVB)/lint"

# Overflow flag of the patched buffer and registers against the reference model, on random stimulus
REVB_FLAG = $(REVB)/flag
REVB_FLAG_SEED ?= 1

revb-flag: revb-src
	@rm -rf $(REVB_FLAG) && mkdir -p $(REVB_FLAG)
	python3 tests/revb_flag/flag_check.py stimulus $(REVB_FLAG) --seed $(REVB_FLAG_SEED)
	@echo "revision B: building the flag probes"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(REVB_FLAG)/buffer_obj \
	  --top-module buffer_flag_tb $(addprefix $(REVB_SRC)/rtl/,gb_pkg.sv lib/gb_clock_gate.sv tile/gb_add31.sv tile/gb_combine_buffer.sv tile/gb_tile_regs.sv) \
	  $(REVB_SRC)/tests/revb_flag/buffer_flag_tb.sv -v $(REVB_LINT_CELLS) -o buffer_flag > $(REVB_FLAG)/build.log 2>&1 \
	  || (tail -20 $(REVB_FLAG)/build.log; exit 1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(REVB_FLAG)/regs_obj \
	  --top-module regs_flag_tb $(REVB_SRC)/rtl/tile/gb_tile_regs.sv $(REVB_SRC)/tests/revb_flag/regs_flag_tb.sv \
	  -o regs_flag >> $(REVB_FLAG)/build.log 2>&1 || (tail -20 $(REVB_FLAG)/build.log; exit 1)
	cd $(REVB_FLAG) && ./buffer_obj/buffer_flag > buffer.log && ./regs_obj/regs_flag > regs.log
	python3 tests/revb_flag/flag_check.py compare $(REVB_FLAG)

# Synthesis of the patched tile, with revision A's constraints and settings
REVB_SYNTH = $(REVB)/gb_tile/synth

revb-synth: revb-src
	@$(MAKE) --no-print-directory $(REVB_SYNTH)/stamp.$(call hash,$(REVB_SRC)/stamp constraints/gb_tile.func.sdc tools/synth.tcl tools/flow.mk,$(SYNTH_VT))

$(REVB_SYNTH)/stamp.%:
	@mkdir -p $(@D)
	@echo "revision B: synthesis of gb_tile"
	$(call run_synthesis,gb_tile,$(REVB_TILE_RTL),$(PROJECT_DIR)/constraints/gb_tile.func.sdc,$(@D)/gb_tile.v,$(@D),$(TILE_MACROS),$(SYNTH_VT),,)
	@echo $* > $(@D)/stamp && touch $@

# Rewrite the RTL patch from an edited copy: edit build/revb/src/rtl, then run this before the copy is redone
revb-diff:
	@test -d $(REVB_SRC)/rtl || (echo "revision B: no copy in $(REVB_SRC); run make revb-src first"; exit 1)
	@$(MAKE) --no-print-directory reva-base
	rm -rf $(REVB)/diff && mkdir -p $(REVB)/diff && ln -s $(REVA_BASE) $(REVB)/diff/a && ln -s $(REVB_SRC) $(REVB)/diff/b
	cd $(REVB)/diff && (diff -ruN a/rtl b/rtl; test $$? -le 1) | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > $(PROJECT_DIR)/eco/revb/rtl.patch
	@echo "revision B: eco/revb/rtl.patch rewritten, $$(grep -c '^@@' eco/revb/rtl.patch) hunks"
