# ----------------------------------------------------------------------------
# cts_repair.tcl  Macro clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------------

# ============================================================================
# Macro clock pins
# ============================================================================

# Leaf buffers of the tree that clock registers directly, not through a
# clock gate, with their places in database units
proc register_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$gate || $net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
      continue
    }
    set inst [sta::sta_to_db_inst $buffer]
    if {[ungated $inst]} {
      dict set leaves [$inst getName] $inst
    }
  }
  return [dict values $leaves]
}

# A leaf behind a clock gate stops whenever its gate closes, so a macro
# may only hang on a leaf that reaches the clock port through buffers, or
# pairs of inverters, alone
proc ungated {inst} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|CKBUF|HB)} $master]} {
      return 0
    }
  }
  return 0
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro clock pin gets a buffer of its own, a copy of the nearest
# register leaf driven from the same net, so that the macro is clocked with
# the registers beside it
set leaves [register_leaves]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach iterm $::macro_clock_pins {
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [box_center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts_repair: no register leaf for [[$iterm getInst] getName]"
  }

  set input_net ""
  foreach leaf_term [$nearest getITerms] {
    if {[$leaf_term isInputSignal] && [$leaf_term getNet] ne "NULL"} {
      set input_net [$leaf_term getNet]
    }
  }
  $iterm connect $input_net

  # Placed in front of the pin, outside the macro
  set macro_x [lindex [box_center [[$iterm getInst] getBBox]] 0]
  set side [expr {$pin_x < $macro_x ? -1 : 1}]
  set location [list [expr {($pin_x + $side * 4 * $unit) / double($unit)}] [expr {$pin_y / double($unit)}]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -location $location -buffer_name macro_clkbuf -net_name macro_clk
  [$iterm getNet] setSigType CLOCK
  puts "cts_repair: [[$iterm getInst] getName] clocked beside [$nearest getName]"
}

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

source [file join [file dirname [info script]] scan_restitch.tcl]

# A level with partitions or port register groups to balance names its own
# script
if {[info exists ::env(CTS_BALANCE_TCL)] && $::env(CTS_BALANCE_TCL) ne ""} {
  source $::env(CTS_BALANCE_TCL)
}

# ============================================================================
# Port budgets and repair
# ============================================================================

# The constraints count port delays from the registers' mean clock arrival,
# which exists only now
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Hold repair brings ends that miss the margin up to it, and pads no end
# that already meets it: the repairs after global routing and after
# detailed routing see the wires better
estimate_parasitics -placement
repair_timing_helper {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
