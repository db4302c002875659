# Gate checks on a placed database

foreach file $::env(GB_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)
set ::env(GB_SCAN_FREE) 1
read_sdc $::env(GB_SDC)
puts "check_layout: constraints read"

# List endpoints without a constraint
check_setup -verbose -unconstrained_endpoints
puts "check_layout: setup checked"

# Check every block and memory against the die and each other
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set findings 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check_layout: macro [$inst getName] lies outside the die"
    incr findings
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_layout: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr findings
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_layout: macro [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      incr findings
    }
  }
}
puts "check_layout: macro check, [llength $macros] macros, $findings findings"

# Check that every supply pin of every instance is on a supply net
set unconnected 0
set instances 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$unconnected < 20} {
          puts "check_layout: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr unconnected
      }
    }
  }
}
puts "check_layout: supply check, $instances instances, $unconnected unconnected supply pins"
