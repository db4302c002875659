# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Size the spare set at a share of the placed cell area
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set kit {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set kit_area 0
foreach name $kit {
  set master [$db findMaster $name]
  set kit_area [expr {$kit_area + [$master getWidth] * [$master getHeight]}]
}
set groups [expr {max(1, int($::env(GB_SPARE_SHARE) * $cell_area / $kit_area))}]

# Spread three quarters evenly and put the rest near the named logic
set hotspots {}
foreach pattern $::env(GB_SPARE_HOTSPOTS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    puts "Spares: no instance matches $pattern"
    continue
  }
  lappend hotspots [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set near [expr {[llength $hotspots] > 0 ? $groups / 4 : 0}]
set spread [expr {$groups - $near}]
set columns [expr {max(1, int(ceil(sqrt($spread * double([$core dx]) / [$core dy]))))}]
set rows [expr {max(1, int(ceil(double($spread) / $columns)))}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places [list [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}] \
                         [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]]
  }
}
for {set index 0} {$index < $near} {incr index} {
  lassign [lindex $hotspots [expr {$index % [llength $hotspots]}]] x y
  set offset [expr {int((($index / [llength $hotspots]) % 5 - 2) * 3 * $dbu)}]
  lappend places [list [expr {$x + $offset}] [expr {$y - $offset}]]
}

# Create each group with its inputs on a tie cell and mark it untouchable
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set count 0
foreach place [lrange $places 0 [expr {$groups - 1}]] {
  lassign $place x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$count"]
  set tie_net [odb::dbNet_create $block "spare_low_$count"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells spare_tie_$count]
  foreach name $kit {
    set spare [odb::dbInst_create $block [$db findMaster $name] "spare_${count}_[string map {_ASAP7_75t_R ""} $name]"]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    if {![string match DFF* $name]} {
      set_dont_touch [get_cells [$spare getName]]
    }
  }
  incr count
}
puts "Spares: $count groups of [llength $kit] cells, [expr {$count * $kit_area / double($dbu * $dbu)}] um2, [llength $hotspots] hot spots"

global_connect
