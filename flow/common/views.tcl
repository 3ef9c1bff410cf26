# ----------------------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view of a partition
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef $::env(VIEW_LEF)
}

# Constraints without the driving cell, which the timing model would
# otherwise count into every arc
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

puts "view $::env(VIEW_CORNER) worst setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
