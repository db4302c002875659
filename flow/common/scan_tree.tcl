# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "Error: no scan_en port"
  exit 1
}
set leaf_master [$db findMaster $::env(GB_TREE_LEAF_CELL)]
set branch_master [$db findMaster $::env(GB_TREE_BRANCH_CELL)]
set inverter_master [$db findMaster $::env(GB_TREE_INVERTER_CELL)]
if {$leaf_master eq "NULL" || $branch_master eq "NULL" || $inverter_master eq "NULL"} {
  puts "Error: tree cells $::env(GB_TREE_LEAF_CELL), $::env(GB_TREE_BRANCH_CELL) or $::env(GB_TREE_INVERTER_CELL) not found"
  exit 1
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the loads behind the port, through the buffers and inverters that placement put in front of them
set sinks {0 {} 1 {}}
set blocks {0 {} 1 {}}
set cells {}
set nets {}
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master] && ![$inst isDoNotTouch]} {
        lappend cells $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
          lappend nets $output
        }
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend blocks $parity $iterm
      } else {
        dict lappend sinks $parity [list $iterm {*}[pin_location $iterm]]
      }
    }
  }
  set frontier $next
}
puts "Scan tree: [llength [dict get $sinks 0]] loads of scan_en, [llength [dict get $sinks 1]] of its complement,\
  [llength [dict get $blocks 0]] block pins, [llength $cells] buffers and inverters taken out"

# Take the old cells out
foreach parity {0 1} {
  foreach item [dict get $sinks $parity] {
    [lindex $item 0] disconnect
  }
  foreach iterm [dict get $blocks $parity] {
    $iterm disconnect
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Cut a set of loads in halves across its longer side until each part fits one driver
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc new_driver {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the levels from the loads up, a buffer at the middle of each group, and drive the top from a cell at the port
proc build_tree {block sinks blocks prefix root_master} {
  set db [ord::get_db]
  set port [$block findBTerm scan_en]
  set items $sinks
  set limit $::env(GB_TREE_LEAF_FANOUT)
  set master [$db findMaster $::env(GB_TREE_LEAF_CELL)]
  set level 0
  set count 0
  while {[llength $items] > 0 && ($level == 0 || [llength $items] > $::env(GB_TREE_BRANCH_FANOUT))} {
    set parents {}
    set index 0
    # Cut the loads of each fence apart from the others, so that a leaf can stand with its loads
    set parts {}
    foreach item $items {
      dict lappend parts [expr {$level == 0 ? [[[lindex $item 0] getInst] getGroup] : "NULL"}] $item
    }
    set groups {}
    dict for {fence part} $parts {
      lappend groups {*}[split_groups $part $limit]
    }
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      set driver [new_driver $block $master "${prefix}_${level}_$index" $x $y]
      set fences {}
      foreach item $group {
        [lindex $item 0] connect [[$driver findITerm Y] getNet]
        lappend fences [[[lindex $item 0] getInst] getGroup]
      }

      # Put a leaf whose loads all stand in one fence into that fence, or legalization takes it outside
      set fences [lsort -unique $fences]
      if {$level == 0 && [llength $fences] == 1 && [lindex $fences 0] ne "NULL"} {
        [lindex $fences 0] addInst $driver
      }
      lappend parents [list [$driver findITerm A] $x $y]
      incr index
      incr count
    }
    puts "Scan tree: $prefix level $level, [llength $parents] cells of [$master getName]"
    set items $parents
    set limit $::env(GB_TREE_BRANCH_FANOUT)
    set master [$db findMaster $::env(GB_TREE_BRANCH_CELL)]
    incr level
  }
  set box [$port getBBox]
  set root [new_driver $block $root_master "${prefix}_root" \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  [$root findITerm A] connect [$port getNet]
  foreach item $items {
    [lindex $item 0] connect [[$root findITerm Y] getNet]
  }
  foreach iterm $blocks {
    $iterm connect [[$root findITerm Y] getNet]
  }
  puts "Scan tree: $prefix, [expr {$count + 1}] cells in $level levels under the root"
}

build_tree $block [dict get $sinks 0] [dict get $blocks 0] scan_tree $branch_master
if {[llength [dict get $sinks 1]] > 0 || [llength [dict get $blocks 1]] > 0} {
  build_tree $block [dict get $sinks 1] [dict get $blocks 1] scan_tree_inverted [$db findMaster $::env(GB_TREE_INVERTER_CELL)]
}

# Keep the tree's cells and its leaf nets from repair, which would take them out or string slow cells behind them
# The nets above the leaves stay open to repair, which buffers their long runs, and so does the root net, which also
# reaches the hardened blocks' pins directly, because the tree's middle points can fall on a block.
foreach inst [$block getInsts] {
  if {[string match scan_tree_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    if {[string match scan_tree*_0_* [$inst getName]]} {
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
}
global_connect
