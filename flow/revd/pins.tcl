# Pins at revision A's places

# Draw every signal pin exactly where revision A's final layout has it, so that the level stays pin-compatible. A
# fixed pin is one that the pin placer leaves alone.
if {[info exists ::env(GB_PRE_IO_TCL)] && $::env(GB_PRE_IO_TCL) ne ""} {
  source $::env(GB_PRE_IO_TCL)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set placed {}
foreach line [split [read [open $::env(GB_FIXED_PINS)]] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    puts "Error: pin $name on $layer_name of revision A is not a port here"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set placed $name 1
}

# Stop on a port that revision A does not have
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    puts "Error: port [$bterm getName] has no place in revision A's layout"
    exit 1
  }
}
puts "pins: [dict size $placed] pins at revision A's places"
