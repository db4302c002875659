# Revision B patch from placed spares

read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the taps: net NAME, pin INSTANCE PIN, port NAME
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
set taps [dict create]
set file [open $::env(GB_TAPS)]
foreach line [split [read $file] "\n"] {
  set words [split [string trim $line]]
  if {[llength $words] < 2 || [string match #* [lindex $words 0]]} {
    continue
  }
  lassign $words kind name pin
  switch $kind {
    net {
      set net [find_net $name]
    }
    pin {
      set inst [find_inst $name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    }
    port {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
  }
  if {$net eq "NULL"} {
    puts "revb: tap $line is not in the layout"
    exit 1
  }
  dict set taps "$kind $name[expr {$pin ne "" ? " $pin" : ""}]" $net
}
close $file
puts "revb: [dict size $taps] taps found"
proc tap {key} {
  return [dict get $::taps $key]
}

# Signals of the plan, by name
set signal [dict create]
foreach bit {0 1 2 3 4 5} {
  dict set signal next_free$bit [tap "net u_buffer.next_free\[$bit\]"]
}
dict set signal tile_ready_d [tap "pin u_buffer.tile_ready\$_DFF_P_ D"]
dict set signal run_n [tap "pin u_input.run\$_DFF_P_ QN"]
dict set signal pin_ready_n [tap "pin u_input.pin_ready\$_DFF_P_ QN"]
set adders {}
foreach side {i j} {
  foreach field {0 1 2 3} {
    set bit [expr {32 * $field + 31}]
    set adder $side$field
    lappend adders $adder
    dict set signal augend_$adder [tap "net u_buffer.operand_$side\[$bit\]"]
    dict set signal carry_$adder [tap "net u_buffer.g_field\[$field\].u_add_$side.carry_sign"]
    dict set signal addend_n_$adder [tap "pin u_buffer.addend_$side\[$bit\]\$_DFF_P_ QN"]
  }
}
dict set signal request_n [tap "pin u_regs.request\$_DFF_P_ QN"]
dict set signal write_n [tap "pin u_regs.request_write\$_DFF_P_ QN"]
dict set signal address0_n [tap "pin u_regs.request_addr\[0\]\$_DFF_P_ QN"]
dict set signal address1_n [tap "pin u_regs.request_addr\[1\]\$_DFF_P_ QN"]
dict set signal rdata1_d [tap "pin u_regs.reg_rdata\[1\]\$_DFF_P_ D"]

# Bit 0 of the written data, which revision A registers for the error clear
set data0 [find_inst "u_regs.request_data\[0\]\$_DFF_P_"]
if {$data0 eq "NULL"} {
  puts "revb: register u_regs.request_data\[0\] is not in the layout"
  exit 1
}
dict set signal data0_n [[$data0 findITerm QN] getNet]
dict set signal reset [tap "pin tile_rst_n\$_DFF_P_ QN"]

# Gates of the plan: name, change, cell, pins and their signals. A signal named after a gate is its output.
set plan {
  ready_c1 ready OA21x2 {A1 next_free1 A2 next_free0 B next_free2}
  ready_c2 ready OR3x1 {A next_free5 B next_free4 C next_free3}
  ready_c3 ready OA21x2 {A1 ready_c2 A2 ready_c1 B tile_ready_d}
  ready_c4 ready INVx1 {A run_n}
  ready_f1 ready SDFHx1 {D ready_c5}
  ready_c5 ready AOI22x1 {A1 ready_c4 A2 pin_ready_n B1 run_n B2 ready_f1}
}
foreach adder $adders {
  lappend plan overflow_x$adder overflow XOR2x1 [list A augend_$adder B carry_$adder]
  lappend plan overflow_n$adder overflow XNOR2x1 [list A addend_n_$adder B carry_$adder]
}
# One AND-OR-invert per field beside its two adders, registered in a spare flop beside it
foreach field {0 1 2 3} {
  lappend plan overflow_g$field overflow AOI22x1 [list A1 overflow_xi$field A2 overflow_ni$field B1 overflow_xj$field B2 overflow_nj$field]
  lappend plan overflow_q$field overflow SDFHx1 [list D overflow_g$field]
}

# Flag: set from the four field registers, held unless cleared by a write of bit 0 to address 3, reset
lappend plan overflow_o3 overflow OR3x1 {A overflow_q0 B overflow_q1 C overflow_q2}
lappend plan overflow_n2 overflow NOR2x1 {A overflow_o3 B overflow_q3}
lappend plan overflow_w1 overflow NOR3x1 {A request_n B write_n C data0_n}
lappend plan overflow_a3 overflow NOR2x1 {A address1_n B address0_n}
lappend plan overflow_f2 overflow SDFHx1 {D overflow_s1}
lappend plan overflow_h1 overflow AO21x1 {A1 overflow_w1 A2 overflow_a3 B overflow_f2}
lappend plan overflow_s1 overflow AOI22x1 {A1 overflow_n2 A2 overflow_h1 B1 reset B2 reset}

# Status read at address 0
lappend plan overflow_a0 overflow AND2x2 {A address1_n B address0_n}
lappend plan overflow_r1 overflow NOR3x1 {A request_n B overflow_f2 C reset}
lappend plan overflow_r2 overflow AO21x1 {A1 overflow_r1 A2 overflow_a0 B rdata1_d}

# Free spares by cell: every input still on its group's tie
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
    continue
  }
  set cell [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
  set pin [expr {$cell eq "SDFHx1" ? "D" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A1]
  }
  if {[string match spare_low_* [[$iterm getNet] getName]]} {
    dict lappend free $cell $inst
  }
}

# Where a signal is: its driver's place, or its port's
proc signal_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Take for each gate the free spare of its cell nearest to the signals it reads
set taken [dict create]
set remaining $plan
for {set round 0} {$round < 4 && [llength $remaining] > 0} {incr round} {
  set later {}
  foreach {gate change cell pins} $remaining {
    set xs {}
    set ys {}
    foreach {pin source} $pins {
      if {[dict exists $taken $source]} {
        lassign [[dict get $taken $source] getLocation] x y
      } elseif {[dict exists $signal $source]} {
        set place [signal_place [dict get $signal $source]]
        if {$place eq ""} {
          continue
        }
        lassign $place x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      lappend later $gate $change $cell $pins
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    if {$best eq ""} {
      puts "revb: no free spare $cell for $gate"
      exit 1
    }
    set inst [lindex $best 0]
    dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $inst]
    dict set taken $gate $inst
    puts "revb: $gate ($change) takes [$inst getName], [format %.1f [expr {[lindex $best 1] / 1000.0}]] um from its signals"
  }
  set remaining $later
}
if {[llength $remaining] > 0} {
  puts "revb: gates without a place: $remaining"
  exit 1
}

# Write which spare flop holds each new register of revision B's RTL
set registers [dict create ready_f1 u_input.pin_ready_last overflow_f2 u_regs.overflow]
foreach field {0 1 2 3} {
  dict set registers overflow_q$field "u_buffer.field_in_range\[$field\]"
}
set file [open $::env(GB_REPORTS)/registers.txt w]
dict for {gate register} $registers {
  puts $file "$register [[dict get $taken $gate] getName]"
}
close $file

# Free the taken spares and the tapped nets for editing
foreach inst [dict values $taken] {
  $inst setDoNotTouch 0
}
foreach net [dict values $signal] {
  $net setDoNotTouch 0
}

# Output nets of the gates; a spare flop keeps its chain net on QN
set output [dict create]
set touched {}
foreach {gate change cell pins} $plan {
  set inst [dict get $taken $gate]
  if {$cell eq "SDFHx1"} {
    dict set output $gate [[$inst findITerm QN] getNet]
  } else {
    set net [odb::dbNet_create $block revb_${gate}]
    [$inst findITerm Y] connect $net
    dict set output $gate $net
  }
  lappend touched [dict get $output $gate]
}

# Move the readers of the old data inputs and of pin_ready to the new logic before wiring the gates
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}
move_pin [find_inst "u_buffer.tile_ready\$_DFF_P_"] D [dict get $output ready_c3]
move_pin [find_inst "u_regs.reg_rdata\[1\]\$_DFF_P_"] D [dict get $output overflow_r2]
# A buffer or inverter that leads to the next scan input stays, since it is the chain's link
proc leads_to_scan {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set scan 0
  set logic 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {[leads_to_scan $load]} {
      set scan 1
    } else {
      set logic 1
    }
  }
  if {$scan && $logic} {
    puts "revb: [$inst getName] feeds both the chain and logic"
    exit 1
  }
  return $scan
}
set moved 0
foreach iterm [[dict get $signal pin_ready_n] getITerms] {
  if {[$iterm isOutputSignal] || [leads_to_scan $iterm]} {
    continue
  }
  $iterm disconnect
  $iterm connect [dict get $output ready_f1]
  incr moved
}
puts "revb: $moved readers of pin_ready moved to pin_ready_last"
lappend touched [dict get $signal pin_ready_n]

# Copies of the active-high reset: the nets of its tree of buffers, so that each gate takes the nearest
set reset_copies {}
set frontier [list [dict get $signal reset]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    lappend reset_copies $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set copy [[$inst findITerm Y] getNet]
        if {$copy ne "NULL"} {
          lappend next $copy
        }
      }
    }
  }
  set frontier $next
}
puts "revb: [llength $reset_copies] nets carry the reset"
proc nearest_copy {inst copies} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $copies {
    set place [signal_place $net]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# Wire each gate's inputs from its tie to its signals
dict set counts ready 0
dict set counts overflow 0
foreach {gate change cell pins} $plan {
  set inst [dict get $taken $gate]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_low_* [[$iterm getNet] getName]]} {
      lappend touched [$iterm getNet]
    }
  }
  foreach {pin source} $pins {
    if {$source eq "reset"} {
      set net [nearest_copy $inst $reset_copies]
    } else {
      set net [expr {[dict exists $output $source] ? [dict get $output $source] : [dict get $signal $source]}]
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
  }
  dict incr counts $change
}
dict for {change count} $counts {
  puts "revb: change $change uses $count spare cells"
}

# Route the touched nets again, in metal from M2 up as the router's layers allow. Their wires take twice the
# spacing from M3 up, since a rerouted tapped net run beside a port net of revision A slowed it by 2 ps.
set names [lsort -unique [lmap net $touched {$net getName}]]
create_ndr -name revb_spacing -spacing {M3:M5 *2}
foreach name $names {
  assign_ndr -ndr revb_spacing -net $name
}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(GB_REPORTS)/revb_drc.rpt -droute_end_iter 64 -verbose 1
puts "revb: [llength $names] nets routed again"
write_db $::env(GB_ODB_OUT)
