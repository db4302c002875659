# Scan chains and free spares of the routed cluster

read_db $::env(GB_ODB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/common/scan_procs.tcl

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return "$x\t$y"
}

# Follow buffers and inverters from a net to the next link of its chain
proc next_links {net depth} {
  set successor [chain_successor $net]
  if {$successor ne ""} {
    return [list $successor]
  }
  if {$depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set rest [next_links [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$rest ne ""} {
      return [concat [list $iterm] $rest]
    }
  }
  return ""
}

# Write every link of each chain, from its scan input to its scan output
set out [open $::env(GB_TRACE_DIR)/chains.tsv w]
puts $out "chain\tindex\tkind\tinstance\tmaster\tin_pin\tin_net\tin_x\tin_y\tout_pin\tout_net\tout_x\tout_y"
foreach chain $::env(GB_TRACE_CHAINS) {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  set done 0
  while {!$done} {
    set links [next_links $net 0]
    if {$links eq ""} {
      puts "Error: chain $chain breaks at net [$net getName]"
      exit 1
    }
    foreach link $links {
      if {[catch {$link getInst} inst]} {
        set box [$link getBBox]
        puts $out "$chain\t$index\tport\t[$link getName]\t-\t-\t[$net getName]\t[$box xMin]\t[$box yMin]\t-\t-\t0\t0"
        set done 1
        break
      }
      set master [$inst getMaster]
      set pin [[$link getMTerm] getName]
      if {[$master isBlock]} {
        set kind block
        regsub scan_in $pin scan_out out_pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set kind [expr {[regexp {^(INV|CKINV)} [$master getName]] ? "inverter" : "buffer"}]
        set out_pin Y
      } else {
        set kind flop
        set out_pin QN
      }
      set out_iterm [$inst findITerm $out_pin]
      set out_net [$out_iterm getNet]
      puts $out "$chain\t$index\t$kind\t[$inst getName]\t[$master getName]\t$pin\t[$net getName]\t[pin_place $link]\t$out_pin\t[$out_net getName]\t[pin_place $out_iterm]"
      set net $out_net
      incr index
    }
  }
  puts "Trace: chain $chain has $index links"
}
close $out

# Write the free spare buffers, those whose input is still on its group's tie
set out [open $::env(GB_TRACE_DIR)/spares.tsv w]
puts $out "instance\tmaster\tin_x\tin_y\tout_x\tout_y\ttie"
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set tie [$input getNet]
  if {$tie eq "NULL" || ![string match spare_low_* [$tie getName]]} {
    continue
  }
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[pin_place $input]\t[pin_place [$inst findITerm Y]]\t[$tie getName]"
  incr count
}
close $out
puts "Trace: $count free spare buffers"
