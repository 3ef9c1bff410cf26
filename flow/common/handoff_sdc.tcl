# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode written out flat
# ----------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The mode is the constraints' own switch, and the tree stands
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
