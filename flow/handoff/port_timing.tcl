# Port timing of a level's layout or of its Liberty view, at one corner

set context $::env(GB_CONTEXT)
set table $::env(GB_TABLE)

foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}

# Read the layout's netlist, or the view inside a wrapper with the level's own port names
if {$context eq "layout"} {
  read_verilog $::env(GB_NETLIST)
} else {
  read_liberty $::env(GB_VIEW_LIB)
  read_verilog $::env(GB_WRAPPER)
}
link_design $::env(GB_TOP)

# Read a copy of the mode's constraints, filtered at run time
# Port delays count from the clock pin here, not from the registers' mean arrival, which a view can't see, so both
# sides time the same arcs. Drivers are left out and the reset bounds include the clock latency, as the views are
# written. The derates stay on both sides: a view's timing checks hold the level's derates, and its delay arcs take
# the top's, as they do in the cluster.
set source [open $::env(GB_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
foreach line $lines {
  if {[regexp {^\s*(source\s+\S*sdc\.tcl|set_driving_cell)\M} $line]} continue
  lappend kept [regsub -all {\s-ignore_clock_latency\M} $line {}]
}
set copy [open $table.sdc w]
puts $copy [join $kept "\n"]
close $copy
proc at_mean_arrival {clock} {
  list -clock $clock
}
set ::env(GB_ABSTRACT) 1
set ::env(GB_SCAN_FREE) 1
read_sdc $table.sdc

if {$context eq "layout"} {
  read_spef $::env(GB_SPEF)
}
set_propagated_clock [all_clocks]

# Write each port's worst setup and hold slack, or INF for a port that nothing inside is joined to
proc joined {name} {
  set net [get_nets -quiet $name]
  expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}
}

set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set clock_names [lmap port $clock_ports { get_full_name $port }]
set file [open $table.part w]
puts $file "# $context [file tail $::env(GB_SDC)]"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  set slacks [if {[joined $name]} { list [get_property $port slack_max] [get_property $port slack_min] } { list INF INF }]
  puts $file [format "port %s %s %s %s" $name [get_property $port direction] {*}$slacks]
  incr count
}

# Write the clock latency on the layout, with and without the derates, into the registers and into the blocks' own trees
proc latency_line {clock} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "port timing: no clock latency for $clock"
  }
  list $early $late
}
if {$context eq "layout"} {
  foreach clock $clock_names {
    puts $file "latency $clock derated [join [latency_line $clock]]"
  }
  unset_timing_derate
  foreach clock $clock_names {
    puts $file "latency $clock nominal [join [latency_line $clock]]"
  }
}
close $file
file rename -force $table.part $table
puts "port timing: $count ports of $::env(GB_TOP) ($context) in $table"
