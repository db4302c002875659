# Equivalence jobs of revision D

# Revision D's tile is synthesized from a copy of its sources (REVD_EQ_SRC, revision D's copy by default) with
# revision A's constraints and settings, and proved twice: against revision D's RTL with scan_en at 0 (rtl/), and
# against revision B's RTL with scan_en at 1 in both, which holds every clock gate open (open/). Before scan insertion
# scan_en reaches only the gates' test enables, so the second job shows that the logic between registers is
# revision B's.
REVD_EQ_SRC ?= $(REVD_SRC)
REVD_EQ ?= $(realpath $(BUILD))/revd/equivalence
REVD_EQ_TILE_RTL = $(patsubst $(REVD_SRC)/%,$(REVD_EQ_SRC)/%,$(REVD_TILE_RTL))
REVD_EQ_LIBS = $(call corner_libs,SS,$(TILE_MACROS))
REVD_EQ_SYNTH = $(REVD_EQ)/synth
REVD_EQ_OPEN_JOB = $(PROJECT_DIR)/tools/revd_eq_open_job.yaml.in

.PHONY: gb_tile-revd-eq-synth gb_tile-revd-rtl-equivalence gb_tile-revd-equivalence-open gb_tile-revd-equivalence-bad

# Synthesis of revision D's tile, redone whenever it is asked for
gb_tile-revd-eq-synth: revd-src
	@rm -rf $(REVD_EQ_SYNTH) && mkdir -p $(REVD_EQ_SYNTH)
	@echo "revision D: synthesis of gb_tile from $(REVD_EQ_SRC)"
	@start=$$(date +%s); \
	$(call run_synthesis,gb_tile,$(REVD_EQ_TILE_RTL),$(PROJECT_DIR)/constraints/gb_tile.func.sdc,$(REVD_EQ_SYNTH)/gb_tile.v,$(REVD_EQ_SYNTH),$(TILE_MACROS),$(SYNTH_VT),,); \
	  echo "revision D: synthesis done after $$(( $$(date +%s) - start )) s"
	python3 scripts/drop_ports.py $(REVD_EQ_SYNTH)/gb_tile.v --top gb_tile --port scan_out -o $(REVD_EQ_SYNTH)/scan_free.v

# Revision D's RTL against its synthesized netlist, scan_en at 0, as the sign-off command's equiv compares them
gb_tile-revd-rtl-equivalence:
	@echo "equivalence: gb_tile, revision D's RTL against its synthesized netlist, scan_en at 0"
	rm -rf $(REVD_EQ)/rtl && mkdir -p $(REVD_EQ)/rtl/in
	$(call run_reference,gb_tile,$(REVD_EQ_TILE_RTL),$(REVD_EQ_LIBS),scan_out,$(REVD_EQ)/rtl/in/reference.v)
	cp $(REVD_EQ_SYNTH)/scan_free.v $(REVD_EQ)/rtl/in/netlist.v
	cp -r $(REVD_EQ_SYNTH)/stages $(REVD_EQ)/rtl/in/stages
	$(call run_rtl_step,gb_tile,$(REVD_EQ_LIBS),$(REVD_EQ)/rtl,0)

# Revision B's RTL against revision D's synthesized netlist with every clock gate held open, in two steps: revision B's
# RTL against revision B's synthesized netlist (open/rtl/, with its stages as hints), then that netlist against
# revision D's, register by register (open/netlist/). In the second step each SRAM's clock pin is put back on its
# gate's clock input. The checker compares a macro's clock pin in every frame and takes the new gate's latch as a
# register without partner, free in the first frame, so the open gate cannot be matched with the plain clock.
REVD_EQ_PAIRED_JOB = $(PROJECT_DIR)/tools/revd_eq_paired_job.yaml.in
REVD_EQ_TILE_CLOCK_PINS = $(foreach sram,u_cache.u_sram u_lane.u_tables.u_descreen u_lane.u_tables.u_kernel,$(sram).u_macro:clk:$(sram).u_gate.u_icg)

