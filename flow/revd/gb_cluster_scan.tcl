# Cluster scan chains of equal length

# The common step stitches the chains of GB_SCAN_CHAINS (the ring clock's) and the tile chains' exits. This one then
# stitches the core clock's registers: the southmost band of the top's region and every register outside the region
# into the top's own chain, and one band each into the tile chains, spliced in between the two inner tiles.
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

# The top's registers on the clock, none of them stitched yet
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
    lappend flops $inst
  }
}

# Size each band so that every chain comes to the mean
set total [llength $flops]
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
set own_size [expr {[llength $flops] - $taken}]

# Registers outside the region between the inner tiles go on the top's own chain. The region is taken from the middle
# of one inner tile to the middle of the other, because global placement still leaves cells over the tiles' edges.
set box [[$block findInst $west_tile] getBBox]
set west_x [expr {([$box xMin] + [$box xMax]) / 2}]
set box [[$block findInst $east_tile] getBBox]
set east_x [expr {([$box xMin] + [$box xMax]) / 2}]
set inside {}
set outside {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  if {$x >= $west_x && $x <= $east_x} {
    lappend inside [list $inst $x $y]
  } else {
    lappend outside [list $inst $x $y]
  }
}
if {[llength $outside] > $own_size} {
  puts "Error: [llength $outside] registers lie outside the region, more than the top's own chain of $own_size"
  exit 1
}

# Order a list of {inst x y} in columns from west to east, up one and down the next
proc snake {items width} {
  set columns [dict create]
  foreach item $items {
    dict lappend columns [expr {[lindex $item 1] / $width}] $item
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap item $sorted {lindex $item 0}]
    set upward [expr {!$upward}]
  }
  return $order
}
set width [expr {round($::env(GB_SCAN_COLUMN) * $dbu)}]

# Cut the region into bands from south to north, the top's own chain first, as its ports are on the south edge
set inside [lsort -integer -index 2 $inside]
set start [expr {$own_size - [llength $outside]}]
set bands [dict create $own_chain [lrange $inside 0 [expr {$start - 1}]]]
foreach chain $spliced {
  set size [dict get $sizes $chain]
  dict set bands $chain [lrange $inside $start [expr {$start + $size - 1}]]
  incr start $size
}

# Link the members of a band from a net, and return the net of the last one
proc link_band {order input} {
  set previous $input
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# Order a list of {inst x y} up by every other member and back down by the rest, to end where it started
proc up_and_back {items} {
  set sorted [lmap item [lsort -integer -index 2 $items] {lindex $item 0}]
  set up {}
  set down {}
  foreach {first second} $sorted {
    lappend up $first
    if {$second ne ""} {
      lappend down $second
    }
  }
  return [concat $up [lreverse $down]]
}

# The top's own chain runs from its scan input up the west channel and back, east through the lower half of its
# band, up the east channel and back, and west through the upper half, so that it ends near its scan output. Run up
# a channel only, the chain's longest links crossed 270 to 450 um through 13 to 16 buffers.
set own_band [lsort -integer -index 2 [dict get $bands $own_chain]]
set half [expr {[llength $own_band] / 2}]
set west {}
set east {}
foreach item $outside {
  if {[lindex $item 1] < $west_x} {
    lappend west $item
  } else {
    lappend east $item
  }
}
set order [concat [up_and_back $west] [snake [lrange $own_band 0 [expr {$half - 1}]] $width] [up_and_back $east] \
  [lreverse [snake [lrange $own_band $half end] $width]]]

# Keep a synchronizer's first stage off the chain's end
set sync_first [expr {[info exists ::env(GB_SYNC_FIRST)] ? $::env(GB_SYNC_FIRST) : "*stage1*"}]
if {[string match $sync_first [[lindex $order end] getName]] && [llength $order] > 1} {
  set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
}
set last [link_band $order [[port_net $block "scan_in\[$own_chain\]"] getNet]]
set scan_out [port_net $block "scan_out\[$own_chain\]"]
set old [$scan_out getNet]
if {$old ne "NULL"} {
  set tie [driver_of $old]
  $scan_out disconnect
  if {$tie ne "" && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
}
$scan_out connect $last
set lengths [dict create $own_chain [llength $order]]
puts "Scan balance: chain $own_chain on $clock, [llength $order] flops of the top ([llength $outside] outside the region)"

# Each spliced chain: the west tile's scan output, the band, then the east tile's scan input
foreach chain $spliced {
  set exit [[$block findInst $west_tile] findITerm "scan_out\[$chain\]"]
  set entry [[$block findInst $east_tile] findITerm "scan_in\[$chain\]"]
  if {[$exit getNet] eq "NULL" || [$entry getNet] eq "NULL" || [[$exit getNet] getName] ne [[$entry getNet] getName]} {
    puts "Error: $west_tile/scan_out\[$chain\] does not drive $east_tile/scan_in\[$chain\]"
    exit 1
  }
  set order [snake [dict get $bands $chain] $width]
  set last [link_band $order [$exit getNet]]
  $entry disconnect
  $entry connect $last
  dict set lengths $chain [expr {[llength $order] + $tiles * [dict get $tile_flops $chain]}]
  puts "Scan balance: chain $chain, [expr {$tiles * [dict get $tile_flops $chain]}] flops in the tiles and [llength $order] of the top"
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
