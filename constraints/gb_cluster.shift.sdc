# Cluster constraints, scan shift

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Register bridge crossing
# No chain mixes the clocks, so the only paths between them are the bridge's, which the synchronizers take in shift
# as in function mode. Keep the function-mode bound and drop hold across the asynchronous clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across the asynchronous crossing is meaningless; the max bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Held inactive during shift by the tester, and released through synchronizers; bound them as in function mode.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset also drops ready and valid outputs through gates alone. These bounds add the outputs' shift-mode delay
# to the core period, since the external delay is counted against a set_max_delay to a port.
set_max_delay 3937 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {pair_ready atom_in_tready result_out_tvalid}]
# The ring reset crosses the whole strip to ring_out_valid on the east edge, and that output is taken by the next
# node's ring clock, so its bound is one ring clock period, 10 ns in shift, as in function mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
# No hold check on the asynchronous resets; the bound above stays.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan enable
# In shift, every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x34}]

set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$outside -max 3000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 3000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]

# Other ports of the core clock
set core_inputs [get_ports {pair_valid pair_data[*] atom_in_tvalid atom_in_tdata[*] atom_in_tlast result_out_tready}]
set core_outputs [get_ports {pair_ready atom_in_tready result_out_tvalid result_out_tdata[*] result_out_tlast}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Other ports of the ring clock
set_input_delay {*}$ring_outside -max 3000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
