# Slack of revision B's new registers

foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)
read_spef $::env(GB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]

# Report the worst path into and out of each spare flop that became a register
set corner $::env(GB_CORNER)
set out [open $::env(GB_REPORT) w]
puts $out "register\tinstance\tcorner\tcheck\tslack_ps\tfrom_or_to"
set file [open $::env(GB_REGISTERS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] < 2} {
    continue
  }
  lassign $line register instance
  foreach {check kind} {setup max hold min} {
    set path [lindex [find_timing_paths -to [get_pins $instance/D] -path_delay $kind] 0]
    puts $out [join [list $register $instance $corner $check \
      [format %.1f [expr {[get_property $path slack]}]] [get_full_name [get_property $path startpoint]]] \t]
  }
  set path [lindex [find_timing_paths -from [get_pins $instance/CLK] -path_delay max] 0]
  puts $out [join [list $register $instance $corner setup_from \
    [format %.1f [expr {[get_property $path slack]}]] [get_full_name [get_property $path endpoint]]] \t]
}
close $file

# Report the status read path, which the flag joins
foreach {check kind} {setup max hold min} {
  set path [lindex [find_timing_paths -to [get_pins {u_regs.reg_rdata[1]$_DFF_P_/D}] -path_delay $kind] 0]
  puts $out [join [list reg_rdata[1] u_regs.reg_rdata[1] $corner $check \
    [format %.1f [expr {[get_property $path slack]}]] [get_full_name [get_property $path startpoint]]] \t]
}
close $out
puts "Wrote $::env(GB_REPORT)"