# $(call revd_eq_bypass,NETLIST,OUT,MOVES): a copy in which each MACRO:PIN:GATE of MOVES puts the macro's clock pin on
# its gate's clock input
define revd_eq_bypass
	cp $(1) $(2).tmp && rm -f $(2).moves.log
	$(foreach move,$(3),python3 scripts/move_pin.py $(2).tmp --instance '$(word 1,$(subst :, ,$(move)))' \
	  --pin $(word 2,$(subst :, ,$(move))) --net-of '$(word 3,$(subst :, ,$(move))):CLK' -o $(2).tmp >> $(2).moves.log &&) \
	  mv $(2).tmp $(2)
	@echo "equivalence: $(words $(3)) SRAM clock pins put on their gates' clock input, $(2).moves.log"
endef

gb_tile-revd-equivalence-open: revb-src revb-synth
	@echo "equivalence: gb_tile, revision B's RTL against its synthesized netlist, scan_en at 1"
	rm -rf $(REVD_EQ)/open && mkdir -p $(REVD_EQ)/open/rtl/in $(REVD_EQ)/open/netlist/in
	$(call run_reference,gb_tile,$(REVB_TILE_RTL),$(REVD_EQ_LIBS),scan_out,$(REVD_EQ)/open/rtl/in/reference.v)
	python3 scripts/drop_ports.py $(REVB_SYNTH)/gb_tile.v --top gb_tile --port scan_out -o $(REVD_EQ)/open/rtl/in/netlist.v
	cp -r $(REVB_SYNTH)/stages $(REVD_EQ)/open/rtl/in/stages
	$(call run_equivalence_step,gb_tile,$(REVD_EQ_LIBS),$(REVD_EQ)/open/rtl,0,$(REVD_EQ_OPEN_JOB))
	@echo "equivalence: gb_tile, revision B's synthesized netlist against revision D's, scan_en at 1, registers paired"
	cp $(REVD_EQ)/open/rtl/in/netlist.v $(REVD_EQ)/open/netlist/in/golden.v
	cp $(REVD_EQ)/open/rtl/in/reference.v.boxes $(REVD_EQ)/open/netlist/in
	$(call revd_eq_bypass,$(REVD_EQ_SYNTH)/scan_free.v,$(REVD_EQ)/open/netlist/in/netlist.v,$(REVD_EQ_TILE_CLOCK_PINS))
	$(call run_equivalence_step,gb_tile,$(REVD_EQ_LIBS),$(REVD_EQ)/open/netlist,0,$(REVD_EQ_PAIRED_JOB))

# Bad copies, each of which must end in a difference (exit 1). For the first job, the atom cache's SRAM gate is
# enabled by the macro's write enable instead of its chip enable. For the second, the energy sum's adder takes bit 0
# of its term inverted; this copy is made in the RTL and synthesized, since the adder's gates carry no
# names that survive a new synthesis.
REVD_EQ_BAD = $(REVD_EQ)/bad

gb_tile-revd-equivalence-bad: gb_tile-revd-equivalence-bad-gate gb_tile-revd-equivalence-bad-adder

.PHONY: gb_tile-revd-equivalence-bad-gate gb_tile-revd-equivalence-bad-adder
gb_tile-revd-equivalence-bad-gate:
	@echo "equivalence: gb_tile, revision D, the atom cache's SRAM gate on the write enable"
	rm -rf $(REVD_EQ_BAD)/gate && mkdir -p $(REVD_EQ_BAD)/gate/in
	python3 scripts/move_pin.py $(REVD_EQ)/rtl/in/netlist.v --instance u_cache.u_sram.u_gate.u_icg --pin ENA \
	  --net-of u_cache.u_sram.u_macro:we_in -o $(REVD_EQ_BAD)/gate/in/netlist.v
	cp -r $(REVD_EQ)/rtl/in/reference.v $(REVD_EQ)/rtl/in/reference.v.boxes $(REVD_EQ)/rtl/in/stages $(REVD_EQ_BAD)/gate/in
	$(call run_rtl_step,gb_tile,$(REVD_EQ_LIBS),$(REVD_EQ_BAD)/gate,1)

