# Trunk balance and timing repair after the tree

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(GB_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set scenes [lmap scene [sta::scenes] {$scene name}]
set slow [lindex [lsearch -all -inline $scenes *slow*] 0]
if {$slow eq ""} {
  set slow [lindex $scenes 0]
}
set file [open $::env(GB_TILE_CLOCK)]
set tile_latency [string trim [read $file]]
close $file
set tolerance $::env(GB_BALANCE_TOLERANCE)
puts "balance: scene $slow, tile latency $tile_latency ps, tolerance $tolerance ps"

# Mean of the early and late arrival of a rising clock edge at a pin, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  puts "balance: no rising arrival at $pin in: $text"
  exit 1
}

# Measure how late each tile's registers are against the top's, from the tile's own mean latency at its pin
proc tile_misses {scene latency} {
  set top [expr {[mean_clock_arrival clk $scene] }]
  set misses {}
  foreach entry $::gb_tile_taps {
    lassign $entry tile tap
    set arrival [rise_arrival $tile/clk $scene]
    dict set misses $tile [expr {$arrival + $latency - $top}]
  }
  return [list $top $misses]
}

# Put a delay buffer ahead of a tap's input, beside it
proc delay_tap {tap index} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set box [$inst getBBox]
  set x [expr {[$box xMin] / 1000.0}]
  set y [expr {[$box yMin] / 1000.0 + 0.27 * (1 + $index % 4)}]
  set buffer [insert_buffer -buffer_cell $::env(GB_DELAY_CELL) -load_pins [get_pins $tap/A] -location [list $x $y] \
                -buffer_name clkdelay_${tap}_$index -net_name clkdelay_${tap}_$index]
  set name [get_full_name $buffer]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst $name]
  }
  dict lappend ::gb_delays $tap $name
}
set ::gb_delays [dict create]

lassign [tile_misses $slow $tile_latency] top misses
puts "balance: top registers at $top ps, tiles' misses $misses"

# The region's tap comes after the latest tile
set index 0
while {[tcl::mathfunc::max {*}[dict values $misses]] > $tolerance && $index < 40} {
  delay_tap clktap_region $index
  incr index
  estimate_parasitics -placement
  lassign [tile_misses $slow $tile_latency] top misses
  puts "balance: region delayed by $index buffers, top registers at $top ps, misses $misses"
}

# Take the last delay buffer of a tap out again
proc undo_delay {tap} {
  set block [ord::get_db_block]
  set names [dict get $::gb_delays $tap]
  set buffer [$block findInst [lindex $names end]]
  dict set ::gb_delays $tap [lrange $names 0 end-1]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set load [[$block findInst $tap] findITerm A]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Then each tile that comes early gets its own delay, while a buffer brings it nearer
foreach entry $::gb_tile_taps {
  lassign $entry tile tap
  set index 0
  while {[dict get $misses $tile] < -$tolerance && $index < 40} {
    set before [dict get $misses $tile]
    delay_tap $tap $index
    incr index
    estimate_parasitics -placement
    lassign [tile_misses $slow $tile_latency] top misses
    puts "balance: $tile delayed by $index buffers, miss [dict get $misses $tile] ps"
    if {abs([dict get $misses $tile]) > abs($before)} {
      incr index -1
      undo_delay $tap
      estimate_parasitics -placement
      lassign [tile_misses $slow $tile_latency] top misses
      puts "balance: $tile overshot, so the last buffer is taken out again, miss [dict get $misses $tile] ps"
      break
    }
  }

  # Size the last delay buffer of the tap, or the tap itself, for the least miss
  set last [expr {$index > 0 ? [lindex [dict get $::gb_delays $tap] end] : $tap}]
  set inst [[ord::get_db_block] findInst $last]
  set best [list [expr {abs([dict get $misses $tile])}] [[$inst getMaster] getName]]
  foreach size $::env(GB_DELAY_SIZES) {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    lassign [tile_misses $slow $tile_latency] top misses
    if {abs([dict get $misses $tile]) < [lindex $best 0]} {
      set best [list [expr {abs([dict get $misses $tile])}] $size]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  lassign [tile_misses $slow $tile_latency] top misses
  puts "balance: $tile's $last sized as [lindex $best 1], miss [dict get $misses $tile] ps"
}
lassign [tile_misses $slow $tile_latency] top misses
puts "balance: done, top registers at $top ps, tiles' misses $misses"
if {[tcl::mathfunc::max {*}[lmap value [dict values $misses] {expr {abs($value)}}]] > 3 * $tolerance} {
  puts "balance: a miss is over three times the tolerance"
  exit 1
}

# SRAM leaves, the constraints on the built tree, and the repair at both corners
source $::env(PROJECT_DIR)/flow/common/cts_repair.tcl
