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

# Where the level sets ECO_LOCK_CLOCK, the clock tree's cells stay where
# the tree and the balance put them: the repair's legalization may move
# only what it adds or sizes and the cells beside them. A clock cell of the
# base moved by a site changes its branch's arrival, and the final's frozen
# list may not excuse it.
set clock_locked {}
set lock_clock [expr {[info exists ::env(ECO_LOCK_CLOCK)] && $::env(ECO_LOCK_CLOCK) eq "1"}]
foreach inst [expr {$lock_clock ? [$block getInsts] : {}}] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend clock_locked [$inst getName]
      break
    }
  }
}
if {$lock_clock} {
  puts "eco: [llength $clock_locked] clock tree cells locked for the repair"
}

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
# the functional setup left as it is. Where the level sets
# ECO_MODE_HOLD_ONLY, these rounds make no slew repair (-skip_design): the
# first repair made it in the functional mode, and a mode that is not
# functional cannot see what a buffer it adds costs the functional setup.
# On final-top-clock-8 a shift-mode round kept 16 such buffers on nets from
# the final slices, and the final top's functional setup fell by 32 ps.
set mode_args {}
if {[info exists ::env(ECO_MODE_HOLD_ONLY)] && $::env(ECO_MODE_HOLD_ONLY) eq "1"} {
  set mode_args -skip_design
}
foreach mode $::env(ECO_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  source $::env(ECO_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  puts "eco: hold repair in mode $mode"
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$mode_args \
    -hold_args $::env(HOLD_REPAIR_OPTIONS) -extract_args [list -ext_model_file $::env(ECO_RCX)]
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}

foreach name $clock_locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

global_connect
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"
write_db $::env(ECO_OUTPUT)
