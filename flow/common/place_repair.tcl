# Setup repair after placement

# Bar the same cells as the other steps, since this step does not set them itself
set_dont_use $::env(DONT_USE_CELLS)
# The level's own wire estimates where it has them, else the kit's
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(GB_PLACE_SETUP_MARGIN)

# Legalize what the repair moved or added
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
