# Flat timing of the cluster with its tiles

set corner $::env(GB_CORNER)
set mode $::env(GB_MODE)
set reports $::env(GB_REPORTS)
set tiles $::env(GB_TILES)

# Read both levels' final netlists and link the top
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_verilog $::env(GB_TILE_NETLIST)
read_verilog $::env(GB_TOP_NETLIST)
link_design $::env(GB_TOP)

# Read the mode's constraints on the built trees, then each level's extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(GB_SDC)
read_spef $::env(GB_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(GB_TILE_SPEF)
}
set_propagated_clock [all_clocks]

# Write slack and the worst paths
set summary [open $reports/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
foreach {name command side} {setup_wns worst_slack_cmd max setup_tns total_negative_slack_cmd max
                              hold_wns worst_slack_cmd min hold_tns total_negative_slack_cmd min} {
  puts $summary "${name}_ps [format %.1f [expr {[sta::$command $side] * 1e12}]]"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -through [get_pins -quiet [lmap tile $tiles {string cat $tile/*}]] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/setup_across.rpt
report_checks -path_delay min -through [get_pins -quiet [lmap tile $tiles {string cat $tile/*}]] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/hold_across.rpt

# Measure the core clock's arrival at every register of each level
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}
set arrivals [dict create]
set missing 0
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  # Count flip-flops only; a clock gate's CLK pin is earlier in its tree
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set level top
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set level $tile
    }
  }
  set arrival [rise_arrival $name]
  if {$arrival eq ""} {
    continue
  }
  dict lappend arrivals $level [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
}
foreach level [concat top $tiles] {
  if {![dict exists $arrivals $level]} {
    puts $summary "clock_$level none"
    incr missing
    continue
  }
  set values [dict get $arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $summary [format "clock_%s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
                   $level [llength $values] $mean $low $high [expr {$high - $low}]]
}
set all [concat {*}[dict values $arrivals]]
puts $summary [format "clock_all registers %d min_ps %.1f max_ps %.1f spread_ps %.1f" [llength $all] \
                 [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                 [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
close $summary
report_clock_skew -digits 1 > $reports/clock_skew.rpt
puts "flat timing: $mode $corner written to $reports"
if {$missing > 0} {
  puts "flat timing: $missing levels have no clocked register"
  exit 1
}
