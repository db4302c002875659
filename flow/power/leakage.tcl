# Power of each leaf instance at one corner, from a final netlist and, if given, the workload's activity
#
# GB_CORNER_LIBS  Liberty files of the corner
# GB_NETLIST      final netlist (the sign-off run's layout/final.v)
# GB_TOP          its top module
# GB_ACTIVITY     optional: the sign-off run's activity/activity.tcl, so that state-dependent leakage follows the
#                 workload's duties; without it every input is taken as high half the time
# GB_OUT          TSV written: instance, cell, leakage in W

foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_verilog $::env(GB_NETLIST)
link_design $::env(GB_TOP)

if {[info exists ::env(GB_ACTIVITY)] && $::env(GB_ACTIVITY) ne ""} {
  # The file keeps its figures in the array ::so::activity
  namespace eval ::so {}
  source $::env(GB_ACTIVITY)
}

set out [open $::env(GB_OUT) w]
puts $out "instance\tcell\tleakage_w"
set count 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    incr missing
    puts "leakage: no Liberty cell for [get_full_name $inst] ($cell)"
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $cell [lindex $power 2]] \t]
  incr count
}
close $out
puts "leakage: $count instances written, $missing without Liberty"
if {$missing > 0} {
  exit 1
}
puts "leakage: done"
