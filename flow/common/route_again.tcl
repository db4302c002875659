# Global route again after the repairs

# Route every net afresh once the repairs are done. The incremental routes of the repaired nets left a few gcell
# edges over the reserve for detailed routing, which the full route with its congestion passes clears.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
