# Placement report at the slow corner

set platform $::env(PLATFORM_DIR)
set reports $::env(GB_REPORTS)

# Read the views and the placed database
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(GB_EXTRA_LIBERTY) {
  read_liberty $file
}
read_db $::env(GB_ODB)
read_sdc $::env(SDC_FILE)
# The level's own wire estimates where it has them, else the kit's
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Timing with the placement's wire estimate
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/setup_summary.rpt
report_tns -digits 1 >> $reports/setup_summary.rpt
report_worst_slack -min -digits 1 >> $reports/setup_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# Endpoints of the worst setup paths
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  lappend worst [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                      [format %.1f [get_property $path slack]]]
}
set channel [open $reports/worst_endpoints.txt w]
foreach item $worst {
  puts $channel [join $item "  "]
}
close $channel

# Congestion from a trial global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
