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
