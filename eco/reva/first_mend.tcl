# Revision A's ready mend from placed spares
#
# The first form of the mend, which held ready low in the cycle after every stall, kept for the record of its run
# (run record *Revision A's first ready mend*). No make target runs this file. It ran at commit c3644b0, where it is
# flow/gb_tile/reva_mend.tcl and make gb_tile-reva runs it; the refined mend replaced it.

read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "reva: $name is not in the layout"
    exit 1
  }
  return $inst
}

# The two registers of the rule
set ready [find_inst "u_buffer.tile_ready\$_DFF_P_"]
set run [find_inst "u_buffer.lane_run\$_DFF_P_"]
set ready_d [[$ready findITerm D] getNet]
set run_n [[$run findITerm QN] getNet]

# Free spares by cell: every input still on its group's tie
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  set cell [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_low_* [[$iterm getNet] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $cell $inst
  }
}

# Take the free spare of a cell nearest to a point
proc take {cell x y} {
  set best ""
  foreach inst [expr {[dict exists $::free $cell] ? [dict get $::free $cell] : {}}] {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    puts "reva: no free spare $cell"
    exit 1
  }
  set inst [lindex $best 0]
  dict set ::free $cell [lsearch -all -inline -not -exact [dict get $::free $cell] $inst]
  puts "reva: $cell takes [$inst getName], [format %.1f [expr {[lindex $best 1] / 1000.0}]] um away"
  return $inst
}

# The inverter beside lane_run, the AND gate beside tile_ready
lassign [$run getLocation] x y
set inverter [take INVx1 $x $y]
lassign [$ready getLocation] x y
set gate [take AND2x2 $x $y]

# Free the spares and the tapped nets for editing
set touched [list $ready_d $run_n]
foreach inst [list $inverter $gate] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched [$iterm getNet]
    }
  }
}
$ready_d setDoNotTouch 0
$run_n setDoNotTouch 0

# Wire lane_run through the inverter, and the old data with it into the register
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
set run_net [odb::dbNet_create $block reva_ready_run]
set ready_net [odb::dbNet_create $block reva_ready_data]
rewire $inverter A $run_n
[$inverter findITerm Y] connect $run_net
rewire $gate A $ready_d
rewire $gate B $run_net
[$gate findITerm Y] connect $ready_net
rewire $ready D $ready_net
lappend touched $run_net $ready_net
puts "reva: 2 spare cells used"

# Route the touched nets again from M2 up, with twice the spacing from M3 up as revision B's patch does
set names [lsort -unique [lmap net $touched {$net getName}]]
create_ndr -name reva_spacing -spacing {M3:M5 *2}
foreach name $names {
  assign_ndr -ndr reva_spacing -net $name
}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(GB_REPORTS)/reva_drc.rpt -droute_end_iter 64 -verbose 1
puts "reva: [llength $names] nets routed again"
write_db $::env(GB_ODB_OUT)
