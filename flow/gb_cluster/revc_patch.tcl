# Revision C scan restitch from the plan

read_db $::env(GB_ODB_IN)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
  }
  if {$inst eq "NULL"} {
    puts "revc: instance $name is not in the layout"
    exit 1
  }
  return $inst
}
proc find_pin {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "revc: $name has no pin $pin"
    exit 1
  }
  return $iterm
}
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Read the plan
set cuts {}
set joins {}
set file [open $::env(GB_PLAN)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cut {
      lappend cuts [lrange $words 1 3]
    }
    join {
      lappend joins [lrange $words 1 end]
    }
  }
}
close $file
puts "revc: [llength $cuts] cuts and [llength $joins] joins in the plan"

# Check the plan against the layout before changing it
foreach cut $cuts {
  lassign $cut name pin old
  set found [net_name [find_pin $name $pin]]
  if {[string map {\\ ""} $found] ne [string map {\\ ""} $old]} {
    puts "revc: $name/$pin is on $found, the plan expects $old"
    exit 1
  }
}
foreach join $joins {
  lassign $join label driver pin net
  set found [net_name [find_pin $driver $pin]]
  if {[string map {\\ ""} $found] ne [string map {\\ ""} $net]} {
    puts "revc: join $label starts at $driver/$pin on $found, the plan expects $net"
    exit 1
  }
  foreach spare [lrange $join 7 end] {
    set tie [net_name [find_pin $spare A]]
    if {![string match spare_low_* $tie] || [net_name [find_pin $spare Y]] ne "-"} {
      puts "revc: spare $spare is not free ($tie)"
      exit 1
    }
  }
}

# Cut the pins that the joins move
set touched {}
foreach cut $cuts {
  lassign $cut name pin
  set iterm [find_pin $name $pin]
  lappend touched [$iterm getNet]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
}

# Make each join through its spare buffers
set spares 0
foreach join $joins {
  lassign $join label driver pin net load load_pin
  set current [[find_pin $driver $pin] getNet]
  lappend touched $current
  set stage 0
  foreach spare [lrange $join 7 end] {
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    set input [$inst findITerm A]
    lappend touched [$input getNet]
    $input disconnect
    $input connect $current
    set current [odb::dbNet_create $block revc_${label}_[incr stage]]
    [$inst findITerm Y] connect $current
    lappend touched $current
    incr spares
  }
  set iterm [find_pin $load $load_pin]
  if {[$iterm getNet] ne "NULL"} {
    puts "revc: $load/$load_pin of join $label was not cut"
    exit 1
  }
  $iterm connect $current
  puts "revc: join $label from $driver/$pin to $load/$load_pin through $stage spare buffers"
}
puts "revc: $spares spare buffers taken"

# Route the touched nets again from M2 to M7, with twice the spacing from M3 up to keep coupling off their neighbours
set names [lsort -unique [lmap net $touched {$net getName}]]
set_routing_layers -signal M2-M7
create_ndr -name revc_spacing -spacing {M3:M7 *2}
foreach name $names {
  assign_ndr -ndr revc_spacing -net $name
}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(GB_REPORTS)/revc_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1
puts "revc: [llength $names] nets routed again"
write_db $::env(GB_ODB_OUT)
