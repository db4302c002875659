# SRAM clock pins behind clock gates

# Run the level's own step first. It takes every SRAM clock pin off its net while the tree is built, to hang it on a
# register leaf afterwards.
source $::env(GB_LEVEL_PRE_CTS_TCL)
source $::env(PROJECT_DIR)/flow/common/scan_procs.tcl

proc gated_by_icg {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# Put back each SRAM clock pin whose net a clock gate drives. The gate's clock pin is then a sink of the register
# tree and the SRAM hangs below the gate. Hung on a register leaf after the tree, the SRAM would lose its gate.
set block [ord::get_db_block]
set ungated {}
set restored 0
foreach entry $::gb_macro_clocks {
  lassign $entry inst_name net_name
  set net [$block findNet $net_name]
  if {[gated_by_icg $net]} {
    [[$block findInst $inst_name] findITerm clk] connect $net
    incr restored
  } else {
    lappend ungated $entry
  }
}
set ::gb_macro_clocks $ungated
puts "cts: $restored SRAM clock pins stay below their clock gates, [llength $ungated] go on register leaves after the tree"

# Give every gated macro clock net a tree of its own where the level names its clock nets
# With -clk_nets the tree builder leaves out a net behind a clock gate unless it is listed, and the gate alone then
# drives the macro's clock pin.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[gated_by_icg [$iterm getNet]]} {
      lappend gated_nets [[$iterm getNet] getName]
    }
  }
}
set gated_nets [lsort -unique $gated_nets]
if {[info exists ::env(CTS_ARGS)]} {
  set arguments $::env(CTS_ARGS)
  set at [lsearch -exact $arguments -clk_nets]
  if {$at >= 0 && [llength $gated_nets] > 0} {
    lset arguments [expr {$at + 1}] [concat [lindex $arguments [expr {$at + 1}]] $gated_nets]
    set ::env(CTS_ARGS) $arguments
    puts "cts: [llength $gated_nets] gated macro clock nets added to the tree builder's nets"
  }
}
puts "cts: [llength $gated_nets] macro clock nets behind clock gates"
