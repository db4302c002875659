# Revision D sources

# Revision D is revision B's sources with the patches in eco/revd, applied in order of name to a copy in
# build/revd/src; revisions A, B and C keep their own sources
REVD = $(BUILD)/revd
REVD_SRC = $(REVD)/src
REVD_PATCHES = $(REVB_PATCHES) $(sort $(wildcard eco/revd/*.patch))
REVD_SRC_HASH := $(call hash,$(REVB_SOURCES) $(REVD_PATCHES) eco/revd.mk,$(REVB_SOURCES) $(REVD_PATCHES))

REVD_TILE_RTL = $(addprefix $(REVD_SRC)/,rtl/gb_pkg.sv rtl/lib/gb_clock_gate.sv rtl/lib/gb_sram_256x128.sv rtl/lib/gb_sram_256x64.sv \
  $(patsubst %,rtl/tile/%,$(sort $(notdir $(wildcard rtl/tile/*.sv)))))
REVD_CLUSTER_RTL = $(REVD_TILE_RTL) $(addprefix $(REVD_SRC)/,rtl/lib/gb_sync.sv rtl/lib/gb_reset_sync.sv rtl/lib/gb_sram_256x34.sv \
  rtl/lib/gb_regfile_128x64.sv $(patsubst %,rtl/top/%,$(sort $(notdir $(wildcard rtl/top/*.sv)))))

.PHONY: revd-src revd-base revd-lint

# Copy the sources and apply the patches; a hunk that needs an offset or fuzz fails the copy
revd-src: $(REVD_SRC)/stamp.$(REVD_SRC_HASH)

$(REVD_SRC)/stamp.%:
	@echo "revision D: copy of $(REVB_TREES) into $(REVD_SRC)"
	rm -rf $(REVD_SRC) && mkdir -p $(REVD_SRC)
	@tar -cf - $(REVB_SOURCES) | tar -xf - -C $(REVD_SRC)
	@for patch in $(REVD_PATCHES); do \
	  echo "revision D: applying $$patch"; \
	  log=$(REVD)/$$(echo $$patch | tr / _ | sed 's/\.patch$$//').log; \
	  (cd $(REVD_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(PROJECT_DIR)/$$patch) \
	    > $$log 2>&1; status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|Reversed|ignored' $$log; then \
	    echo "revision D: $$patch does not apply cleanly"; exit 1; fi; \
	done
	@echo $* > $(@D)/stamp && touch $@

# Revision B's sources alone, as the base that a revision D patch is written against
revd-base:
	rm -rf $(REVD)/base && mkdir -p $(REVD)/base
	@tar -cf - $(REVB_SOURCES) | tar -xf - -C $(REVD)/base
	@for patch in $(REVB_PATCHES); do \
	  (cd $(REVD)/base && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(PROJECT_DIR)/$$patch) || exit 1; \
	done
	@echo "revision D: revision B's sources in $(REVD)/base"

# Lint of revision D's tile and cluster, with revision B's waivers
revd-lint: revd-src
	@mkdir -p $(REVD)/lint
	@echo "revision D: lint of gb_tile"
	@verilator --lint-only $(REVB_LINT_WAIVERS) --timescale 1ns/1ps --top-module gb_tile $(REVD_TILE_RTL) \
	  $(REVD_SRC)/macros/fakeram_256x128.sv $(REVD_SRC)/macros/fakeram_256x64.sv -v $(REVB_LINT_CELLS) \
	  > $(REVD)/lint/gb_tile.log 2>&1 || (tail -30 $(REVD)/lint/gb_tile.log; exit 1)
	@echo "revision D: lint of gb_cluster"
	@verilator --lint-only $(REVB_LINT_WAIVERS) --timescale 1ns/1ps --top-module gb_cluster $(REVD_CLUSTER_RTL) \
	  $(wildcard $(REVD_SRC)/macros/*.sv) -v $(REVB_LINT_CELLS) \
	  > $(REVD)/lint/gb_cluster.log 2>&1 || (tail -30 $(REVD)/lint/gb_cluster.log; exit 1)
	@echo "revision D: lint passed, logs in $(REVD)/lint"
