# Database to DEF

read_db $::env(GB_ODB)
write_def $::env(GB_DEF)
puts "Wrote $::env(GB_DEF)"
