# Cluster scan chains of equal length

# The common step stitches the chains of GB_SCAN_CHAINS by location, the core clock's registers of the top into its own
# chain in columns from west to east, and the tile chains' exits. This one then takes a stretch of the top's chain out
# of it, in the chain's own order and where it crosses the region between the two inner tiles, cuts the stretch into
# one segment for each tile chain and splices each segment in between the two inner tiles, as revision C does in metal.
# The chain keeps its head and its tail, joined where the stretch was taken out, so every link but the joins stays
# the short one of the common step.
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

lassign $::env(GB_SCAN_SPLICE) clock own_chain west_tile east_tile spliced
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tile chain lengths, from the trace of the tile's final layout
set tile_flops [dict create]
set trace [open $::env(GB_TILE_CHAINS)]
gets $trace header
set columns [split $header "\t"]
set chain_column [lsearch -exact $columns chain]
set kind_column [lsearch -exact $columns kind]
while {[gets $trace line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields $kind_column] eq "flop"} {
    dict incr tile_flops [lindex $fields $chain_column]
  }
}
close $trace
set tiles [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [[[$block findInst $west_tile] getMaster] getName]} continue
  set inst
}]]
foreach chain $spliced {
  if {![dict exists $tile_flops $chain]} {
    puts "Error: the tile trace $::env(GB_TILE_CHAINS) has no chain $chain"
    exit 1
  }
}

# The top's own chain, walked from its scan input
set order {}
set net [[port_net $block "scan_in\[$own_chain\]"] getNet]
while {1} {
  set next [chain_successor $net]
  if {$next eq ""} {
    puts "Error: chain $own_chain breaks after [llength $order] flops"
    exit 1
  }
  if {[string match *dbBTerm* $next]} {
    break
  }
  set inst [$next getInst]
  if {[[$inst getMaster] isBlock]} {
    puts "Error: chain $own_chain enters the block [$inst getName]"
    exit 1
  }
  lappend order $inst
  set net [[$inst findITerm QN] getNet]
}
foreach inst $order {
  if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
    puts "Error: [$inst getName] on chain $own_chain is not clocked by $clock"
    exit 1
  }
}

# Size each segment so that every chain comes to the mean
set total [llength $order]
foreach chain $spliced {
  incr total [expr {$tiles * [dict get $tile_flops $chain]}]
}
set mean [expr {double($total) / ([llength $spliced] + 1)}]
set sizes [dict create]
set taken 0
foreach chain $spliced {
  set size [expr {int(round($mean)) - $tiles * [dict get $tile_flops $chain]}]
  if {$size < 1} {
    puts "Error: chain $chain already holds [expr {$tiles * [dict get $tile_flops $chain]}] tile registers, above the mean of $mean"
    exit 1
  }
  dict set sizes $chain $size
  incr taken $size
}
if {$taken >= [llength $order]} {
  puts "Error: the segments take $taken flops of the [llength $order] on chain $own_chain"
  exit 1
}

# Take the stretch where most of its flops lie between the inner tiles. The region is taken from the middle of one
# inner tile to the middle of the other, because global placement still leaves cells over the tiles' edges.
set box [[$block findInst $west_tile] getBBox]
set west_x [expr {([$box xMin] + [$box xMax]) / 2}]
set box [[$block findInst $east_tile] getBBox]
set east_x [expr {([$box xMin] + [$box xMax]) / 2}]
set inside {}
foreach inst $order {
  set x [lindex [$inst getLocation] 0]
  lappend inside [expr {$x >= $west_x && $x <= $east_x}]
}
set count [tcl::mathop::+ 0 {*}[lrange $inside 0 [expr {$taken - 1}]]]
set best $count
set start 0
for {set index 1} {$index + $taken <= [llength $order]} {incr index} {
  incr count [expr {[lindex $inside [expr {$index + $taken - 1}]] - [lindex $inside [expr {$index - 1}]]}]
  if {$count > $best} {
    set best $count
    set start $index
  }
}
puts "Scan balance: stretch of $taken flops from link $start of chain $own_chain, $best of them between the inner tiles"

# Join the chain's head to its tail where the stretch was taken out
set after [expr {$start + $taken}]
if {$start == 0} {
  set head_net [[port_net $block "scan_in\[$own_chain\]"] getNet]
} else {
  set head_net [[[lindex $order [expr {$start - 1}]] findITerm QN] getNet]
}
if {$after < [llength $order]} {
  set tail_in [[lindex $order $after] findITerm SI]
  $tail_in disconnect
  $tail_in connect $head_net
} else {
  set scan_out [port_net $block "scan_out\[$own_chain\]"]
  $scan_out disconnect
  $scan_out connect $head_net
}
set lengths [dict create $own_chain [expr {[llength $order] - $taken}]]
puts "Scan balance: chain $own_chain on $clock, [dict get $lengths $own_chain] flops of the top"

# Each spliced chain: the west tile's scan output, its segment in the chain's order, then the east tile's scan input
set first $start
foreach chain $spliced {
  set exit [[$block findInst $west_tile] findITerm "scan_out\[$chain\]"]
  set entry [[$block findInst $east_tile] findITerm "scan_in\[$chain\]"]
  if {[$exit getNet] eq "NULL" || [$entry getNet] eq "NULL" || [[$exit getNet] getName] ne [[$entry getNet] getName]} {
    puts "Error: $west_tile/scan_out\[$chain\] does not drive $east_tile/scan_in\[$chain\]"
    exit 1
  }
  set size [dict get $sizes $chain]
  set segment [lrange $order $first [expr {$first + $size - 1}]]
  set head_in [[lindex $segment 0] findITerm SI]
  $head_in disconnect
  $head_in connect [$exit getNet]
  set last [lindex $segment end]
  set last_net [[$last findITerm QN] getNet]
  $entry disconnect
  $entry connect $last_net
  incr first $size
  dict set lengths $chain [expr {$size + $tiles * [dict get $tile_flops $chain]}]
  puts "Scan balance: chain $chain, [expr {$tiles * [dict get $tile_flops $chain]}] flops in the tiles and $size of the top"
}

# Stop on a chain further from the mean than the allowed spread, in percent
set spread [expr {$::env(GB_SCAN_SPREAD) / 100.0}]
dict for {chain length} $lengths {
  if {abs($length - $mean) > $spread * $mean} {
    puts "Error: chain $chain has $length flops, more than $::env(GB_SCAN_SPREAD)% from the mean of $mean"
    exit 1
  }
}
puts "Scan balance: [dict size $lengths] chains on $clock, [format %.1f $mean] flops on average,\
  [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]]"
