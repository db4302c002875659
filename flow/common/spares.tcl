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

# Places on a grid over the core. With GB_SPARE_CLEAR_OF_BLOCKS, places over a block or a macro, or within that
# many microns of one, and places in a fence are left out and the grid is made finer until enough remain, so that no group is legalized
# into the nearest free rows and scattered there.
set clear [expr {[info exists ::env(GB_SPARE_CLEAR_OF_BLOCKS)] ? int($::env(GB_SPARE_CLEAR_OF_BLOCKS) * $dbu) : -1}]
set blocked {}
if {$clear >= 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                            [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
  # Fences are kept for their own registers
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc spare_is_free {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set wanted $spread
set places {}
while {[llength $places] < $spread && $wanted < 64 * $spread + 64} {
  set columns [expr {max(1, int(ceil(sqrt($wanted * double([$core dx]) / [$core dy]))))}]
  set rows [expr {max(1, int(ceil(double($wanted) / $columns)))}]
  set free {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]
      if {[spare_is_free $x $y $blocked]} {
        lappend free [list $x $y]
      }
    }
  }
  if {$clear < 0} {
    # Every place of the first grid, as many as it has
    set places $free
  } elseif {[llength $free] >= $spread} {
    # Take the free places evenly, in row order
    for {set index 0} {$index < $spread} {incr index} {
      lappend places [lindex $free [expr {$index * [llength $free] / $spread}]]
    }
  }
  set wanted [expr {$wanted * 2}]
}
if {[llength $places] < $spread} {
  puts "Spares: only [llength $places] free places for $spread groups"
  exit 1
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
