# Views of a placed block, one corner a session

set corner $::env(GB_CORNER)
set name $::env(GB_LEVEL)

# Read one corner only, so that each view keeps its own clock-to-output
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)

# Read the constraints without drivers, which would count into every arc
set ::env(GB_ABSTRACT) 1
set ::env(GB_SCAN_FREE) 1
read_sdc $::env(GB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${name}_$corner -cell_name $name $::env(GB_ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(GB_ABSTRACT_DIR)/$name.lef
}
puts "Wrote the $corner view of $name"
