# Macro placement from the generated floorplan

source $::env(GB_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each macro by its master and the name pattern of the settings, else in name order
set taken {}
foreach entry $floorplan_macros {
  lassign $entry key master x y orient pin_halo hard_halo
  set candidates {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $taken [$inst getName]] < 0} {
      lappend candidates $inst
    }
  }
  set chosen ""
  if {[dict exists $::env(GB_MACRO_NAMES) $key]} {
    foreach inst $candidates {
      if {[string match [dict get $::env(GB_MACRO_NAMES) $key] [$inst getName]]} {
        set chosen $inst
        break
      }
    }
  }
  if {$chosen eq "" && [llength $candidates] > 0} {
    set chosen [lindex $candidates 0]
  }
  if {$chosen eq ""} {
    puts "Error: no instance of $master left for floorplan entry $key"
    exit 1
  }
  lappend taken [$chosen getName]

  # Place it and keep hold buffers' room on the pin edge free of other logic
  place_macro -macro_name [$chosen getName] -location [list $x $y] -orientation $orient
  $chosen setPlacementStatus FIRM
  set halo [odb::dbBlockage_create $block {*}[lmap v $pin_halo {expr {round($v * $dbu)}}]]
  $halo setSoft
  puts "Placed $key: [$chosen getName] ($master) at $x $y $orient"
}

# Hardened blocks by instance name, mirrored where the settings say so
if {[info exists floorplan_tiles]} {
  foreach entry $floorplan_tiles {
    lassign $entry name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "Error: no instance $name for the floorplan"
      exit 1
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "Placed $name ([[$inst getMaster] getName]) at $x $y $orient"
  }
}

# Fence each tile's edge registers into the channel beside its interface pins, and the relay registers of the outer
# tiles into the channel of the inner tile next to them, which lies on their way to the middle
# A register of a flattened per-tile vector belongs to the tile given by its bit index over the width of one tile's share.
if {[info exists floorplan_edges] && [info exists ::env(GB_EDGE_REGISTERS)]} {
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^([^\\\[]*)\\?\[([0-9]+)\\?\]\$} [$inst getName] -> base bit]} {
      continue
    }
    if {[dict exists $::env(GB_EDGE_REGISTERS) $base]} {
      dict lappend members [expr {$bit / [dict get $::env(GB_EDGE_REGISTERS) $base]}] $inst
    } elseif {[dict exists $::env(GB_RELAY_REGISTERS) $base]} {
      set tile [expr {$bit / [dict get $::env(GB_RELAY_REGISTERS) $base]}]
      if {[dict exists $::env(GB_RELAY_CHANNELS) $tile]} {
        dict lappend members [dict get $::env(GB_RELAY_CHANNELS) $tile] $inst
      }
    }
  }
  foreach entry $floorplan_edges {
    lassign $entry name x0 y0 x1 y1
    set tile [string range $name end end]
    if {![dict exists $members $tile]} {
      puts "Error: no edge registers of $name"
      exit 1
    }
    set region [odb::dbRegion_create $block "edge_$name"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
    set group [odb::dbGroup_create $region "edge_$name"]
    foreach inst [dict get $members $tile] {
      $group addInst $inst
    }
    puts "Fenced [llength [dict get $members $tile]] registers into the channel of $name, $x0 $y0 $x1 $y1"
  }
}
