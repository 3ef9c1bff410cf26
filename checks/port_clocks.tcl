# ----------------------------------------------------------------------------
# port_clocks.tcl  Clock arrival and skew at the port registers
# ----------------------------------------------------------------------------
#
# One level and one corner a session, with the environment:
#   PORT_LEVEL          mvcc_slice or mvcc_engine
#   PORT_MODE           constraint mode (func)
#   PORT_CORNER         SS or FF, the corner of PORT_LIBS and of the SPEFs
#   PORT_LIBS           cell and macro Liberty of that corner
#   PORT_NETLIST        the level's final netlist
#   PORT_SPEF           its extracted parasitics
#   PORT_SDC            its constraints
#   PORT_UNTRACED       port patterns left out of the trace
#   PORT_REGISTERS      the slice's port registers, written at the slice
#                       and read at the top
# and at the top, which reads the slices flat:
#   PORT_SLICE_NETLIST  the slice's final netlist, read as a module
#   PORT_SLICE_SPEF     the slice's extracted parasitics
#   PORT_TYPICAL_ONLY   the slice's macros, which have a typical view only
#   PORT_SKEW_LIMIT     skew between the levels allowed, in ps
#   PORT_PENDING        list of excused misses

set level  $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
set top    [expr {$level eq "mvcc_engine"}]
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
  global failures level corner
  puts "port clocks $level $corner: $failures failed"
  if {$failures == 0} {
    exit 0
  }
  if {[info exists ::env(PORT_PENDING)] && [file exists $::env(PORT_PENDING)]} {
    set pending [open $::env(PORT_PENDING)]
    set listed [regexp -line "^port_clocks_$level\\s" [read $pending]]
    close $pending
    if {$listed} {
      puts "port clocks $level $corner: listed in signoff/pending"
      exit 0
    }
  }
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [concat $::env(PORT_LIBS) $::env(PORT_NETLIST) $::env(PORT_SPEF) $::env(PORT_SDC)]
if {$top} {
  lappend inputs $::env(PORT_SLICE_NETLIST) $::env(PORT_SLICE_SPEF) $::env(PORT_REGISTERS)
}
set missing {}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
check inputs/$corner [expr {[llength $missing] == 0}] "[llength $inputs] files, missing or empty: [llength $missing] $missing"
if {[llength $missing]} {
  finish
}

# ============================================================================
# Netlist, parasitics and constraints
# ============================================================================

foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
if {$top} {
  read_verilog $::env(PORT_SLICE_NETLIST)
}
read_verilog $::env(PORT_NETLIST)
set linked 0
if {[catch {link_design -hier -no_black_boxes $level} result]} {
  puts "port clocks: link error: $result"
} else {
  set linked [expr {$result eq "1"}]
}
check link/$corner $linked "$level linked from its netlist[expr {$top ? { and the slice's} : {}}]"
if {!$linked} {
  finish
}

set slices {}
if {$top} {
  foreach cell [get_cells -hierarchical -filter "ref_name == mvcc_slice" *] {
    lappend slices [get_full_name $cell]
  }
}

read_spef $::env(PORT_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(PORT_SLICE_SPEF)
}

set ::env(SIGNOFF_MODE) $::env(PORT_MODE)
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages [list source $::env(PORT_SDC)]} result]} {
  check constraints/$corner 0 "error in [file tail $::env(PORT_SDC)]: $result"
  finish
}
if {[info exists ::env(PORT_TYPICAL_ONLY)]} {
  foreach macro $::env(PORT_TYPICAL_ONLY) {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early -cell_delay 0.90 $cells
      set_timing_derate -late  -cell_delay 1.10 $cells
    }
  }
}
set_propagated_clock [all_clocks]

# ============================================================================
# Registers and their clocks
# ============================================================================

proc owner {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Clock pins of edge-triggered registers, by register. Macros and clock
# gates are no port registers.
set clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin [owner [get_full_name $pin]] $pin
}
set excluded 0
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[get_property $cell is_macro]} {
    dict unset clock_pin $name
    incr excluded
    continue
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      dict unset clock_pin $name
      incr excluded
      break
    }
  }
}
set async [dict create]
foreach pin [all_registers -async_pins] {
  dict set async [get_full_name $pin] 1
}

