# Timing repair after the tree

# Keep a buffer at every port through the later repairs. The repair on the global routes took out the hold buffers
# behind two of the tile's fill_data inputs, which then met logic with no buffer between.
set_opt_config -keep_port_buffers 1

# Give each SRAM clock pin a buffer of its own beside it
# The buffer hangs on the net above the leaf of the nearest register of the SRAM's root net, so that the SRAM is
# clocked with the registers. An SRAM clock pin of 25 fF on a register leaf slowed that leaf's edges past the slew limit.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::gb_macro_clocks {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach register [dict keys [dict get $::gb_root_sinks $root_name]] {
    set box [[$block findInst $register] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[[$block findInst $best] findITerm CLK] getNet]
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name/clk on clkbuf_macro_$index from [$parent getName], beside the leaf of $best"
  incr index
}
global_connect

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival, which the SDC takes only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(GB_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper

# Legalize what the repair moved or added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
