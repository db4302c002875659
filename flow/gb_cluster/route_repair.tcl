# Timing repair on the global routes

# Repair timing only. The stock repair of slew and load here took every net over a tile for one that needs sharper
# edges, and its 21,880 buffers in the rows beside the tiles raised the overflow from 277 to 59,833 tracks.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Route every net again
source $::env(PROJECT_DIR)/flow/common/route_again.tcl