set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clock_of [get_full_name $pin] [get_name $clock]
  }
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Registers whose data pins the given pins reach through logic alone
proc capturing {from} {
  global clock_pin async
  set found [dict create]
  foreach pin [get_fanout -from $from -endpoints_only] {
    set name [get_full_name $pin]
    set cell [owner $name]
    if {[dict exists $clock_pin $cell] && ![dict exists $async $name] && [in_scope $cell]} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

# Registers that reach the given pins through logic alone
proc launching {to} {
  global clock_pin
  set found [dict create]
  foreach pin [get_fanin -to $to -startpoints_only] {
    set cell [owner [get_full_name $pin]]
    if {[dict exists $clock_pin $cell] && [in_scope $cell]} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

# At the top, registers inside a slice belong to the slice
proc in_scope {cell} {
  global slices
  foreach slice $slices {
    if {[string first "$slice/" $cell] == 0} {
      return 0
    }
  }
  return 1
}

proc untraced {name} {
  foreach pattern $::env(PORT_UNTRACED) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count, least, greatest and mean arrival and skew of a list of clock pins
proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [list 0 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]
}

proc spread_text {figures} {
  lassign $figures count low high mean skew
  format "%d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $count $low $high $mean $skew
}

# ============================================================================
# Port registers of the level
# ============================================================================

set inputs {}
set outputs {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![untraced $name]} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![untraced $name]} {
    lappend outputs $port
  }
}

set from_inputs [capturing $inputs]
set to_outputs [launching $outputs]
set registers [lsort -unique [concat $from_inputs $to_outputs]]

# At the top, also the registers that launch to a slice or capture from it.
# The slices take their clock on the pin clk.
set facing [dict create]
foreach slice $slices {
  set slice_inputs {}
  set slice_outputs {}
  foreach pin [get_pins $slice/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[untraced $name] || $name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
  dict set facing $slice launch [launching $slice_inputs]
  dict set facing $slice capture [capturing $slice_outputs]
  set registers [lsort -unique [concat $registers {*}[dict values [dict get $facing $slice]]]]
}

set detail "[llength $registers] registers: [llength $from_inputs] from inputs, [llength $to_outputs] to outputs"
if {$top} {
  set count 0
  dict for {slice roles} $facing {
    incr count [llength [lsort -unique [concat {*}[dict values $roles]]]]
  }
  append detail ", $count facing the [llength $slices] slices"
}
check port_registers/$corner [expr {[llength $registers] > 0}] $detail

# Arrival by clock
set by_clock [dict create]
foreach cell $registers {
  set pin [dict get $clock_pin $cell]
  set name [get_full_name $pin]
  if {[dict exists $clock_of $name]} {
    dict lappend by_clock [dict get $clock_of $name] $pin
  } else {
    dict lappend by_clock unclocked $pin
  }
}
dict for {clock pins} $by_clock {
  puts "CHECK insertion/$corner/$clock INFO [spread_text [spread $pins]]"
}
check clocked/$corner [expr {![dict exists $by_clock unclocked]}] \
  "[expr {[dict exists $by_clock unclocked] ? [llength [dict get $by_clock unclocked]] : 0}] port registers without a rising-edge clock"

# The slice writes its list for the top
if {!$top} {
  set list [open $::env(PORT_REGISTERS) w]
  dict for {clock pins} $by_clock {
    foreach pin $pins {
      puts $list "$clock [get_full_name $pin]"
    }
  }
  close $list
  finish
}

# ============================================================================
# Skew between the levels
# ============================================================================

# The slice's budgets count from the mean clock arrival at its registers,
# so every top register that faces a slice is held to the limit against the
# mean arrival at that slice's port registers
set list [open $::env(PORT_REGISTERS)]
set slice_registers {}
foreach line [split [read $list] \n] {
  lassign [split $line " "] clock name
  if {$clock eq "clk" && $name ne ""} {
    lappend slice_registers $name
  }
}
close $list
set limit $::env(PORT_SKEW_LIMIT)

foreach slice $slices {
  set clock_input [get_pins $slice/clk]
  set at_pin [arrival $clock_input]
  set pins {}
  foreach name $slice_registers {
    set pin [get_pins -quiet "$slice/$name"]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  set inside [spread $pins]
  lassign $inside count low high mean
  if {$at_pin eq "" || $count == 0 || $count != [llength $slice_registers]} {
    check level_skew/$corner/$slice 0 \
      "clock pin arrival '$at_pin', [llength $pins] of [llength $slice_registers] slice port registers found"
    continue
  }
  puts [format "CHECK slice_clock/%s/%s INFO clk pin at %.1f ps, port registers %s, %.1f ps inside the slice" \
    $corner $slice $at_pin [spread_text $inside] [expr {$mean - $at_pin}]]

  set worst 0.0
  set worst_register ""
  set text {}
  set facing_pins {}
  foreach role {launch capture} {
    set offsets {}
    foreach cell [dict get $facing $slice $role] {
      set pin [dict get $clock_pin $cell]
      set time [arrival $pin]
      if {$time eq ""} {
        continue
      }
      lappend facing_pins $pin
      set offset [expr {$time - $mean}]
      lappend offsets $offset
      if {abs($offset) > abs($worst) || $worst_register eq ""} {
        set worst $offset
        set worst_register "$cell ($role)"
      }
    }
    if {[llength $offsets]} {
      lappend text [format "%d %s from %+.1f to %+.1f ps" [llength $offsets] $role \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  if {$worst_register eq ""} {
    check level_skew/$corner/$slice 0 "no top register with a clock arrival faces the slice"
    continue
  }
  check level_skew/$corner/$slice [expr {abs($worst) <= $limit}] [format \
    "top registers facing it: %s; against the slice's mean %.1f ps: %s; worst %+.1f ps at %s, limit %s ps" \
    [spread_text [spread $facing_pins]] $mean [join $text ", "] $worst $worst_register $limit]
}

finish
