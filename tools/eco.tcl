# ----------------------------------------------------------------------------
# eco.tcl  Scripted ECO on the routed database
# ----------------------------------------------------------------------------

# Run by the flow's eco stage in one layout session, both corners loaded as
# in the flow's repairs. The clock balance of the level, where it has one,
# runs again on the extracted wires: delays go in ahead of a slice clock pin
# or a register leaf, placed beside their driver while every other cell
# stays locked. Then the repair rounds on extracted wires mend what is left
# of setup and hold and route every touched net.

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
source $::env(ECO_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set before [llength [$block getInsts]]

extract_parasitics -ext_model_file $::env(ECO_RCX) -for_timing
set ::clock_tree_built 1
set ::env(FLOW_CONSTRAINTS) $::env(ECO_CONSTRAINTS)
source $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]

# ============================================================================
# Clock balance on the extracted wires
# ============================================================================

if {[info exists ::env(CTS_BALANCE_TCL)] && $::env(CTS_BALANCE_TCL) ne ""} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  global_route -start_incremental
  set ::env(CTS_BALANCE_EXTRACTED) 1
  source $::env(CTS_BALANCE_TCL)
  # The balance may take out delays that it locked here
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  puts "eco: clock balance routed and filled again"
  extract_parasitics -ext_model_file $::env(ECO_RCX) -for_timing
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

# ECO_ROUTED_ARGS adds options to the first repair, which the final
# drop's ECO takes to go on with rounds while setup still misses
lassign $::env(ECO_MARGINS) setup_margin hold_margin
set routed_args [expr {[info exists ::env(ECO_ROUTED_ARGS)] ? $::env(ECO_ROUTED_ARGS) : {}}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$routed_args \
  -hold_args $::env(HOLD_REPAIR_OPTIONS) -extract_args [list -ext_model_file $::env(ECO_RCX)]

# The flow's constraints time the functional clocks with the scan ports
# free, and sign-off times each mode apart. In shift mode the AXI inputs
# count from the core clock, which no earlier repair saw, so hold is
# repaired once more in each mode that the level names (ECO_MODES), with
# the functional setup left as it is.
foreach mode $::env(ECO_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  source $::env(ECO_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  puts "eco: hold repair in mode $mode"
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args $::env(HOLD_REPAIR_OPTIONS) -extract_args [list -ext_model_file $::env(ECO_RCX)]
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}

global_connect
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"
write_db $::env(ECO_OUTPUT)
