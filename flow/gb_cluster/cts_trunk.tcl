# Core clock trunk of the cluster

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::gb_trunk_master [$db findMaster $::env(GB_TRUNK_CELL)]
set trunk_master $::gb_trunk_master
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Snap a place to the site grid of the rows (the flow sources this file inside a procedure, so shared values are global)
set row [lindex [$block getRows] 0]
set ::gb_site_width [[$row getSite] getWidth]
set ::gb_row_height [[$row getSite] getHeight]
proc trunk_place {x y} {
  return [list [expr {$x / $::gb_site_width * $::gb_site_width}] [expr {$y / $::gb_row_height * $::gb_row_height}]]
}

# Make a buffer of the trunk at a place, driven by a net, and return its output net
proc trunk_buffer {name x y input {group ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::gb_trunk_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [trunk_place $x $y] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
  }
  puts "trunk: $name at [expr {$px / 1000.0}] [expr {$py / 1000.0}] um from [$input getName]"
  return $output
}

# Take the tiles' clock pins off the clock net, and note where they are
set clock [$block findNet clk]
set ::gb_tile_taps {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gb_tile"} continue
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  lappend tiles [list [$inst getName] [$pin xMin] [$pin yMin] [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  $iterm disconnect
}
if {[llength $tiles] != 4} {
  puts "trunk: found [llength $tiles] tiles, not 4"
  exit 1
}

# SRAM clock pins come off the tree too, and hang on register leaves after it (flow/common/cts_macro_clocks.tcl)
source $::env(PROJECT_DIR)/flow/common/cts_macro_clocks.tcl

# Every other sink of the core clock moves to the region's tap
set region_net [odb::dbNet_create $block clk_region]
$region_net setSigType CLOCK
set moved 0
foreach iterm [$clock getITerms] {
  $iterm disconnect
  $iterm connect $region_net
  incr moved
}
puts "trunk: $moved sinks of clk moved to clk_region"

# The port's buffer, above the port on the centre line, and the region's tap beside it
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk [trunk_buffer clktrunk_centre $port_x $centre_y $clock]
set region_driver [odb::dbInst_create $block $trunk_master clktap_region]
[$region_driver findITerm A] connect $trunk
[$region_driver findITerm Y] connect $region_net
lassign [trunk_place [expr {$port_x + 2 * $dbu}] $centre_y] px py
$region_driver setLocation $px $py
$region_driver setPlacementStatus PLACED

# A branch each way: its first buffer at the region's edge taps the inner tile, and a buffer in the outer tile's
# channel taps the outer tile
set region_box [dict create]
foreach side {west east} {
  if {$side eq "west"} {
    set inner [lindex [lsort -real -index 1 $tiles] 1]
    set outer [lindex [lsort -real -index 1 $tiles] 0]
    set step [expr {-1}]
  } else {
    set inner [lindex [lsort -real -index 1 $tiles] 2]
    set outer [lindex [lsort -real -index 1 $tiles] 3]
    set step 1
  }
  lassign $inner inner_name inner_x inner_y
  lassign $outer outer_name outer_x outer_y
  # The region's edge lies one channel (the inner tile's edge fence) beyond the inner tile's pin
  set fence [[$block findRegion edge_$inner_name] getBoundaries]
  set fence_box [lindex $fence 0]
  if {$side eq "west"} {
    set edge_x [expr {[$fence_box xMax] + 1 * $dbu}]
  } else {
    set edge_x [expr {[$fence_box xMin] - 2 * $dbu}]
  }
  set branch [trunk_buffer clktrunk_$side $edge_x $centre_y $trunk]
  set inner_tap [trunk_buffer clktap_$inner_name $edge_x $inner_y $branch]
  [[$block findInst $inner_name] findITerm clk] connect $inner_tap
  # The outer tile's tap stands in its edge fence, by its pin
  set outer_box [lindex [[$block findRegion edge_$outer_name] getBoundaries] 0]
  set outer_tap_x [expr {([$outer_box xMin] + [$outer_box xMax]) / 2 - $dbu / 2}]
  set outer_tap [trunk_buffer clktap_$outer_name $outer_tap_x $outer_y $branch edge_$outer_name]
  [[$block findInst $outer_name] findITerm clk] connect $outer_tap
  lappend ::gb_tile_taps [list $inner_name clktap_$inner_name] [list $outer_name clktap_$outer_name]
}
puts "trunk: taps [join $::gb_tile_taps {, }]"
