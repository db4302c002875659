# SRAM clock pins before the tree

# Take the SRAMs' clock pins off the clock net while the tree is built. The tree builder would otherwise give them a
# macro tree of their own, clocked well ahead of the registers, and hold repair pays for the gap.
set block [ord::get_db_block]
set ::gb_macro_clocks {}
set ::gb_root_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend ::gb_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::gb_macro_clocks] SRAM clock pins taken off the tree"

# Note the registers on each root net
# Only these can lend an SRAM their leaf afterwards, since a leaf behind a clock gate would gate the SRAM too.
foreach entry $::gb_macro_clocks {
  set net [$block findNet [lindex $entry 1]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} continue
    dict set ::gb_root_sinks [$net getName] [$inst getName] 1
  }
}

# Estimate clock wires on M5
# The platform's clock wire value of 51 ohm/um is that of the lower layers, and the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5
