# ----------------------------------------------------------------------------
# route_gate.tcl  Constraint and connection checks of a routed level
# ----------------------------------------------------------------------------
#
# One constraint mode a session, in a fresh session each, with:
#   GATE_LEVEL   mvcc_slice or mvcc_engine
#   GATE_MODE    func or shift
#   GATE_DEF     routed layout
#   GATE_LEFS    technology LEF first, then cell, macro and partition LEFs
#   GATE_LIBS    slow-corner Liberty of the cells, macros and partitions
#   GATE_SDC     the level's constraints
#   GATE_LAYOUT  1 where this session also checks placement and wiring

set level $::env(GATE_LEVEL)
set mode  $::env(GATE_MODE)
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr failures
  }
}

proc finish {} {
  global failures level mode
  puts "route gate $level $mode: $failures failed"
  exit [expr {$failures > 0}]
}

set inputs [concat $::env(GATE_LEFS) $::env(GATE_LIBS) $::env(GATE_DEF) $::env(GATE_SDC)]
set missing {}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
check inputs/$mode [expr {[llength $missing] == 0}] "[llength $inputs] files, missing or empty: [llength $missing] $missing"
if {[llength $missing]} {
  finish
}

foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach library $::env(GATE_LIBS) {
  read_liberty $library
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each unmatched name is a warning of the timer while the file is read
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages [list source $::env(GATE_SDC)]} result]} {
  check sdc_match/$mode 0 "error in [file tail $::env(GATE_SDC)]: $result"
  finish
}
set_propagated_clock [all_clocks]
set unmatched {}
set other {}
foreach line [split $messages \n] {
  if {![string match {\[WARNING*} $line]} {
    continue
  }
  if {[regexp {not found|does nothing|matches nothing|no match|empty} $line]} {
    lappend unmatched $line
  } else {
    lappend other $line
  }
}
check sdc_match/$mode [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] unmatched names in [file tail $::env(GATE_SDC)] [lrange $unmatched 0 2]"
foreach line $other {
  puts "CHECK sdc_message/$mode INFO $line"
}

# ============================================================================
# Unconstrained endpoints and other gaps in the constraints
# ============================================================================

with_output_to_variable report {check_setup -verbose}

# Warnings by kind, each with the names listed under it
set gaps [dict create]
set kind ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    dict set gaps $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend gaps $kind $name
  } elseif {[string trim $line] ne ""} {
    set kind ""
  }
}

# A port that the timer names is still accepted where it feeds nothing,
# carries a clock, or begins or ends a path that a constraint bounds (the
# resets' maximum delay)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc bounded {option port} {
  with_output_to_variable text [list report_checks $option $port -path_delay max -format end]
  regexp {\((MET|VIOLATED)\)} $text
}

proc port_state {name} {
  global clock_ports
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return open
  }
  if {$name in $clock_ports} {
    return clock
  }
  if {[get_property $port direction] eq "input"} {
    if {[llength [get_fanout -from $port -pin_levels 1]] <= 1} {
      return unread
    }
    return [expr {[bounded -from $port] ? "bounded" : "open"}]
  }
  return [expr {[bounded -to $port] ? "bounded" : "open"}]
}

set open {}
set accepted [dict create]
foreach name [lsort -unique [concat {*}[dict values $gaps]]] {
  set state [port_state $name]
  if {$state eq "open"} {
    lappend open $name
  } else {
    dict lappend accepted $state $name
  }
}
set unconstrained [expr {[dict exists $gaps {unconstrained endpoints}] ? [llength [dict get $gaps {unconstrained endpoints}]] : 0}]
check unconstrained/$mode [expr {[llength $open] == 0}] \
  "$unconstrained unconstrained endpoints, [dict size $gaps] kinds of warning of check_setup,\
   [llength $open] names left open [lrange $open 0 3]"
dict for {state names} $accepted {
  puts "CHECK constrained/$mode INFO accepted as $state: $names"
}
if {[dict size $gaps]} {
  puts [string range $report 0 2000]
}

if {!$::env(GATE_LAYOUT)} {
  finish
}

# ============================================================================
# Placement and macros
# ============================================================================

set placement_ok [expr {![catch {with_output_to_variable report {check_placement -verbose}} result]}]
if {!$placement_ok} {
  set report $result
}
set placement_faults [regexp -all -line {^\[(ERROR|WARNING) DPL} $report]
check placement [expr {$placement_ok && $placement_faults == 0}] \
  "check_placement [expr {$placement_ok ? {ran} : {failed}}], $placement_faults messages [string range [string trim $report] 0 200]"

set die [$block getDieArea]
set macros {}
set unplaced {}
set outside {}
set rotated {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend unplaced [$inst getName]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend rotated [$inst getName]
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other_box [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
check macros [expr {[llength $macros] > 0 && [llength $unplaced] + [llength $outside] + [llength $rotated] + [llength $overlaps] == 0}] \
  "[llength $macros] macros: unplaced [llength $unplaced], outside the die [llength $outside],\
   rotated [llength $rotated], overlapping pairs [llength $overlaps] [lrange [concat $unplaced $outside $rotated $overlaps] 0 3]"

# ============================================================================
# Supply pins
# ============================================================================

set supply_pins [dict create]
set open_supply {}
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend names [list [$mterm getName] [$mterm getSigType]]
      }
    }
    dict set supply_pins $master_name $names
  }
  foreach pin [dict get $supply_pins $master_name] {
    lassign $pin name type
    incr checked
    set iterm [$inst findITerm $name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/$name"
    }
  }
}
set bare_rails {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    lappend bare_rails [$net getName]
  }
}
check supply_pins [expr {$checked > 0 && [llength $open_supply] == 0 && [llength $bare_rails] == 0}] \
  "$checked supply pins, [llength $open_supply] on no supply net [lrange $open_supply 0 3],\
   supply nets without wires: [llength $bare_rails] $bare_rails"

# ============================================================================
# Unrouted nets and opens
# ============================================================================

set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check unrouted [expr {$signal_nets > 0 && [llength $unrouted] == 0}] \
  "$signal_nets signal nets with two pins or more, [llength $unrouted] without wires [lrange $unrouted 0 3]"

set wiring_faults [check_wiring]
check wiring [expr {[string is integer -strict $wiring_faults] && $wiring_faults == 0}] \
  "check_wiring: $wiring_faults opens, dead ends, rings or joints"

finish
