# Pins at revision A's places

# Place every signal pin where revision A's final layout has it, so that the level stays pin-compatible. A pin placed
# here is fixed, and the pin placer that follows leaves it alone.
if {[info exists ::env(GB_PRE_IO_TCL)] && $::env(GB_PRE_IO_TCL) ne ""} {
  source $::env(GB_PRE_IO_TCL)
}

set block [ord::get_db_block]
set placed {}
foreach line [split [read [open $::env(GB_FIXED_PINS)]] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    puts "Error: pin $name of revision A is not a port here"
    exit 1
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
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
