# Clock tree and timing report at one corner

foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)
set reports $::env(GB_REPORTS)

# Estimate wires as the stage did
# The level's own wire estimates where it has them, else the kit's
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$::env(GB_PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_guides $::env(GB_GUIDES)
  estimate_parasitics -global_routing
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]

# Tree and timing
report_clock_skew -digits 1 > $reports/clock.rpt
report_clock_latency -digits 1 >> $reports/clock.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -min -digits 1 >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area >> $reports/summary.rpt
puts "report: [read [open $reports/summary.rpt]]"
