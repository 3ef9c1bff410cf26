# ----------------------------------------------------------------------------
# partition_view.tcl  Timing view and abstract of a partition
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded: with several, every view gets the
# slow corner's clock-to-output. The constraints have no driving cells,
# which the model would count into every arc.

foreach library $::env(PARTITION_LIBS) {
  read_liberty $library
}
read_db $::env(PARTITION_ODB)
source $::env(STAGE_RC)

# The platform has one set of extraction rules, so the first corner's
# session extracts and the others read its SPEF
set spef $::env(PARTITION_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(STAGE_RCX)
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set corner $::env(PARTITION_CORNER)
write_timing_model -library_name ${design}_$corner $::env(PARTITION_DIR)/${design}_$corner.lib

if {$::env(PARTITION_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_DIR)/$design.lef
}

report_checks -path_delay min_max -digits 1 > $::env(PARTITION_DIR)/${design}_$corner.paths.txt
