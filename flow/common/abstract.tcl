# Views of a block, one corner a session, from its routed layout with extracted parasitics or from its placement

set corner $::env(GB_CORNER)
set name $::env(GB_LEVEL)
set routed [expr {$::env(GB_SPEF) ne ""}]

# Read one corner only, so that each view keeps its own clock-to-output
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)

# Read the constraints without drivers, which would count into every arc
# On the routed block the port delays count from the registers' mean clock arrival, as in the block's own sign-off.
set ::env(GB_ABSTRACT) 1
set ::env(GB_SCAN_FREE) 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(GB_SDC)
if {$routed} {
  # The kit has one set of extraction rules, so every corner reads the same parasitics
  read_spef $::env(GB_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_clock_latency -digits 1
if {$routed} {
  # The registers' mean clock arrival, which the top adds to the arrival at the block's clock pin in its balance
  set latency [mean_clock_arrival clk]
  set file [open $::env(GB_ABSTRACT_DIR)/${name}_clock_$corner.txt w]
  puts $file $latency
  close $file
  puts "Mean clock arrival at the registers of $name at $corner: $latency"
}

write_timing_model -library_name ${name}_$corner -cell_name $name $::env(GB_ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(GB_ABSTRACT_DIR)/$name.lef
}
puts "Wrote the $corner view of $name"
