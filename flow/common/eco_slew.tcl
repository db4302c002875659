# Slew repair on the routed layout

# Read the routed layout and time it on extracted parasitics at the slow corner
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(GB_SCAN_FREE) 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]

# List the pins over their slew limit
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
# A first session finds the pins on extracted parasitics and writes them out, and a last one checks the result.
# Extraction drops the router's patches, so the session between reads the routed layout afresh and repairs them.
if {$::env(GB_ECO_STEP) in {find check}} {
  # Give the cuts the platform's via resistances, in ohms, which the technology LEF leaves out
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # Stop unless the extraction reached nearly every net
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "eco: no parasitic annotation report"
    exit 1
  }
  set nets [llength [$block getNets]]
  puts "eco: $unannotated of $nets nets without parasitics"
  if {$unannotated > $nets / 10} {
    puts "eco: the extraction left too many nets without parasitics"
    exit 1
  }
  set violators [slew_violators]
  puts "eco: [llength $violators] pins over their slew limit: $violators"
  if {$::env(GB_ECO_STEP) eq "check"} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    exit [expr {[llength $violators] > 0}]
  }
  set file [open $::env(GB_VIOLATORS) w]
  puts $file [join $violators "\n"]
  close $file
  exit 0
}
set file [open $::env(GB_VIOLATORS)]
set violators [split [string trim [read $file]] "\n"]
close $file

# Put a buffer halfway between each such net's driver and its loads
set touched {}
set index 0
foreach pin $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  set name [get_full_name $net]
  if {[lsearch -exact $touched $name] >= 0} {
    continue
  }
  set dbnet [$block findNet $name]
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$dbnet getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] == 0} {
    puts "eco: $name has no driver or no load in the layout"
    exit 1
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x [expr {([lindex $driver 0] + $load_x) / 2000.0}]
  set y [expr {([lindex $driver 1] + $load_y) / 2000.0}]
  set buffer [insert_buffer -net $name -buffer_cell $::env(GB_ECO_BUFFER) -location [list $x $y] \
                -buffer_name eco_slew_$index -net_name eco_slew_net_$index]
  set new [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  lappend touched $name $new
  puts "eco: [get_full_name $buffer] at $x $y um on $name"
  incr index
}

# Legalize the new buffers alone, with the fillers taken out and put back after
if {$index > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_slew_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the touched nets again
  global_route -start_incremental
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(GB_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(GB_FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(GB_ODB_OUT)
