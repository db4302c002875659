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

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(GB_SDC)

# Move the shift mode's scan_en constant from the port to its loads, less the clock gates' SE pins
# With SE at 1 the ICG cells' conditional CLK to GCLK arc is true and OpenSTA turns the unconditional arc off, but
# the conditional arcs carry the falling edge alone, so no rising edge passes a gate. A free SE keeps the
# unconditional arc, which is the gate held open as SE = 1 holds it.
if {$mode eq "shift"} {
  set scan_port [get_ports scan_en]
  set scan_loads [get_fanout -from $scan_port -flat -endpoints_only -trace_arcs all]

  # Check that only buffers and inverters stand between the port and its loads
  set load_names [dict create]
  foreach pin $scan_loads {
    dict set load_names [get_full_name $pin] 1
  }
  foreach pin [get_fanout -from $scan_port -flat -trace_arcs all] {
    if {[get_property $pin is_port] || [dict exists $load_names [get_full_name $pin]]} {
      continue
    }
    set lib_cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      puts "flat timing: FAIL, scan_en reaches [get_full_name $pin] of [get_name $lib_cell] ahead of its loads"
      exit 1
    }
  }

  # Hold each load at the value that the port's constant gives it
  set held [dict create 0 {} 1 {}]
  set gate_pins {}
  foreach pin $scan_loads {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gate_pins $pin
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      puts "flat timing: FAIL, scan_en leaves [get_full_name $pin] at $value"
      exit 1
    }
    dict lappend held $value $pin
  }
  unset_case_analysis $scan_port
  dict for {value pins} $held {
    if {$pins ne ""} {
      set_case_analysis $value $pins
    }
  }
  puts "flat timing: scan_en held at 1 on [llength [dict get $held 1]] loads and at 0 on\
        [llength [dict get $held 0]], [llength $gate_pins] clock gate SE pins left free"
}

# Read each level's extracted parasitics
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

# Report the worst setup and hold path through each listed pin, such as the joins of a restitched chain
if {[info exists ::env(GB_THROUGH_PINS)] && $::env(GB_THROUGH_PINS) ne ""} {
  set through [open $reports/through.tsv w]
  puts $through "pin\tcheck\tslack_ps\tstartpoint\tendpoint"
  set file [open $::env(GB_THROUGH_PINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    set pin [get_pins -quiet [join $line /]]
    if {$pin eq ""} {
      puts "flat timing: FAIL, no pin [join $line /]"
      exit 1
    }
    foreach {check kind} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $kind] 0]
      if {$path eq ""} {
        puts "flat timing: FAIL, no $check path through [get_full_name $pin]"
        exit 1
      }
      puts $through [join [list [get_full_name $pin] $check [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  close $file
  close $through
}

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
