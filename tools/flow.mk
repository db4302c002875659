# Tool bindings for the build

NUM_CORES ?= 4
export NUM_CORES

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Place and route runs in laypnr, with OpenROAD's commands
export OPENROAD_EXE = /usr/local/bin/laypnr
OPENROAD_VIEWER = openroad

# Synthesis runs in gatesyn on tools/synth.tcl
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# $(call run_synthesis,TOP,RTL,SDC,NETLIST,REPORTS,MACROS,VT,BLACKBOXES,EXTRA_LIBS)
define run_synthesis
	GB_TOP=$(1) GB_RTL="$(2)" GB_SDC=$(3) GB_NETLIST=$(4) GB_REPORTS=$(5) GB_MACROS="$(6)" GB_VT_LIST="$(7)" \
	GB_BLACKBOX="$(8)" GB_EXTRA_LIBS="$(9)" GB_KEEP_NETS=$(PROJECT_DIR)/flow/$(1)/revb_taps.txt GB_DONT_USE="$(SYNTH_DONT_USE)" GB_EFFORT=$(SYNTH_EFFORT) GB_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 || (tail -20 $(5)/synth.log; exit 1)
endef

# $(call run_layout,CONFIG,WORK,LEVEL,TARGETS,LOG): the stock flow, with the netlist and its SDC taken as built
define run_layout
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=base \
	  -o $(2)/results/asap7/$(3)/base/1_2_yosys.v -o $(2)/results/asap7/$(3)/base/1_2_yosys.sdc $(4) \
	  > $(5) 2>&1 || (tail -30 $(5); exit 1)
endef

# $(call run_script,LOG,SCRIPT): one session of the place-and-route tool
define run_script
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_init $(2) > $(1) 2>&1 || (tail -20 $(1); exit 1)
endef

# Equivalence of a placed netlist with its RTL
EQCHECK = eqcheck
EQCHECK_BUDGET ?= 900
EQCHECK_JOB = $(PROJECT_DIR)/tools/eqcheck_job.yaml.in

# $(call run_reference,TOP,RTL,LIBS,REMOVED_PORTS,OUT): cells and macros from their Liberty
define run_reference
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	  --findings $(5).findings -o $(5) $(2) > $(5).log 2>&1 || (tail -20 $(5).log; exit 1)
endef

# $(call run_equivalence,TOP,LIBS,FOLDER): the folder holds in/ with the reference, netlist and stages; only exit 0 passes
define run_equivalence
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(foreach lib,$(2),'$(lib)',)|; s|,]|]|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' $(EQCHECK_JOB) > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "equivalence: exit $$status"; exit $$status
endef
