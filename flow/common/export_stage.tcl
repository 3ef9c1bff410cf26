# ----------------------------------------------------------------------------
# export_stage.tcl  DEF and slow-corner figures of a saved stage
# ----------------------------------------------------------------------------

foreach library $::env(STAGE_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

read_sdc $::env(STAGE_SDC)
source $::env(STAGE_RC)

# ============================================================================
# Cells and area
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]

set cells 0
set placed 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}

# ============================================================================
# Timing
# ============================================================================

if {$placed == $cells && $cells > 0} {
  estimate_parasitics -placement
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "cells        %d (%d placed)" $cells $placed]
puts $report [format "area         %.1f um2 cells, %.1f um2 macros, %.1f um2 taps" $cell_area $macro_area $tap_area]
puts $report [format "utilization  %.1f %% of %.1f um2 core (cells, taps and macros)" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $core_area]
puts $report [format "wns          %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns          %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(STAGE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_REPORT)
