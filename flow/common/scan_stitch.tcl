# Scan chain stitching by location

set block [ord::get_db_block]

source $::env(PROJECT_DIR)/flow/common/scan_procs.tcl

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "Error: no port $name"
    exit 1
  }
  return $bterm
}

# Group the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    puts "Error: no clock port found for [$inst getName]"
    exit 1
  }
  dict lappend flops $root $inst
}
dict for {clock members} $flops {
  puts "Scan stitch: [llength $members] flops on $clock"
}

# Cut each clock's flops into stripes by x, and run each stripe up its west half and down its east half, or up and
# down columns of GB_SCAN_COLUMN um
set sync_first [expr {[info exists ::env(GB_SYNC_FIRST)] ? $::env(GB_SYNC_FIRST) : "*stage1*"}]
foreach {clock chains} $::env(GB_SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    puts "Error: no scan flops on clock $clock"
    exit 1
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  set count [llength $chains]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    if {[info exists ::env(GB_SCAN_COLUMN)]} {
      set width [expr {round($::env(GB_SCAN_COLUMN) * [$block getDbUnitsPerMicron])}]
      set columns {}
      foreach item $stripe {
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
    } else {
      set half [expr {[llength $stripe] / 2}]
      set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
      set order [lmap item [concat $up $down] {lindex $item 0}]
    }

    # Keep a synchronizer's first stage off the end of a chain
    if {[string match $sync_first [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # Connect scan input, the chain and scan output
    set chain [lindex $chains $index]
    set scan_in [port_net $block "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set scan_out [port_net $block "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      set tie [driver_of $old]
      $scan_out disconnect
      if {$tie ne "" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
    puts "Scan stitch: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
  }
}

# Chains that run through hardened blocks leave from the last block's scan outputs
if {[info exists ::env(GB_SCAN_THROUGH)]} {
  lassign $::env(GB_SCAN_THROUGH) name chains
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: no instance $name for the scan outputs"
    exit 1
  }
  foreach chain $chains {
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_through_$chain"]
      [$inst findITerm "scan_out\[$chain\]"] connect $net
    }
    set scan_out [port_net $block "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      set tie [driver_of $old]
      $scan_out disconnect
      if {$tie ne "" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    puts "Scan stitch: chain $chain leaves from $name"
  }
}
