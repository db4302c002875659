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

# Collect the arrivals of each clock's rising edge as a rising edge at a pin, one {clock early late} each
proc rise_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set arrivals {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock early late]} {
      lappend arrivals [list $clock $early $late]
    }
  }
  return $arrivals
}

# Sort the registers of the netlist by level
proc level_of {name tiles} {
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}
set levels [concat top $tiles]
set register_cells [dict create]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict set register_cells [get_full_name $cell] $cell
  dict lappend register_pins [get_full_name $cell] $pin
}
puts "flat timing: [dict size $register_pins] registers in the netlist"

# Count the registers whose clock pins all see a rising clock edge
proc tally {level key} {
  upvar registers registers
  dict set registers $level $key [expr {[dict get $registers $level $key] + 1}]
}
foreach level $levels {
  foreach count {flops memories held timed untimed} {
    dict set registers $level $count 0
  }
}
set arrivals [dict create]
set untimed_report [open $reports/untimed_registers.rpt w]
dict for {name pins} $register_pins {
  set level [level_of $name $tiles]
  set cell [dict get $register_cells $name]
  set memory [get_property [get_property $cell liberty_cell] is_memory]
  set tied 1
  set clocked 1
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      set tied 0
    }
    set pin_arrivals [rise_arrivals $pin]
    if {$pin_arrivals eq ""} {
      set clocked 0
    }
    foreach arrival $pin_arrivals {
      lassign $arrival clock early late
      if {$clock eq "clk" && !$memory} {
        dict lappend arrivals $level [expr {($early + $late) / 2}]
      }
    }
  }
  # Leave out spare flip-flops, whose clock pins are tied
  if {$tied} {
    tally $level held
    continue
  }
  tally $level [expr {$memory ? "memories" : "flops"}]
  if {$clocked} {
    tally $level timed
  } else {
    tally $level untimed
    puts $untimed_report "$level [get_property $cell ref_name] $name"
  }
}
close $untimed_report
set untimed_total 0
foreach level $levels {
  set counts [dict get $registers $level]
  puts $summary "registers_$level [join $counts]"
  puts "flat timing: $level registers $counts"
  incr untimed_total [dict get $counts untimed]
}

# Write the core clock's arrival at the flip-flops of each level
set missing 0
foreach level $levels {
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
if {$untimed_total > 0} {
  puts "flat timing: FAIL, $untimed_total registers see no rising clock edge, listed in $reports/untimed_registers.rpt"
  exit 1
}
