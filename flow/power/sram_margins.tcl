# Timing margins at each SRAM's pins, from a final netlist with its extracted parasitics
#
# GB_CORNER_LIBS, GB_NETLIST, GB_TOP, GB_SDC, GB_SPEF as for the flat timing; GB_OUT is the report written

foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_verilog $::env(GB_NETLIST)
link_design $::env(GB_TOP)
set ::clock_tree_built 1
read_sdc $::env(GB_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GB_SPEF)

proc worst_slack {pins delay} {
  set worst ""
  foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Group each macro's pins by role
set groups {
  enable {ce_in we_in ren_in wen_in}
  address {addr_in* raddr_in* waddr_in*}
  data {wd_in* wdata_in*}
}
set out [open $::env(GB_OUT) w]
puts $out "macro\tcell\tgroup\tsetup_ps\thold_ps"
set count 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![string match fakeram* $cell] && ![string match fakeregfile* $cell]} {
    continue
  }
  set name [get_full_name $inst]
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet "$name/$pattern"]]
    }
    if {$pins eq ""} {
      continue
    }
    set setup [worst_slack $pins max]
    set hold [worst_slack $pins min]
    if {$setup eq "" || $hold eq ""} {
      puts "sram margins: no timed path to the $group pins of $name"
      exit 1
    }
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $name $cell $group $setup $hold]
  }
  set outputs [concat [get_pins -quiet "$name/rd_out*"] [get_pins -quiet "$name/rdata_out*"]]
  set path [find_timing_paths -from $outputs -path_delay max]
  if {$path eq ""} {
    puts "sram margins: no timed path from the outputs of $name"
    exit 1
  }
  puts $out [format "%s\t%s\t%s\t%.1f\t" $name $cell read_data [get_property $path slack]]
  incr count
}
close $out
puts "sram margins: $count macros"
if {$count == 0} {
  exit 1
}
