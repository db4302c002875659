# Cluster constraints, function mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Register bridge crossing
# The bridge holds address, write flag and data stable for the whole four-phase handshake, and req and ack pass
# two-stage synchronizers. Bound every path between the clocks to one core period so that data settles before the
# synchronized request is seen. No hold check applies across asynchronous clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across the asynchronous crossing is meaningless; the max bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Both resets assert asynchronously and release through two-stage synchronizers, and rst_n also gates the ready and
# valid outputs at once. Bound them to one core period and drop hold, since no clock launches them.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset also drops ready and valid outputs through gates alone. These bounds add the output's own delay to the
# core period, since the external delay is counted against a set_max_delay to a port.
set_max_delay 1317 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports pair_ready]
set_max_delay 1357 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {atom_in_tready result_out_tvalid}]
# The ring reset crosses the strip from the west edge to ring_out_valid on the east edge, and that output is taken
# by the next node's ring clock, so its bound is one ring period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
# No hold check on the asynchronous resets; the bound above stays.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan enable
# The flow sets GB_SCAN_FREE so that the shift paths through the scan inputs get hold repair in the same run.
if {![info exists ::env(GB_SCAN_FREE)]} {
  # Function mode: scan shift is off and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x34}]

set outside [at_mean_arrival clk]

# Pair list, north edge
set_input_delay {*}$outside -max 380 [get_ports {pair_valid pair_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports pair_ready]
set_output_delay {*}$outside -min 0 [get_ports pair_ready]

# Atom stream in, south edge
set_input_delay {*}$outside -max 420 [get_ports {atom_in_tvalid atom_in_tdata[*] atom_in_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {atom_in_tvalid atom_in_tdata[*] atom_in_tlast}]
set_output_delay {*}$outside -max 420 [get_ports atom_in_tready]
set_output_delay {*}$outside -min 0 [get_ports atom_in_tready]

# Result stream, south edge
set_output_delay {*}$outside -max 420 [get_ports {result_out_tvalid result_out_tdata[*] result_out_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {result_out_tvalid result_out_tdata[*] result_out_tlast}]
set_input_delay {*}$outside -max 420 [get_ports result_out_tready]
set_input_delay {*}$outside -min 0 [get_ports result_out_tready]

# Scan ports of the core clock
# scan_en is steady for many cycles around every capture, and case analysis leaves its tree untimed in both
# modes, so it is given the whole cycle here.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set ring_outside [at_mean_arrival ring_clk]

# Register ring, west in and east out
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain of the ring clock
set_input_delay {*}$ring_outside -max 1500 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 1500 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]