gb_tile-revd-equivalence-bad-adder:
	@echo "equivalence: gb_tile, revision D, the energy sum's adder on an inverted term bit"
	rm -rf $(REVD_EQ_BAD)/adder && mkdir -p $(REVD_EQ_BAD)/adder/in $(REVD_EQ_BAD)/adder/synth
	cp -r $(REVD_EQ_SRC) $(REVD_EQ_BAD)/adder/src
	sed -i 's/energy <= energy + term;/energy <= energy + {term[31:1], ~term[0]};/' $(REVD_EQ_BAD)/adder/src/rtl/tile/gb_energy_sum.sv
	@grep -q 'energy + {term\[31:1\], ~term\[0\]}' $(REVD_EQ_BAD)/adder/src/rtl/tile/gb_energy_sum.sv \
	  || (echo "equivalence: the adder's line was not found"; exit 1)
	$(call run_synthesis,gb_tile,$(patsubst $(REVD_EQ_SRC)/%,$(REVD_EQ_BAD)/adder/src/%,$(REVD_EQ_TILE_RTL)),$(PROJECT_DIR)/constraints/gb_tile.func.sdc,$(REVD_EQ_BAD)/adder/synth/gb_tile.v,$(REVD_EQ_BAD)/adder/synth,$(TILE_MACROS),$(SYNTH_VT),,)
	python3 scripts/drop_ports.py $(REVD_EQ_BAD)/adder/synth/gb_tile.v --top gb_tile --port scan_out -o $(REVD_EQ_BAD)/adder/synth/scan_free.v
	$(call revd_eq_bypass,$(REVD_EQ_BAD)/adder/synth/scan_free.v,$(REVD_EQ_BAD)/adder/in/netlist.v,$(REVD_EQ_TILE_CLOCK_PINS))
	cp $(REVD_EQ)/open/netlist/in/golden.v $(REVD_EQ)/open/netlist/in/reference.v.boxes $(REVD_EQ_BAD)/adder/in
	$(call run_equivalence_step,gb_tile,$(REVD_EQ_LIBS),$(REVD_EQ_BAD)/adder,1,$(REVD_EQ_PAIRED_JOB))

# Synthesis of revision D's cluster top, the tiles as boxes with the Liberty view in REVD_EQ_TILE_VIEW
REVD_EQ_CLUSTER_RTL = $(patsubst $(REVD_SRC)/%,$(REVD_EQ_SRC)/%,$(REVD_CLUSTER_RTL))
REVD_EQ_TILE_VIEW ?= $(TILE_ABSTRACT)/gb_tile_SS.lib
REVD_EQ_TOP = $(REVD_EQ)/gb_cluster

.PHONY: gb_cluster-revd-eq-synth
gb_cluster-revd-eq-synth: revd-src
	@test -f $(REVD_EQ_TILE_VIEW) || (echo "revision D: no tile view $(REVD_EQ_TILE_VIEW); make gb_tile-abstract or set REVD_EQ_TILE_VIEW"; exit 1)
	@rm -rf $(REVD_EQ_TOP)/synth && mkdir -p $(REVD_EQ_TOP)/synth
	@echo "revision D: synthesis of gb_cluster from $(REVD_EQ_SRC)"
	@start=$$(date +%s); \
	$(call run_synthesis,gb_cluster,$(REVD_EQ_CLUSTER_RTL),$(PROJECT_DIR)/constraints/gb_cluster.func.sdc,$(REVD_EQ_TOP)/synth/gb_cluster.v,$(REVD_EQ_TOP)/synth,$(CLUSTER_MACROS),$(SYNTH_VT),gb_tile,$(REVD_EQ_TILE_VIEW)); \
	  echo "revision D: synthesis done after $$(( $$(date +%s) - start )) s"
	python3 scripts/drop_ports.py $(REVD_EQ_TOP)/synth/gb_cluster.v --top gb_cluster --port scan_out -o $(REVD_EQ_TOP)/synth/scan_free.v

