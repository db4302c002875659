# Threshold swaps on the final layout

# Read the final layout and time it on the sign-off extraction of one corner
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set ::env(GB_SCAN_FREE) 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GB_SPEF)
set margin $::env(GB_ECO_MARGIN)

# The faster twin of a cell: RVT to LVT, LVT to SLVT, with the same footprint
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

# A setup session swaps the logic gates of each path below the margin to their faster twins, most delay first,
# until the path meets it; clock cells, registers, spares and the hold buffers that the repair placed stay.
if {$::env(GB_ECO_STEP) eq "setup"} {
  report_worst_slack -max -digits 1
  set swaps {}
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach end $ends {
      set candidates {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {[string first / $name] > 0 && $previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
          set master [[$inst getMaster] getName]
          if {![regexp {^(SDF|DFF|ICG|hold|clkbuf|spare_)} $master] && ![regexp {^(hold|clkbuf|spare_)} [$inst getName]]
              && [faster_twin $master] ne ""} {
            lappend candidates [list $inst [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set twin [faster_twin [[$inst getMaster] getName]]
        lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$twin getName]]
        $inst swapMaster $twin
        incr changed
        break
      }
    }
    puts "eco_vt: round $round, [llength $ends] endpoints below $margin ps, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }
  report_worst_slack -max -digits 1
  foreach swap $swaps {
    puts "eco_vt: swap [join $swap { }]"
  }
  puts "eco_vt: [llength $swaps] cells swapped to a faster threshold"
  set file [open $::env(GB_SWAPS) w]
  puts $file [join $swaps "\n"]
  close $file
  write_db $::env(GB_ODB_OUT)
  exit 0
}

# A hold session at the fast corner checks that the swaps left every hold check above zero
set worst [sta::worst_slack_cmd min]
puts "eco_vt: worst hold slack [format %.1f [expr {$worst * 1e12}]] ps"
report_worst_slack -min -digits 1
exit [expr {$worst < 0}]
