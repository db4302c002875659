# Spare cells

source $::env(PROJECT_DIR)/flow/common/scan_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_masters {names} {
  set masters {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      puts "Error: spare cell $name not found"
      exit 1
    }
    lappend masters $master
  }
  return $masters
}

proc spare_area {masters} {
  set area 0
  foreach master $masters {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# Size the spare set at a share of the placed cell area
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set kit [spare_masters $::env(GB_SPARE_KIT)]
set kit_area [spare_area $kit]

# Groups of the logic kit go beside the named registers, where the planned patch taps its nets
set logic_kit [spare_masters [expr {[info exists ::env(GB_SPARE_LOGIC_KIT)] ? $::env(GB_SPARE_LOGIC_KIT) : ""}]]
set logic_places {}
foreach name [expr {[info exists ::env(GB_SPARE_LOGIC_SITES)] ? $::env(GB_SPARE_LOGIC_SITES) : ""}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: no instance $name for a spare group"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend logic_places [list [expr {$x + 2 * $dbu}] $y]
}
set budget [expr {$::env(GB_SPARE_SHARE) * $cell_area - [llength $logic_places] * [spare_area $logic_kit]}]
set groups [expr {max(1, int($budget / $kit_area))}]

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

# Create each group with its inputs on a tie cell. Gates are untouchable; a spare flip-flop is a scan flop on the
# ungated core clock with its data input tied, so that a patch can take it as a register that is already on a clock
# leaf and in a chain (the tree builder refuses a flop that is untouchable).
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_port [$block findBTerm $::env(GB_SPARE_CLOCK)]
set scan_port [$block findBTerm scan_en]
if {$clock_port eq "NULL" || $scan_port eq "NULL" || [$clock_port getNet] eq "NULL" || [$scan_port getNet] eq "NULL"} {
  puts "Error: no net on the port $::env(GB_SPARE_CLOCK) or scan_en"
  exit 1
}
set flops {}
set count 0
set group_list {}
foreach place [lrange $places 0 [expr {$groups - 1}]] {
  lappend group_list [list $place $kit]
}
foreach place $logic_places {
  lappend group_list [list $place $logic_kit]
}
foreach entry $group_list {
  lassign $entry place masters
  lassign $place x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$count"]
  set tie_net [odb::dbNet_create $block "spare_low_$count"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells spare_tie_$count]
  foreach master $masters {
    set name [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} [$master getName]]
    set spare [odb::dbInst_create $block $master "spare_${count}_$name"]
    if {[string match SDFH* $name]} {
      [$spare findITerm CLK] connect [$clock_port getNet]
      [$spare findITerm SE] connect [$scan_port getNet]
      [$spare findITerm D] connect $tie_net
      lappend flops $spare
    } else {
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      set_dont_touch [get_cells [$spare getName]]
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
  }
  incr count
}
puts "Spares: $count groups ([llength $logic_places] of the logic kit), [llength $flops] flops,\
  [expr {($groups * $kit_area + [llength $logic_places] * [spare_area $logic_kit]) / double($dbu * $dbu)}] um2,\
  [llength $hotspots] hot spots"

# Stitch each spare flop into a chain of its clock, after the nearest scan flop
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || [chain_successor $output] eq ""} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne $::env(GB_SPARE_CLOCK)} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend links [list $inst $x $y]
}
if {[llength $flops] > 0 && [llength $links] == 0} {
  puts "Error: no stitched scan flop on $::env(GB_SPARE_CLOCK) for the spare flops"
  exit 1
}
foreach spare $flops {
  lassign [$spare getLocation] x y
  set best ""
  set distance 0
  foreach link $links {
    lassign $link inst link_x link_y
    set length [expr {abs($link_x - $x) + abs($link_y - $y)}]
    if {$best eq "" || $length < $distance} {
      set best $inst
      set distance $length
    }
  }
  set output [[$best findITerm QN] getNet]
  set next [chain_successor $output]
  set link_net [odb::dbNet_create $block "[$spare getName]_scan"]
  $next disconnect
  $next connect $link_net
  [$spare findITerm SI] connect $output
  [$spare findITerm QN] connect $link_net
}
puts "Spares: [llength $flops] spare flops stitched into the chains of $::env(GB_SPARE_CLOCK)"

# Hold the nets that the revision-B patch taps, so that repair neither buffers nor renames them
if {[info exists ::env(GB_PATCH_TAPS)]} {
  set held 0
  foreach line [split [read [open $::env(GB_PATCH_TAPS)]] "\n"] {
    if {[lindex $line 0] ne "net"} {
      continue
    }
    set name [lindex $line 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
      puts "Error: no net $name to hold for the patch"
      exit 1
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "Spares: $held nets that the patch taps are held"
}

global_connect
