# ----------------------------------------------------------------------------
# grt_reroute.tcl  Full global route again after the repairs
# ----------------------------------------------------------------------------

# The incremental routes after the repairs leave overflow where the first
# route had little or none (one edge in the slice's channel 3, about 30 at
# the top's table macro pin edges). A full route of the repaired netlist
# spreads it again, and the guides are written anew for the detailed router.
log_cmd global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
write_guides $::env(RESULTS_DIR)/route.guide
log_cmd estimate_parasitics -global_routing
