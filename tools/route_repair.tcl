# ----------------------------------------------------------------------------
# route_repair.tcl  Timing repair on extracted parasitics after routing
# ----------------------------------------------------------------------------

# Hook after detailed routing (POST_DETAIL_ROUTE_TCL). The port budgets count
# from the registers' mean clock arrival, which moves once the clock wires
# are extracted, so the constraints are read again before the repair.

if {[info exists ::env(RCX_RULES)]} {
  set rules $::env(RCX_RULES)
} else {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}
lassign $::env(ROUTE_REPAIR_MARGINS) setup_margin hold_margin

extract_parasitics -ext_model_file $rules -for_timing
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -hold_args $::env(HOLD_REPAIR_OPTIONS) -extract_args [list -ext_model_file $rules]
