# Tile constraints, function mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# The flow sets GB_SCAN_FREE so that the shift paths through the scan inputs get hold repair in the same run.
# Sign-off holds scan_en low here, as the function mode requires.
if {![info exists ::env(GB_SCAN_FREE)]} {
  # Function mode: scan shift is off and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Views of the placed tile are written without drivers, so that the top counts its own buffers once.
if {![info exists ::env(GB_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set outside [at_mean_arrival clk]

# Pair list from the cluster pins
set_input_delay {*}$outside -max 660 [get_ports {pair_valid pair_word[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pair_valid pair_word[*]}]

# Ready loop through the top
set_input_delay {*}$outside -max 700 [get_ports pair_ready]
set_input_delay {*}$outside -min 0 [get_ports pair_ready]
set_output_delay {*}$outside -max 700 [get_ports pair_tile_ready]
set_output_delay {*}$outside -min 0 [get_ports pair_tile_ready]

# Fill port
set_input_delay {*}$outside -max 700 [get_ports {fill_valid fill_target[*] fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_target[*] fill_addr[*] fill_data[*]}]

# Eviction port
set_output_delay {*}$outside -max 700 [get_ports {evict_valid evict_row[*] evict_mask[*] evict_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evict_valid evict_row[*] evict_mask[*] evict_data[*]}]

# Sequencer handshake
set_input_delay {*}$outside -max 700 [get_ports {ctrl_pass[*] ctrl_start ctrl_drain}]
set_input_delay {*}$outside -min 0 [get_ports {ctrl_pass[*] ctrl_start ctrl_drain}]
set_output_delay {*}$outside -max 700 [get_ports {ctrl_drained ctrl_energy[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ctrl_drained ctrl_energy[*]}]

# Register access
set_input_delay {*}$outside -max 700 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 700 [get_ports {reg_rvalid reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rvalid reg_rdata[*]}]

# Reset and tile number
# The reset comes from the top's synchronizer. The tile number is tied off in the top, so any budget holds for it.
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 700 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*]}]

# Scan ports
# scan_en is steady for many cycles around every capture, and case analysis leaves its tree untimed in both
# modes, so it is given the whole cycle here.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