# The same jobs for the cluster top, with both clocks and no control rule, the tiles and SRAMs compared at their pins
REVD_EQ_TOP_LIBS = $(call corner_libs,SS,$(CLUSTER_MACROS)) $(REVD_EQ_TILE_VIEW)
REVD_EQ_TOP_JOB = $(PROJECT_DIR)/tools/revd_eq_top_job.yaml.in
REVD_EQ_TOP_PAIRED_JOB = $(PROJECT_DIR)/tools/revd_eq_top_paired_job.yaml.in
REVD_EQ_TOP_SRAMS = $(foreach macro,0 1 2 3,u_records.g_macro[$(macro)].u_sram) u_radius.u_table
REVD_EQ_TOP_FILES = $(foreach bank,0 1 2 3,$(foreach half,low_low low_high high_low high_high,g_bank[$(bank)].u_bank.u_$(half)))
REVD_EQ_TOP_CLOCK_PINS = $(foreach sram,$(REVD_EQ_TOP_SRAMS),$(sram).u_macro:clk:$(sram).u_gate.u_icg) \
  $(foreach file,$(REVD_EQ_TOP_FILES),$(file).u_macro:rclk:$(file).u_read_gate.u_icg $(file).u_macro:wclk:$(file).u_write_gate.u_icg)

# $(call revd_eq_top_step,FOLDER,SCAN_EN,EXIT): the top's RTL job with scan_en held at SCAN_EN
define revd_eq_top_step
	sed 's|@SCAN_EN@|$(2)|' $(REVD_EQ_TOP_JOB) > $(1)/job.yaml.in
	$(call run_equivalence_step,gb_cluster,$(REVD_EQ_TOP_LIBS),$(1),$(3),$(1)/job.yaml.in)
endef

.PHONY: gb_cluster-revd-rtl-equivalence gb_cluster-revd-equivalence-open gb_cluster-revd-equivalence-bad
gb_cluster-revd-rtl-equivalence:
	@echo "equivalence: gb_cluster, revision D's RTL against its synthesized netlist, scan_en at 0"
	rm -rf $(REVD_EQ_TOP)/rtl && mkdir -p $(REVD_EQ_TOP)/rtl/in
	$(call run_reference,gb_cluster,$(REVD_EQ_CLUSTER_RTL),$(REVD_EQ_TOP_LIBS),scan_out,$(REVD_EQ_TOP)/rtl/in/reference.v)
	cp $(REVD_EQ_TOP)/synth/scan_free.v $(REVD_EQ_TOP)/rtl/in/netlist.v
	cp -r $(REVD_EQ_TOP)/synth/stages $(REVD_EQ_TOP)/rtl/in/stages
	$(call revd_eq_top_step,$(REVD_EQ_TOP)/rtl,0,0)

# Revision B's top is synthesized here with the same settings, as the open job's middle netlist
gb_cluster-revd-equivalence-open: revb-src
	@rm -rf $(REVD_EQ_TOP)/revb_synth $(REVD_EQ_TOP)/open && mkdir -p $(REVD_EQ_TOP)/revb_synth $(REVD_EQ_TOP)/open/rtl/in $(REVD_EQ_TOP)/open/netlist/in
	@echo "revision B: synthesis of gb_cluster"
	$(call run_synthesis,gb_cluster,$(REVB_CLUSTER_RTL),$(PROJECT_DIR)/constraints/gb_cluster.func.sdc,$(REVD_EQ_TOP)/revb_synth/gb_cluster.v,$(REVD_EQ_TOP)/revb_synth,$(CLUSTER_MACROS),$(SYNTH_VT),gb_tile,$(REVD_EQ_TILE_VIEW))
	@echo "equivalence: gb_cluster, revision B's RTL against its synthesized netlist, scan_en at 1"
	$(call run_reference,gb_cluster,$(REVB_CLUSTER_RTL),$(REVD_EQ_TOP_LIBS),scan_out,$(REVD_EQ_TOP)/open/rtl/in/reference.v)
	python3 scripts/drop_ports.py $(REVD_EQ_TOP)/revb_synth/gb_cluster.v --top gb_cluster --port scan_out -o $(REVD_EQ_TOP)/open/rtl/in/netlist.v
	cp -r $(REVD_EQ_TOP)/revb_synth/stages $(REVD_EQ_TOP)/open/rtl/in/stages
	$(call revd_eq_top_step,$(REVD_EQ_TOP)/open/rtl,1,0)
	@echo "equivalence: gb_cluster, revision B's synthesized netlist against revision D's, scan_en at 1, registers paired"
	cp $(REVD_EQ_TOP)/open/rtl/in/netlist.v $(REVD_EQ_TOP)/open/netlist/in/golden.v
	cp $(REVD_EQ_TOP)/open/rtl/in/reference.v.boxes $(REVD_EQ_TOP)/open/netlist/in
	$(call revd_eq_bypass,$(REVD_EQ_TOP)/synth/scan_free.v,$(REVD_EQ_TOP)/open/netlist/in/netlist.v,$(REVD_EQ_TOP_CLOCK_PINS))
	$(call run_equivalence_step,gb_cluster,$(REVD_EQ_TOP_LIBS),$(REVD_EQ_TOP)/open/netlist,0,$(REVD_EQ_TOP_PAIRED_JOB))

