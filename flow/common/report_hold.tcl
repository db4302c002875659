# Hold report of a placed database at one corner

foreach file $::env(GB_CORNER_LIBS) {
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

# Worst hold paths and the summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(GB_REPORTS)/hold_paths.rpt
report_worst_slack -min -digits 1 > $::env(GB_REPORTS)/hold_summary.rpt
report_tns -min -digits 1 >> $::env(GB_REPORTS)/hold_summary.rpt
