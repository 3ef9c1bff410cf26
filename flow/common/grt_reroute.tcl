# ----------------------------------------------------------------------------
# grt_reroute.tcl  Full global route again after the repairs
# ----------------------------------------------------------------------------

# The first global route leaves 3 overflowing edges, and the incremental
# routes after the repairs raise that to about 30 at the table macros' pin
# edges. A full route of the repaired netlist spreads them again. The guides
# are written anew for the detailed router.
log_cmd global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
write_guides $::env(RESULTS_DIR)/route.guide
log_cmd estimate_parasitics -global_routing