# Bad copies of the top: one register file's read gate on its write enable (RTL job), and the cluster energy's adder
# with bit 0 of the self energy inverted (second step of the open job)
gb_cluster-revd-equivalence-bad:
	@echo "equivalence: gb_cluster, revision D, a register file's read gate on the write enable"
	rm -rf $(REVD_EQ_TOP)/bad && mkdir -p $(REVD_EQ_TOP)/bad/gate/in $(REVD_EQ_TOP)/bad/adder/in $(REVD_EQ_TOP)/bad/adder/synth
	python3 scripts/move_pin.py $(REVD_EQ_TOP)/rtl/in/netlist.v --instance 'g_bank[0].u_bank.u_low_low.u_read_gate.u_icg' --pin ENA \
	  --net-of 'g_bank[0].u_bank.u_low_low.u_macro:wen_in' -o $(REVD_EQ_TOP)/bad/gate/in/netlist.v
	cp -r $(REVD_EQ_TOP)/rtl/in/reference.v $(REVD_EQ_TOP)/rtl/in/reference.v.boxes $(REVD_EQ_TOP)/rtl/in/stages $(REVD_EQ_TOP)/bad/gate/in
	$(call revd_eq_top_step,$(REVD_EQ_TOP)/bad/gate,0,1)
	@echo "equivalence: gb_cluster, revision D, the cluster energy's adder on an inverted term bit"
	cp -r $(REVD_EQ_SRC) $(REVD_EQ_TOP)/bad/adder/src
	sed -i 's/energy <= energy + self_energy;/energy <= energy + {self_energy[31:1], ~self_energy[0]};/' $(REVD_EQ_TOP)/bad/adder/src/rtl/top/gb_cluster_energy.sv
	@grep -q 'energy + {self_energy\[31:1\], ~self_energy\[0\]}' $(REVD_EQ_TOP)/bad/adder/src/rtl/top/gb_cluster_energy.sv \
	  || (echo "equivalence: the adder's line was not found"; exit 1)
	$(call run_synthesis,gb_cluster,$(patsubst $(REVD_EQ_SRC)/%,$(REVD_EQ_TOP)/bad/adder/src/%,$(REVD_EQ_CLUSTER_RTL)),$(PROJECT_DIR)/constraints/gb_cluster.func.sdc,$(REVD_EQ_TOP)/bad/adder/synth/gb_cluster.v,$(REVD_EQ_TOP)/bad/adder/synth,$(CLUSTER_MACROS),$(SYNTH_VT),gb_tile,$(REVD_EQ_TILE_VIEW))
	python3 scripts/drop_ports.py $(REVD_EQ_TOP)/bad/adder/synth/gb_cluster.v --top gb_cluster --port scan_out -o $(REVD_EQ_TOP)/bad/adder/synth/scan_free.v
	$(call revd_eq_bypass,$(REVD_EQ_TOP)/bad/adder/synth/scan_free.v,$(REVD_EQ_TOP)/bad/adder/in/netlist.v,$(REVD_EQ_TOP_CLOCK_PINS))
	cp $(REVD_EQ_TOP)/open/netlist/in/golden.v $(REVD_EQ_TOP)/open/netlist/in/reference.v.boxes $(REVD_EQ_TOP)/bad/adder/in
	$(call run_equivalence_step,gb_cluster,$(REVD_EQ_TOP_LIBS),$(REVD_EQ_TOP)/bad/adder,1,$(REVD_EQ_TOP_PAIRED_JOB))
