# Equivalence of a patched netlist

# A patched netlist against the synthesized netlist that holds the same RTL, cells on both sides and no hints
EQCHECK_NETLIST_JOB = $(PROJECT_DIR)/tools/eqcheck_netlist_job.yaml.in

# $(call run_register_names,NETLIST,REGISTERS,LADDER,OUT): a copy of a patched netlist in which each spare flop that
# holds a new register (REGISTERS pairs them) takes the name that synthesis gave the register (LADDER, of its stages)
define run_register_names
	python3 $(PROJECT_DIR)/tools/eqcheck_names.py $(1) $(2) $(3) -o $(4)
endef

# $(call run_equivalence_step,TOP,LIBS,FOLDER,EXIT,JOB): one job from a template, on the inputs in FOLDER/in. The recipe
# passes on exit EXIT: 0 is equivalent, 1 a difference and 2 no answer.
define run_equivalence_step
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(foreach lib,$(2),'$(lib)',)|; s|,]|]|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' $(5) > $(3)/job.yaml
	cd $(3) && start=$$(date +%s); $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E '\] (Found difference|No difference|diagnosis|Verdict)' run.log | cut -c 1-400 | tail -8; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, expected $(4)"; test $$status -eq $(4)
endef

# $(call run_rtl_step,TOP,LIBS,FOLDER,EXIT): the reference against a netlist, with the synthesis stages as hints
run_rtl_step = $(call run_equivalence_step,$(1),$(2),$(3),$(4),$(EQCHECK_JOB))

# $(call run_netlist_step,TOP,LIBS,FOLDER,EXIT): a synthesized netlist against a patched one
run_netlist_step = $(call run_equivalence_step,$(1),$(2),$(3),$(4),$(EQCHECK_NETLIST_JOB))

# A top's netlist against another revision's, register by register, with its blocks and macros at their pins, both
# clocks and no control rule
EQCHECK_TOP_JOB = $(PROJECT_DIR)/tools/eqcheck_top_job.yaml.in

# $(call run_top_step,TOP,LIBS,FOLDER,EXIT): in/golden.v against in/netlist.v, cells and blocks from LIBS
run_top_step = $(call run_equivalence_step,$(1),$(2),$(3),$(4),$(EQCHECK_TOP_JOB))
