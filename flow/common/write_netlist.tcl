# Database to netlist

read_db $::env(GB_ODB)
write_verilog $::env(GB_NETLIST)
puts "Wrote $::env(GB_NETLIST)"
