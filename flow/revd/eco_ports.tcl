# Threshold swaps of hold buffers on the last setup misses

# Revision D's clock gates put most registers behind a gate, so the mean clock arrival that the port budgets are
# taken from lies later than the ungated port registers' arrival. A port path into such a register that the threshold
# swaps leave below zero has no logic gate left to swap, only the hold buffers that the repair placed on it. Those are
# swapped here, one a path a round, and the hold session at the fast corner that follows checks every hold again.
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(GB_SCAN_FREE) 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GB_SPEF)
set margin $::env(GB_ECO_PORT_MARGIN)

proc faster_twin {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set twin [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return ""
}

report_worst_slack -max -digits 1
set swaps {}
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {[string first / $name] <= 0} {
        continue
      }
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || ![string match hold* [$inst getName]]} {
        continue
      }
      set twin [faster_twin [[$inst getMaster] getName]]
      if {$twin eq ""} {
        continue
      }
      lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$twin getName]]
      $inst swapMaster $twin
      incr changed
      break
    }
  }
  puts "eco_ports: round $round, [llength $ends] endpoints below $margin ps, $changed hold buffers swapped"
  if {$changed == 0} {
    break
  }
}
report_worst_slack -max -digits 1
foreach swap $swaps {
  puts "eco_ports: swap [join $swap { }]"
}
puts "eco_ports: [llength $swaps] hold buffers swapped to a faster threshold"
set file [open $::env(GB_SWAPS) a]
foreach swap $swaps {
  puts $file [join $swap { }]
}
close $file
write_db $::env(GB_ODB_OUT)
