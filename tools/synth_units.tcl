#!/usr/bin/env gatesyn
# Synthesis by unit

# Usage: tools/synth_units.tcl LEVEL OUT [TILE_LIB]
lassign $argv level out tile_lib
if {$level ni {gb_tile gb_cluster} || $out eq ""} {
  puts stderr "usage: tools/synth_units.tcl gb_tile|gb_cluster OUT \[TILE_SS_LIB\]"
  exit 2
}
if {$level eq "gb_cluster" && ($tile_lib eq "" || ![file exists $tile_lib])} {
  puts stderr "synth_units: the cluster needs the tile's slow Liberty view"
  exit 2
}
set project [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

# Take the dont-use list, effort and leak price from the build's own settings
set settings [dict create]
foreach line [split [read [open $project/tools/flow.mk]] "\n"] {
  if {[regexp {^(SYNTH_DONT_USE|SYNTH_EFFORT|SYNTH_LEAK_PRICE)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name {SYNTH_DONT_USE SYNTH_EFFORT SYNTH_LEAK_PRICE} {
  if {![dict exists $settings $name]} {
    puts stderr "synth_units: $name not found in tools/flow.mk"
    exit 2
  }
}

set platform [expr {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne "" ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Pick the level's sources and macros as the build does
set rtl [concat $project/rtl/gb_pkg.sv [lsort [glob $project/rtl/lib/*.sv]]]
if {$level eq "gb_tile"} {
  set macros {fakeram_256x128 fakeram_256x64}
  set rtl [concat $rtl [lsort [glob $project/rtl/tile/*.sv]]]
  set rtl_options {}
} else {
  set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_256x34}
  set rtl [concat $rtl [lsort [glob $project/rtl/top/*.sv]] [lsort [glob $project/rtl/tile/*.sv]]]
  set rtl_options {-blackbox gb_tile}
}

# Read the slow libraries, standard cells first and macros last
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {$tile_lib ne ""} {
  read_liberty $tile_lib
}

# Read the layout views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

set_dont_use [dict get $settings SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module, but optimize across their borders as the flat build does, then sort the cells back into them
set_keep_hierarchy -all -across

read_rtl -top $level {*}$rtl_options {*}$rtl
read_sdc -read_dir /opt/signoff $project/constraints/$level.func.sdc

# Keep the nets that the metal-only patch taps, as the build does. With the modules kept, a slash follows each
# instance (u_*) in a net's name, while generate scopes (g_*) keep their dot.
set taps $project/flow/$level/revb_taps.txt
if {[file exists $taps]} {
  set kept {}
  foreach line [split [read [open $taps]] "\n"] {
    if {[lindex $line 0] ne "net"} {
      continue
    }
    set name ""
    foreach segment [split [lindex $line 1] .] {
      append name $segment [expr {[string match u_* $segment] ? "/" : "."}]
    }
    lappend kept [string range $name 0 end-1]
  }
  set_dont_touch [get_nets $kept]
  puts "synth_units: kept [llength $kept] nets for the patch"
}

set_layout_estimate -figures [list leak_price [dict get $settings SYNTH_LEAK_PRICE]]
synthesize -effort [dict get $settings SYNTH_EFFORT]

# Write the netlist flat, every cell name led by its module's path, and the counts by module
write_netlist -flat -paths $out/$level.units.v
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
puts "synth_units: $level written to $out"
