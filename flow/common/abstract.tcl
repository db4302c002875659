# Views of the placed tile, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(GB_CORNER)

# Read one corner only, so that each view keeps its own clock-to-output
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name gb_tile_$corner -cell_name gb_tile $::env(GB_ABSTRACT_DIR)/gb_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(GB_ABSTRACT_DIR)/gb_tile.lef
}
puts "Wrote the $corner view of gb_tile"
