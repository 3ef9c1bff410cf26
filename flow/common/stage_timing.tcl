# ----------------------------------------------------------------------------
# stage_timing.tcl  Area, slack and clock arrival of a stage at one corner
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times it. The constraints are read again
# after the parasitics, since the port budgets follow the tree.

foreach library $::env(STAGE_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)
if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
}
source $::env(STAGE_RC)

# ============================================================================
# Cells and area
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]

set cells 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap] || [$master isFiller]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extracted parasitics reach the timer through a SPEF file
if {$routed} {
  set spef [file rootname $::env(STAGE_REPORT)].spef
  extract_parasitics -ext_model_file $::env(STAGE_RCX)
  write_spef $spef
  read_spef $spef
} else {
  if {[info exists ::env(STAGE_CLOCK_LAYER)] && $::env(STAGE_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(STAGE_CLOCK_LAYER)
  }
  estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(STAGE_CONSTRAINTS)
set_propagated_clock [all_clocks]

# ============================================================================
# Clock arrival
# ============================================================================

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

# Register clock pins, clock gates and macros left out
proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc spread {pins} {
  set times [lmap pin $pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Registers that the ports reach through buffers and gates, by the database.
# The scan enable is left out, since it is held in both modes.
proc port_registers {direction} {
  set held [expr {[info exists ::env(STAGE_HELD_PORTS)] ? $::env(STAGE_HELD_PORTS) : {}}]
  set found [dict create]
  set visited [dict create]
  set front {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] eq $direction && [$term getNet] ne "NULL" && [$term getSigType] ne "CLOCK"
        && [$term getName] ni $held} {
      lappend front [$term getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $visited [$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set found [$inst getName] [sta::db_inst_to_sta $inst]
        } elseif {![$master isBlock]} {
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

set port_pins [register_clock_pins [concat [port_registers INPUT] [port_registers OUTPUT]]]
set all_pins [register_clock_pins [all_registers -edge_triggered]]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(STAGE_REPORT) w]
puts $report [format "cells        %d" $cells]
puts $report [format "area         %.1f um2 cells, %.1f um2 macros, %.1f um2 taps and fill" $cell_area $macro_area $physical_area]
puts $report [format "utilization  %.1f %% of %.1f um2 core (cells and macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
puts $report "corner       $::env(STAGE_CORNER)"
puts $report "parasitics   [expr {$routed ? {extracted} : {placement estimate}}]"
puts $report [format "setup        wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold         wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach {name pins} [list registers $all_pins "port registers" $port_pins] {
  lassign [spread $pins] count low mean high
  puts $report [format "%-14s %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name $count $low $high $mean [expr {$high - $low}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(STAGE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_REPORT)
