# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "Error: no scan_en net"
  exit 1
}

# Collect the rising-edge flops that have a scan twin of the same drive and threshold
set targets {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend targets [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# Rebuild each as a scan flop on the same nets, since the two masters differ in pin count
set swapped 0
foreach target $targets {
  lassign $target inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    puts "Error: no scan flop $scan_name"
    exit 1
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  incr swapped
}
puts "Scan swap: $swapped flops swapped"
