# Clock balance across levels on the routed cluster

set step $::env(GB_BALANCE_STEP)
set folder $::env(GB_BALANCE_DIR)
set tolerance $::env(GB_BALANCE_TOLERANCE)

# Read a table of misses that a measuring session wrote
proc read_table {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Judge the last measurement of both corners against the tolerance
if {$step eq "judge"} {
  set worst 0
  foreach path $::env(GB_BALANCE_TABLES) {
    foreach line [read_table $path] {
      if {[lindex $line 0] ne "base"} continue
      lassign $line kind corner top slew
      puts [format "balance: %s top registers at %.1f ps, tiles' misses %s ps, tile pin slew up to %.1f ps" \
              $corner $top [lrange $line 4 end] $slew]
      foreach {tile miss} [lrange $line 4 end] {
        set worst [expr {max($worst, abs($miss))}]
      }
    }
  }
  puts [format "balance: largest miss %.1f ps, tolerance %s ps" $worst $tolerance]
  exit [expr {$worst > $tolerance}]
}

# Read the routed layout and its constraints on the built tree
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(GB_SCAN_FREE) 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]

# Find each tap, the block that it clocks (none for the tap of the top's region) and the delay buffers ahead of it
set taps {}
set chains [dict create]
set tiles {}
set tap_of [dict create]
foreach inst [$block getInsts] {
  if {![string match clktap_* [$inst getName]]} continue
  set tap [$inst getName]
  lappend taps $tap
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
      lappend tiles [[$iterm getInst] getName]
      dict set tap_of [[$iterm getInst] getName] $tap
    }
  }
  set chain {}
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]]} {
    set chain [linsert $chain 0 [[$driver getInst] getName]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  dict set chains $tap $chain
}
set tiles [lsort $tiles]
set taps [lsort $taps]
set region {}
foreach tap $taps {
  if {$tap ni [dict values $tap_of]} {
    lappend region $tap
  }
}
if {[llength $region] != 1 || [llength $tiles] != [llength $taps] - 1} {
  puts "balance: taps $taps clock the blocks $tiles; one tap must clock the region alone"
  exit 1
}
puts "balance: taps $taps, blocks $tiles, region's tap $region"
foreach tap $taps {
  puts "balance: $tap [get_property [get_cells $tap] ref_name], delay buffers\
        [lmap cell [dict get $chains $tap] {string cat $cell " " [get_property [get_cells $cell] ref_name]}]"
}

if {$step in {measure check}} {
  # Give the cuts the platform's via resistances, in ohms, which the technology LEF leaves out
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # Stop unless every net of the trunk is routed and has the parasitics of its wire
  # A net that lost its wire is extracted as an open net with no wire capacitance, not as one without parasitics.
  foreach tap $taps {
    foreach cell [concat [dict get $chains $tap] $tap] {
      foreach pin {A Y} {
        set net [get_full_name [get_nets -of_objects [get_pins $cell/$pin]]]
        with_output_to_variable text [list report_net -digits 3 $net]
        if {[[$block findNet $net] getWire] eq "NULL" || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]
            || $wire == 0} {
          puts "balance: $net at $cell/$pin has no routed wire with parasitics"
          exit 1
        }
      }
    }
  }

  set corner $::env(GB_CORNER)
  set file [open $::env(GB_BLOCK_CLOCK)]
  set latency [string trim [read $file]]
  close $file
  puts "balance: corner $corner, the block's own mean clock latency $latency ps"

  # Mean of the early and late arrival of a rising edge of clk at a pin, in ps, or nothing
  proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
      if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
        return [expr {($early + $late) / 2}]
      }
    }
    return ""
  }

  # The top's flip-flops on clk; a clock gate's CLK pin is earlier in its tree, and the ring has a clock of its own
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] && [rise_arrival $name] ne ""} {
      lappend registers $name
    }
  }
  puts "balance: [llength $registers] registers of the top on clk"

  # Arrival at a pin that clk must reach
  proc clock_arrival {pin} {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      puts "balance: no rising edge of clk at $pin"
      exit 1
    }
    return $arrival
  }

  # Measure the mean arrival at the top's registers, each block's miss against it, and the slowest edge at the
  # blocks' clock pins. A change on a tile's path leaves the top's registers as they were, so their mean is then
  # given.
  proc measure {{top ""}} {
    if {$top eq ""} {
      set sum 0
      foreach pin $::registers {
        set sum [expr {$sum + [clock_arrival $pin]}]
      }
      set top [expr {$sum / [llength $::registers]}]
    }
    set misses {}
    foreach tile $::tiles {
      lappend misses $tile [format %.2f [expr {[clock_arrival $tile/clk] + $::latency - $top}]]
    }
    set slew 0
    foreach pin [lmap tile $::tiles {string cat $tile/clk}] {
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    return [list [format %.2f $top] [format %.2f $slew] $misses]
  }

  # Write one line of the table: a change on the path of a tap, the edge it leaves, and the change of each block's miss
  proc record {out kind cell master tap before} {
    lassign [measure [expr {$tap eq $::region ? "" : [lindex $before 0]}]] top slew misses
    set deltas {}
    foreach {tile miss} $misses {tile old} [lindex $before 2] {
      lappend deltas $tile [format %.2f [expr {$miss - $old}]]
    }
    puts $out [list $kind $cell $master $slew {*}$deltas]
  }

  set out [open $::env(GB_BALANCE_TABLE) w]
  set base [measure]
  lassign $base top slew misses
  puts $out [list base $corner $top $slew {*}$misses]
  puts "balance: $corner top registers at $top ps, misses $misses ps, tile pin slew up to $slew ps"
  if {$step eq "check"} {
    close $out
    exit 0
  }

  # Try each size of each tap and delay buffer
  set sizes $::env(GB_DELAY_SIZES)
  foreach tap $taps {
    foreach cell [concat [dict get $chains $tap] $tap] {
      set old [get_property [get_cells $cell] ref_name]
      foreach size $sizes {
        if {$size eq $old} continue
        replace_cell $cell $size
        record $out size $cell $size $tap $base
        replace_cell $cell $old
      }
    }
  }

  # Try a delay buffer of each size ahead of each tap, beside it
  foreach tap $taps {
    lassign [[$block findInst $tap] getLocation] x y
    foreach size $sizes {
      set buffer [insert_buffer -buffer_cell $size -load_pins [get_pins $tap/A] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name trial -net_name trial]
      record $out add $tap $size $tap $base
      remove_buffers [get_cells [get_full_name $buffer]]
    }
  }

  # Try each delay buffer taken out, last: it is put back as a new cell on a net without parasitics, so the change
  # counts from a measurement just before it
  foreach tap $taps {
    foreach cell [dict get $chains $tap] {
      set master [get_property [get_cells $cell] ref_name]
      set loads [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"]]
      lassign [[$block findInst $cell] getLocation] x y
      set before [measure]
      remove_buffers [get_cells $cell]
      record $out remove $cell $master $tap $before
      insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $cell -net_name $cell
    }
  }
  close $out
  puts "balance: [llength [read_table $::env(GB_BALANCE_TABLE)]] lines in $::env(GB_BALANCE_TABLE)"
  exit 0
}

# Read both corners' tables: the misses as they stand, and what each change did to them
# A change may leave no edge at a tile's clock pin slower than the limit, or than the slowest one before it at that
# corner
set base [dict create]
set deltas [dict create]
set slow [dict create]
foreach path $::env(GB_BALANCE_TABLES) {
  foreach line [read_table $path] {
    if {[lindex $line 0] eq "base"} {
      lassign $line kind corner top slew
      dict set base $corner [lrange $line 4 end]
      set limit [expr {max($slew, $::env(GB_BALANCE_PIN_SLEW))}]
      continue
    }
    lassign $line kind cell master slew
    set option [list $kind $cell $master]
    dict lappend deltas $option [dict values [lrange $line 4 end]]
    if {$slew > $limit} {
      dict set slow $option 1
    }
  }
}
set corners [dict keys $base]
if {[llength $corners] != 2} {
  puts "balance: tables of [llength $corners] corners, not of a slow and a fast one"
  exit 1
}
set start [concat {*}[lmap corner $corners {dict values [dict get $base $corner]}]]
puts "balance: misses at [join $corners {, }] as they stand: $start ps"

# Group the measured changes by the tap whose path they are on: those on the region's path move the top's registers
# and so every tile's miss, those on a tile's path that tile's alone (and its neighbour's on the branch a little).
# Changes that slow an edge at a tile's clock pin are left out, because the tile's own latency holds only for the
# edge that its views were made with. The top's registers are measured whole, so the region's root needs no such
# bound. In a first version with the bound on the root's edge alone, which was already at 31.6 ps, the outer taps
# became BUFx2 and slowed the outer tiles' edges from 19 to 30 ps; flat timing with the tile's own netlist then put
# their registers 4 ps behind the top where this measurement gave 4 ps ahead, 4 ps more than at the inner tiles.
set group_of [dict create]
set place [dict create]
foreach tap $taps {
  set index 0
  foreach cell [dict get $chains $tap] {
    dict set group_of $cell $tap
    dict set place $cell $index
    incr index
  }
  dict set group_of $tap $tap
  dict set place "add $tap" $index
  dict set place $tap [expr {$index + 1}]
}
set groups [dict create]
dict for {option list} $deltas {
  lassign $option kind cell master
  if {[llength $list] != [llength $corners]} {
    puts "balance: $option was measured at [llength $list] of [llength $corners] corners"
    exit 1
  }
  if {[dict exists $slow $option]} continue
  set slot [expr {$kind eq "add" ? "add $cell" : $cell}]
  dict set groups [dict get $group_of $cell] $slot $option [concat {*}$list]
}

# Every set of changes on one path, at most GB_BALANCE_DEPTH of them, with the sum of their measured effects on the
# misses. The changes of a set lie on cells at least two places apart (an added buffer counts as a place before the
# tap), and three where one takes a cell out, because the change of a cell alters the load or the edge of its
# neighbours and two changes side by side no longer add up. In a first version a sized delay buffer and a buffer
# added after it moved the top's registers 5 ps further than their sum, and a delay buffer taken out with the tap
# after it resized missed by 3 ps.
proc path_sets {slots} {
  set sets [list [list {} [lrepeat [llength $::start] 0.0] {}]]
  dict for {slot options} $slots {
    set place [dict get $::place $slot]
    set grown {}
    foreach set $sets {
      lassign $set changes sum places
      if {[llength $changes] >= $::env(GB_BALANCE_DEPTH)} continue
      dict for {option effect} $options {
        set removal [expr {[lindex $option 0] eq "remove"}]
        set near 0
        foreach {other other_removal} $places {
          if {abs($other - $place) < (($removal || $other_removal) ? 3 : 2)} {
            set near 1
          }
        }
        if {$near} continue
        lappend grown [list [concat $changes [list $option]] [lmap a $sum b $effect {expr {$a + $b}}] \
                         [concat $places $place $removal]]
      }
    }
    set sets [concat $sets $grown]
  }
  return $sets
}

# The set on a tile's path that leaves the least miss at both corners, where the misses stand at first and second;
# ties go to fewer changes
proc best_set {sets index first second} {
  set width [expr {[llength $::start] / 2}]
  set best_cost 1e9
  set best {}
  foreach set $sets {
    lassign $set changes sum
    set miss [expr {max(abs($first + [lindex $sum $index]), abs($second + [lindex $sum [expr {$index + $width}]]))}]
    set cost [expr {$miss + 0.2 * [llength $changes]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $miss $set]
    }
  }
  return $best
}

# Change nothing once the misses are within the tolerance, so that a later round cannot undo a good one
set largest [tcl::mathfunc::max {*}[lmap miss $start {expr {abs($miss)}}]]
if {$largest <= $tolerance} {
  puts "balance: largest miss $largest ps is within $tolerance ps, so nothing is changed"
  write_db $::env(GB_ODB_OUT)
  exit 0
}

# Choose the set on the region's path, and for it the best set on each tile's path, that leave the least largest
# miss; each change must gain 0.2 ps
set width [llength $tiles]
set tile_sets [dict create]
foreach tile $tiles {
  dict set tile_sets $tile [path_sets [dict get $groups [dict get $tap_of $tile]]]
}
set best_cost 1e9
foreach region_set [path_sets [dict get $groups $region]] {
  lassign $region_set changes shift
  set worst 0
  set count [llength $changes]
  set chosen [list $region_set]
  set index -1
  foreach tile $tiles {
    incr index
    set first [expr {[lindex $start $index] + [lindex $shift $index]}]
    set second [expr {[lindex $start [expr {$index + $width}]] + [lindex $shift [expr {$index + $width}]]}]
    lassign [best_set [dict get $tile_sets $tile] $index $first $second] miss set
    set worst [expr {max($worst, $miss)}]
    incr count [llength [lindex $set 0]]
    lappend chosen $set
    if {$worst + 0.2 * $count >= $best_cost} break
  }
  if {$worst + 0.2 * $count < $best_cost} {
    set best_cost [expr {$worst + 0.2 * $count}]
    set best $chosen
  }
}

# Foresee the misses with every chosen change counted, the small effects across paths too
set changes [concat {*}[lmap set $best {lindex $set 0}]]
set foreseen $start
foreach set $best {
  set foreseen [lmap miss $foreseen delta [lindex $set 1] {format %.2f [expr {$miss + $delta}]}]
}
puts "balance: [llength $changes] changes, foreseen misses at [join $corners {, }]: $foreseen ps"

# Make the changes
set changed {}
set touched {}
set index 0
foreach change $changes {
  lassign $change kind cell master
  puts "balance: $kind $cell $master"
  set inst [$block findInst $cell]
  if {$kind eq "size"} {
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    replace_cell $cell $master
    lappend changed $cell
  } elseif {$kind eq "remove"} {
    set input [[[$inst findITerm A] getNet] getName]
    set output [[[$inst findITerm Y] getNet] getName]
    remove_buffers [get_cells $cell]
    foreach name [list $input $output] {
      if {[$block findNet $name] ne "NULL"} {
        lappend touched $name
      }
    }
  } else {
    lassign [$inst getLocation] x y
    set input [[[$inst findITerm A] getNet] getName]
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $cell/A] \
                  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 0.27}]] \
                  -buffer_name clkdelay_${cell}_eco$index -net_name clkdelay_${cell}_eco$index]
    set name [get_full_name $buffer]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst [$block findInst $name]
    }
    lappend changed $name
    lappend touched $input [[[[$block findInst $name] findITerm Y] getNet] getName]
    incr index
  }
}
set touched [lsort -unique $touched]
puts "balance: nets to route again: $touched"

# Legalize the changed cells alone, with the fillers taken out and put back after
if {[llength $changes] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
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
  detailed_route -output_drc $folder/$::env(GB_BALANCE_NAME)_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(GB_FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(GB_ODB_OUT)
