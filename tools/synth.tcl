# Synthesis script

set top $::env(GB_TOP)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# Read the slow libraries, standard cells first and macros last
set libraries {}
foreach vt $::env(GB_VT_LIST) {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(GB_MACROS) {
  lappend libraries $lib_dir/$macro.lib
}
foreach file [split [string trim [expr {[info exists ::env(GB_EXTRA_LIBS)] ? $::env(GB_EXTRA_LIBS) : ""}]]] {
  lappend libraries $file
}
foreach file $libraries {
  read_liberty $file
}

# Read the layout views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(GB_VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0][expr {$vt eq "SLVT" ? "L" : ""}]_1x_220121a.lef
}
foreach macro $::env(GB_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Bar cells without a scan twin and the platform's small cells
set_dont_use $::env(GB_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers by name for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set blackboxes [expr {[info exists ::env(GB_BLACKBOX)] ? $::env(GB_BLACKBOX) : ""}]
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(GB_RTL)

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(GB_SDC)

# Keep the nets that a later metal-only patch taps, by name
if {[info exists ::env(GB_KEEP_NETS)] && [file exists $::env(GB_KEEP_NETS)]} {
  set kept {}
  foreach line [split [read [open $::env(GB_KEEP_NETS)]] "\n"] {
    if {[lindex $line 0] eq "net"} {
      lappend kept [lindex $line 1]
    }
  }
  set_dont_touch [get_nets $kept]
  puts "Kept [llength $kept] nets for the patch"
}

# Price the leakiest twin of a cell as larger, which keeps SLVT to the paths that need it
set_layout_estimate -figures [list leak_price $::env(GB_LEAK_PRICE)]

# Keep the inner stages as hints for the equivalence check
synthesize -effort $::env(GB_EFFORT) -stages $::env(GB_REPORTS)/stages

# Write the netlist and reports
write_netlist $::env(GB_NETLIST)
set reports $::env(GB_REPORTS)
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
report_wns > $reports/synth_wns.rpt
report_tns > $reports/synth_tns.rpt
