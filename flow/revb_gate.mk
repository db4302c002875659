# Revision B's overflow runs at gate level

# Revision B's overflow runs of the cluster testbench with the patched tile's gate netlist in every tile, and with the
# copy whose first overflow gate of field 0 takes the j adder's carry: the patched tile must pass every run, the copy
# must fail at least one
REVB_GATE_BENCH = $(REVB)/gb_tile/gate_bench
REVB_GATE_TESTS ?= overflow_i overflow_j

.PHONY: gb_tile-revb-gate-overflow
gb_tile-revb-gate-overflow: gb_tile-revb revb-src
	@echo "gate bench: gb_tile, revision B, overflow runs"
	rm -rf $(REVB_GATE_BENCH) && mkdir -p $(REVB_GATE_BENCH)
	GB_ODB=$(REVB_TILE_RESULTS)/6_final.odb GB_NETLIST=$(REVB_GATE_BENCH)/patched.v \
	  $(call run_script,$(REVB_GATE_BENCH)/netlist.log,flow/common/write_netlist.tcl)
	python3 scripts/rewire_netlist.py $(REVB_GATE_BENCH)/patched.v --gate-output revb_overflow_xi0 \
	  --old 'u_buffer.g_field[0].u_add_i.carry_sign' --new 'u_buffer.g_field[0].u_add_j.carry_sign' -o $(REVB_GATE_BENCH)/carry.v
	$(call run_gate_bench,$(REVB_GATE_BENCH)/patched.v,$(REVB_GATE_BENCH)/patch,$(REVB_GATE_TESTS),pass)
	$(call run_gate_bench,$(REVB_GATE_BENCH)/carry.v,$(REVB_GATE_BENCH)/carry,$(REVB_GATE_TESTS),fail)
