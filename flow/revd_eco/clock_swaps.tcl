# Threshold swaps of named clock buffers on a routed layout: each takes its twin of another threshold, which keeps the
# footprint, the pins and every wire, so the layout needs its final report and GDS again but no routing.

read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]
set swaps 0
set list [open $::env(GB_CLOCK_SWAPS)]
foreach line [split [read $list] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $target]
  if {$new eq "NULL"} {
    error "no master $target"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$target has another footprint than [$old getName] of $name"
  }
  if {![string match *BUF* [$old getName]] || ![string match *BUF* $target]} {
    error "$name: only buffers are swapped here"
  }
  $inst swapMaster $new
  puts "Swapped $name: [$old getName] -> $target"
  incr swaps
}
close $list
if {$swaps == 0} {
  error "no swap listed in $::env(GB_CLOCK_SWAPS)"
}
puts "Clock buffer swaps: $swaps"
write_db $::env(GB_ODB_OUT)
