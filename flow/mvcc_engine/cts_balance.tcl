# ----------------------------------------------------------------------------
# cts_balance.tcl  Port registers and slice clock pins balanced after the tree
# ----------------------------------------------------------------------------

# The tree builder times each slice clock pin by the latest register of the
# slice's view rather than by its port registers, and the gated branches of
# the response ports and status table lookups end late. Delay buffers ahead
# of tree cells and slice pins are added one at a time, and a step is kept
# only where the worst offset over the corners of the session does not grow.

# Mean insertion of the slice's port registers inside the slice, per corner
# of the session, in ps: CTS_SLICE_INSERTION = scene value ...
namespace eval cts_balance {
  variable scenes {}
  variable inside [dict create]
  foreach {scene value} $::env(CTS_SLICE_INSERTION) {
    lappend scenes $scene
    dict set inside $scene $value
  }

  variable delay_cell BUFx2_ASAP7_75t_R
  variable pin_cell   BUFx4f_ASAP7_75t_R
  variable max_steps  200
  variable max_tries  500
  variable max_chain  8
  variable touched    ""

  # Limits as shares of the period: port registers within 5%, the two
  # levels within 50 ps. The aim leaves room for routing, which moved the
  # gated branches by up to 30 ps in top-route-6.
  variable port_limit  [expr {0.05 * [get_property [get_clocks clk] period]}]
  variable level_limit 50.0

  # Spread of all registers, from the latest down, where
  # CTS_BALANCE_SPREAD gives it in ps
  variable spread_limit [expr {[info exists ::env(CTS_BALANCE_SPREAD)] ? $::env(CTS_BALANCE_SPREAD) : ""}]
  variable aim         0.6

  # The spread is a budget of the whole register set rather than a limit
  # that sign-off checks, so it is filled further before a step is asked for
  variable aims [dict create level 0.6 ports 0.6 spread 0.8]
}

# After the tree the wires are estimated from the placement. On a routed
# layout (CTS_BALANCE_EXTRACTED = 1) the extracted wires stay, and a new
# delay buffer's short nets count as ideal until the ECO extracts again.
set cts_balance::extracted [expr {[info exists ::env(CTS_BALANCE_EXTRACTED)] && $::env(CTS_BALANCE_EXTRACTED)}]

# An ECO of a signed-off base (CTS_BALANCE_OWN_ONLY = 1) takes out only the
# delays that it added itself, and leaves the base's clock cells in place
# and at their drive, since the frozen check compares them with the base's
set cts_balance::own_only [expr {[info exists ::env(CTS_BALANCE_OWN_ONLY)] && $::env(CTS_BALANCE_OWN_ONLY)}]

proc cts_balance::parasitics {} {
  if {![info exists ::env(CTS_BALANCE_EXTRACTED)] || !$::env(CTS_BALANCE_EXTRACTED)} {
    estimate_parasitics -placement
  }
}

set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
cts_balance::parasitics

# ============================================================================
# Arrivals
# ============================================================================

# Mean of the early and late rising arrival of a clock at a pin, per corner
proc cts_balance::arrival {pin clock scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $report \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "cts_balance: no rising $clock arrival at [get_full_name $pin] in $scene"
}

proc cts_balance::owner {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

# ============================================================================
# Registers, port registers and slices
# ============================================================================

# Clock pin and clock of every edge-triggered register; macros and clock
# gates are no registers here
set cts_balance::pin_of [dict create]
set cts_balance::clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set cts_balance::pin_of [cts_balance::owner [get_full_name $pin]] $pin
    dict set cts_balance::clock_of [cts_balance::owner [get_full_name $pin]] [get_name $clock]
  }
}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![dict exists $cts_balance::pin_of $name]} {
    continue
  }
  set gate [get_property $cell is_macro]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    dict unset cts_balance::pin_of $name
    dict unset cts_balance::clock_of $name
  }
}

proc cts_balance::capturing {from} {
  variable pin_of
  set found [dict create]
  foreach pin [get_fanout -from $from -endpoints_only] {
    set name [get_full_name $pin]
    set cell [owner $name]
    if {[dict exists $pin_of $cell] && [lindex [split $name /] end] ni {RESETN SETN}} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

proc cts_balance::launching {to} {
  variable pin_of
  set found [dict create]
  foreach pin [get_fanin -to $to -startpoints_only] {
    set cell [owner [get_full_name $pin]]
    if {[dict exists $pin_of $cell]} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

# Port registers by clock. The scan ports carry nothing in functional use.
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
  if {$name ni $clock_ports && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![string match scan_* $name]} {
    lappend outputs $port
  }
}
set cts_balance::groups [dict create]
foreach cell [lsort -unique [concat [cts_balance::capturing $inputs] [cts_balance::launching $outputs]]] {
  dict lappend cts_balance::groups "ports [dict get $cts_balance::clock_of $cell]" $cell
}

# Top registers that launch into a slice or capture from it
set cts_balance::slices {}
foreach cell [get_cells -filter "ref_name == mvcc_slice" *] {
  set slice [get_full_name $cell]
  lappend cts_balance::slices $slice
  set slice_inputs {}
  set slice_outputs {}
  foreach pin [get_pins $slice/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
  dict set cts_balance::groups "level $slice" [lsort -unique \
    [concat [cts_balance::launching $slice_inputs] [cts_balance::capturing $slice_outputs]]]
}

# Every register as one group, whose earliest register may lie at most the
# spread limit before its latest. The AXI clock is divided from the core
# clock on the same tree, so its registers count too.
if {$cts_balance::spread_limit ne ""} {
  dict set cts_balance::groups "spread registers" [dict keys $cts_balance::pin_of]
}

# ============================================================================
# Offsets against the limits
# ============================================================================

# Arrivals are cached by register and refreshed only where a step changed
# the tree
set cts_balance::time [dict create]

proc cts_balance::refresh {cells} {
  variable time
  variable scenes
  variable pin_of
  variable clock_of
  foreach cell $cells {
    foreach scene $scenes {
      dict set time $cell $scene [arrival [dict get $pin_of $cell] [dict get $clock_of $cell] $scene]
    }
  }
}

proc cts_balance::refresh_slice {slice} {
  variable time
  variable scenes
  variable inside
  foreach scene $scenes {
    dict set time $slice $scene [expr {[arrival [get_pins $slice/clk] clk $scene] + [dict get $inside $scene]}]
  }
}

# Reference of a group at one corner: the mean of the port registers, or
# the slice's port registers
proc cts_balance::reference {group scene} {
  variable groups
  variable time
  lassign $group kind name
  if {$kind eq "level"} {
    return [dict get $time $name $scene]
  }
  if {$kind eq "spread"} {
    return [tcl::mathfunc::max {*}[lmap cell [dict get $groups $group] {dict get $time $cell $scene}]]
  }
  set sum 0.0
  set cells [dict get $groups $group]
  foreach cell $cells {
    set sum [expr {$sum + [dict get $time $cell $scene]}]
  }
  expr {$sum / [llength $cells]}
}

# Worst offset of each group and corner, as a share of its limit, with the
# register that sets it
proc cts_balance::survey {} {
  variable groups
  variable time
  variable scenes
  variable port_limit
  variable level_limit
  variable spread_limit
  set result {}
  dict for {group cells} $groups {
    set limit [dict get [dict create level $level_limit ports $port_limit spread $spread_limit] [lindex $group 0]]
    foreach scene $scenes {
      set reference [reference $group $scene]
      set low ""
      set high ""
      foreach cell $cells {
        set offset [expr {[dict get $time $cell $scene] - $reference}]
        if {$low eq "" || $offset < [lindex $low 0]} {
          set low [list $offset $cell]
        }
        if {$high eq "" || $offset > [lindex $high 0]} {
          set high [list $offset $cell]
        }
      }
      lappend result [list $group $scene $limit $low $high]
    }
  }
  return $result
}

proc cts_balance::worst {survey} {
  set worst 0.0
  foreach entry $survey {
    lassign $entry group scene limit low high
    set worst [expr {max($worst, -[lindex $low 0] / $limit, [lindex $high 0] / $limit)}]
  }
  return $worst
}

# Sum of the shares above the aim, which every kept step must lower
proc cts_balance::excess {survey} {
  variable aims
  set sum 0.0
  foreach entry $survey {
    lassign $entry group scene limit low high
    set aim [dict get $aims [lindex $group 0]]
    set sum [expr {$sum + max(0.0, -[lindex $low 0] / $limit - $aim) + max(0.0, [lindex $high 0] / $limit - $aim)}]
  }
  return $sum
}

proc cts_balance::report {title survey} {
  puts "cts_balance: $title"
  foreach entry $survey {
    lassign $entry group scene limit low high
    puts [format "  %-36s %-5s %+7.1f to %+7.1f ps of %.1f, early %s, late %s" $group $scene \
      [lindex $low 0] [lindex $high 0] $limit [lindex $low 1] [lindex $high 1]]
  }
}

# ============================================================================
# Delay steps
# ============================================================================

# The cell that drives a register's clock pin: a buffer or inverter of the
# tree, or a clock gate. A delay goes ahead of its clock input.
proc cts_balance::leaf_of {cell} {
  variable pin_of
  set net [get_nets -quiet -of_objects [dict get $pin_of $cell]]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc cts_balance::clock_input {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  error "cts_balance: no clock input on [get_full_name $inst]"
}

# Registers behind a cell of the tree, through buffers, inverters and gates
proc cts_balance::registers_behind {inst} {
  variable pin_of
  set cells {}
  set front [list [sta::sta_to_db_inst $inst]]
  while {[llength $front]} {
    set next {}
    foreach db_inst $front {
      foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set name [get_full_name [sta::db_inst_to_sta $load_inst]]
          if {[dict exists $pin_of $name]} {
            lappend cells $name
          } elseif {![[$load_inst getMaster] isBlock] && [sta::is_clock [sta::db_to_sta_pin $load]]} {
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  lsort -unique $cells
}

# A buffer ahead of the given input pin, placed where its cell stands
proc cts_balance::insert_ahead {pin cell location} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
    -buffer_name balance_delay -net_name balance_clk]
  set db_buffer [sta::sta_to_db_inst $buffer]
  foreach iterm [$db_buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  parasitics
  return $buffer
}

proc cts_balance::location_of {inst} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  list [expr {$x / double($unit)}] [expr {$y / double($unit)}]
}

proc cts_balance::undo {buffer} {
  set name [get_full_name $buffer]
  if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
    error "cts_balance: cannot take back '$name'"
  }
  remove_buffers [list $name]
  parasitics
}

# A step changes the load on the net ahead of it, so every register and
# slice behind that net's driver is timed again, not only those behind the
# step
proc cts_balance::driver_ahead {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc cts_balance::refresh_from {cell} {
  variable slices
  if {$cell ne ""} {
    refresh [registers_behind $cell]
  }
  foreach slice $slices {
    refresh_slice $slice
  }
}

# Delay ahead of a leaf: every register behind it moves
proc cts_balance::delay_leaf {leaf} {
  variable delay_cell
  variable touched
  set pin [clock_input $leaf]
  set touched [driver_ahead $pin]
  set buffer [insert_ahead $pin $delay_cell [location_of $leaf]]
  refresh_from $touched
  return $buffer
}

# Delay ahead of a slice clock pin, beside the buffer that drives it
proc cts_balance::delay_slice {slice} {
  variable pin_cell
  variable touched
  set pin [get_pins $slice/clk]
  set driver [driver_ahead $pin]
  set touched $driver
  set buffer [insert_ahead $pin $pin_cell [location_of $driver]]
  refresh_from $touched
  return $buffer
}

# The delay nearest a register, or a slice's clock pin, on its clock path,
# or nothing
proc cts_balance::delay_ahead_of {cell} {
  variable pin_of
  if {[dict exists $pin_of $cell]} {
    set net [[sta::sta_to_db_pin [dict get $pin_of $cell]] getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $cell/clk]] getNet]
  }
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match balance_delay* [$inst getName]]} {
      return [sta::db_inst_to_sta $inst]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# A delay taken out of the tree, with what is needed to put it back: the
# pin that it drove, its cell and its place
proc cts_balance::take_out {delay} {
  set db_delay [sta::sta_to_db_inst $delay]
  set loads {}
  foreach iterm [$db_delay getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [sta::db_to_sta_pin $load]
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set parent [driver_ahead [clock_input $delay]]
  set output_net [[[$db_delay findITerm Y] getNet] getName]
  set record [list [get_full_name $load] [[$db_delay getMaster] getName] [location_of $delay] $parent \
    [$db_delay getName] $output_net]
  $db_delay setDoNotTouch 0
  undo $delay
  refresh_from $parent
  return $record
}

# A delay put back keeps its own name and its output net's, so that a
# step that was tried and refused leaves no trace in the layout
proc cts_balance::put_back {record} {
  lassign $record pin cell location parent name output_net
  set buffer [insert_ahead [get_pins $pin] $cell $location]
  set db_buffer [sta::sta_to_db_inst $buffer]
  $db_buffer setDoNotTouch 1
  $db_buffer rename $name
  [[$db_buffer findITerm Y] getNet] rename $output_net
  refresh_from $parent
  return $name
}

# Stronger drives of the tree's buffers and inverters, weakest first
set cts_balance::drives {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# The tree cell ahead of a register with the slowest output edge, where a
# stronger drive exists for it. Only the cells below the point where the
# register's branch leaves the shared tree are looked at (at most an
# eighth of the registers behind a cell), since a stronger cell above
# moves every register alike. Balance delays and gates are left alone.
proc cts_balance::slowest_stage {cell} {
  variable pin_of
  variable drives
  set best ""
  set best_slew 0.0
  set shared [expr {[dict size $pin_of] / 8}]
  set net [[sta::sta_to_db_pin [dict get $pin_of $cell]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        set net [$iterm getNet]
      }
    }
    if {[llength [registers_behind [sta::db_inst_to_sta $inst]]] > $shared} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match balance_delay* [$inst getName]] || ![regexp {^((BUF|INV)x[0-9a-z]+)_(.*)$} $master -> size kind suffix]} {
      continue
    }
    set stronger ""
    foreach family $drives {
      set index [lsearch -exact $family $size]
      if {$index >= 0 && $index < [llength $family] - 1} {
        set stronger "[lindex $family [expr {$index + 1}]]_$suffix"
      }
    }
    if {$stronger eq "" || [llength [get_lib_cells -quiet */$stronger]] == 0} {
      continue
    }
    set output [sta::db_to_sta_pin $driver]
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {$best eq "" || $slew > $best_slew} {
      set best [list [$inst getName] $master $stronger]
      set best_slew $slew
    }
  }
  return $best
}

# A tree cell swapped for a stronger drive, and back
proc cts_balance::resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  replace_cell [sta::db_inst_to_sta $inst] $master
  $inst setPlacementStatus PLACED
  parasitics
  refresh_from [driver_ahead [clock_input [sta::db_inst_to_sta $inst]]]
}

# ============================================================================
# Leaves by role
# ============================================================================

# A delay ahead of a leaf moves every register on it, so each leaf clocks
# registers of one role only: those facing one slice, the port registers of
# one clock, or the rest. A register that faces a slice and is also a port
# register counts as facing the slice. At the tree stage, a leaf with
# registers of several roles keeps its largest role, and each other role
# gets a leaf of its own, a copy of it on the same input net placed at the
# centre of that role's registers. After routing the leaves stay as built.
proc cts_balance::role_of {cell} {
  variable groups
  variable slices
  foreach slice $slices {
    if {$cell in [dict get $groups "level $slice"]} {
      return "level $slice"
    }
  }
  dict for {group cells} $groups {
    if {[lindex $group 0] eq "ports" && $cell in $cells} {
      return $group
    }
  }
  return core
}

proc cts_balance::split_leaves {} {
  variable pin_of
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  # Registers of each leaf by role
  set leaves [dict create]
  dict for {cell pin} $pin_of {
    set leaf [leaf_of $cell]
    if {$leaf eq "" || ![get_property [get_lib_cells -of_objects $leaf] is_buffer]} {
      continue
    }
    dict set leaves [get_full_name $leaf] [role_of $cell] $cell 1
  }
  set split 0
  set added 0
  dict for {leaf roles} $leaves {
    if {[dict size $roles] < 2} {
      continue
    }
    set largest ""
    dict for {role cells} $roles {
      if {$largest eq "" || [dict size $cells] > [dict size [dict get $roles $largest]]} {
        set largest $role
      }
    }
    set db_leaf [sta::sta_to_db_inst [get_cells $leaf]]
    set input_net "NULL"
    foreach iterm [$db_leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      error "cts_balance: leaf $leaf has no input net"
    }
    dict for {role cells} $roles {
      if {$role eq $largest} {
        continue
      }
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach cell [dict keys $cells] {
        set pin [dict get $pin_of $cell]
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $input_net
        lappend pins $pin
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set n [llength $pins]
      set location [list [expr {$sx / $n / $unit}] [expr {$sy / $n / $unit}]]
      set buffer [insert_buffer -buffer_cell [[$db_leaf getMaster] getName] -load_pins $pins \
        -location $location -buffer_name role_leaf -net_name role_clk]
      foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      incr added
    }
    incr split
  }
  puts "cts_balance: $split leaves with registers of several roles, $added role leaves added"
  return $added
}

if {![info exists ::env(CTS_BALANCE_EXTRACTED)] || !$::env(CTS_BALANCE_EXTRACTED)} {
  if {[cts_balance::split_leaves]} {
    detailed_placement
    cts_balance::parasitics
  }
}

# ============================================================================
# Slow edges in the routed tree
# ============================================================================

# On the routed layout, a tree cell whose extracted output edge is slower
# than the clock slew limit (60 ps at SS) gets a stronger drive, up to three
# steps. In release 1.3's first trial a BUFx5 at the twelfth level drove ten
# leaves with a 102 ps edge, and its 38 registers came 30 ps after the rest.
# An ECO of a signed-off base resizes none of the base's tree cells.
if {$cts_balance::extracted && !$cts_balance::own_only} {
  set slew_limit 60.0
  set upsized [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set slow {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match balance_delay* [$inst getName]] || ![regexp {^((BUF|INV)x[0-9a-z]+)_(.*)$} $master -> size kind suffix]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [sta::db_to_sta_pin $iterm]
        }
      }
      if {$output eq "" || ![sta::is_clock $output]} {
        continue
      }
      set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
      if {$slew <= $slew_limit} {
        continue
      }
      foreach family $cts_balance::drives {
        set index [lsearch -exact $family $size]
        if {$index >= 0 && $index < [llength $family] - 1} {
          set stronger "[lindex $family [expr {$index + 1}]]_$suffix"
          if {[llength [get_lib_cells -quiet */$stronger]]} {
            lappend slow [list [$inst getName] $master $stronger $slew]
          }
        }
      }
    }
    if {[llength $slow] == 0} {
      break
    }
    foreach item $slow {
      lassign $item name weaker stronger slew
      set inst [[ord::get_db_block] findInst $name]
      $inst setDoNotTouch 0
      replace_cell [sta::db_inst_to_sta $inst] $stronger
      $inst setPlacementStatus PLACED
      dict set upsized $name 1
      puts [format "cts_balance: %s from %s to %s, output edge %.1f ps" $name $weaker $stronger $slew]
    }
  }
  puts "cts_balance: [dict size $upsized] tree cells with an edge over $slew_limit ps given a stronger drive"
}

# ============================================================================
# Balance
# ============================================================================

set cell_list {}
dict for {group cells} $cts_balance::groups {
  lappend cell_list {*}$cells
}
cts_balance::refresh [lsort -unique $cell_list]
foreach slice $cts_balance::slices {
  cts_balance::refresh_slice $slice
}
set survey [cts_balance::survey]
cts_balance::report "before, worst [format %.2f [cts_balance::worst $survey]] of the limit" $survey

# Each step delays whatever the worst offset asks for: a slice clock pin
# where top registers are late against the slice, else the leaf of the
# earliest register of that group. A step is kept only where the worst
# share does not grow and the shares above the aim shrink. A step taken
# back is not tried again until another one is kept.
set added {}
set removed {}
set resized {}
set refused [dict create]
set chain [dict create]
set tries 0
while {[llength $added] < $cts_balance::max_steps && $tries < $cts_balance::max_tries} {
  set worst [cts_balance::worst $survey]
  set excess [cts_balance::excess $survey]
  if {$excess <= 1e-6} {
    break
  }

  # Candidates, worst first
  set candidates {}
  foreach entry $survey {
    lassign $entry group scene limit low high
    lassign $group kind name
    # A late register behind a delay that an earlier step added: the
    # delay comes out
    if {[lindex $high 0] > -[lindex $low 0]} {
      set delay [cts_balance::delay_ahead_of [lindex $high 1]]
      if {$delay ne "" && $cts_balance::own_only && [get_full_name $delay] ni $added} {
        set delay ""
      }
      if {$delay ne ""} {
        lappend candidates [list [expr {[lindex $high 0] / $limit + 0.0005}] out [get_full_name $delay]]
      }
    }

    # The latest register of the spread: its slowest tree stage gets a
    # stronger drive, on the routed layout only, where the stage delays
    # are the extracted ones (not in an ECO of a signed-off base)
    if {$kind eq "spread" && $cts_balance::extracted && !$cts_balance::own_only} {
      set stage [cts_balance::slowest_stage [lindex $high 1]]
      if {$stage ne ""} {
        lappend candidates [list [expr {-[lindex $low 0] / $limit + 0.0002}] size $stage]
      }
    }
    if {$kind eq "level" && [lindex $high 0] > -[lindex $low 0]} {
      lappend candidates [list [expr {[lindex $high 0] / $limit}] slice $name]
      continue
    }

    # Top registers early against a slice behind a delay at its clock pin:
    # that delay comes out
    if {$kind eq "level"} {
      set delay [cts_balance::delay_ahead_of $name]
      if {$delay ne "" && $cts_balance::own_only && [get_full_name $delay] ni $added} {
        set delay ""
      }
      if {$delay ne ""} {
        lappend candidates [list [expr {-[lindex $low 0] / $limit + 0.0005}] out [get_full_name $delay]]
      }
    }
    set share [expr {max(-[lindex $low 0], [lindex $high 0]) / $limit}]
    set leaf [cts_balance::leaf_of [lindex $low 1]]
    if {$leaf ne ""} {
      lappend candidates [list $share leaf [get_full_name $leaf]]
    }
    # Late registers in a port group: the earliest registers move the mean
    if {$kind eq "ports" && [lindex $high 0] > -[lindex $low 0]} {
      set cells [dict get $cts_balance::groups $group]
      set early [lsort -real -index 1 [lmap cell $cells {list $cell [dict get $cts_balance::time $cell $scene]}]]
      foreach item [lrange $early 0 40] {
        set leaf [cts_balance::leaf_of [lindex $item 0]]
        if {$leaf ne ""} {
          lappend candidates [list [expr {$share - 0.001}] leaf [get_full_name $leaf]]
        }
      }
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set kept 0
  foreach candidate $candidates {
    lassign $candidate share kind name
    set key [expr {$kind eq "size" ? [lindex $name 0] : $name}]
    if {[dict exists $refused $key]} {
      continue
    }
    if {[dict exists $chain $name] && [dict get $chain $name] >= $cts_balance::max_chain} {
      continue
    }
    incr tries
    if {$kind eq "size"} {
      lassign $name inst_name weaker stronger
      cts_balance::resize $inst_name $stronger
    } elseif {$kind eq "out"} {
      set record [cts_balance::take_out [get_cells $name]]
      if {$record eq ""} {
        dict set refused $name 1
        continue
      }
    } elseif {$kind eq "slice"} {
      set buffer [cts_balance::delay_slice $name]
    } else {
      set buffer [cts_balance::delay_leaf [get_cells $name]]
    }
    set next [cts_balance::survey]
    if {[cts_balance::worst $next] > $worst + 1e-6 || [cts_balance::excess $next] > $excess - 1e-6} {
      if {$kind eq "size"} {
        cts_balance::resize $inst_name $weaker
      } elseif {$kind eq "out"} {
        set again [cts_balance::put_back $record]
        set index [lsearch -exact $added $name]
        if {$index >= 0} {
          set added [lreplace $added $index $index $again]
        }
      } else {
        cts_balance::undo $buffer
        cts_balance::refresh_from $cts_balance::touched
      }
      dict set refused $key 1
      if {$tries >= $cts_balance::max_tries} {
        break
      }
      continue
    }
    if {$kind eq "size"} {
      puts [format "cts_balance: %s from %s to %s, worst %.3f to %.3f of the limit" $inst_name $weaker $stronger \
        $worst [cts_balance::worst $next]]
      lappend resized $inst_name
      set survey $next
      set refused [dict create]
      set kept 1
      break
    }
    if {$kind eq "out"} {
      puts [format "cts_balance: delay %s taken out, worst %.3f to %.3f of the limit" $name \
        $worst [cts_balance::worst $next]]
      lappend removed $name
      set added [lsearch -all -inline -not -exact $added $name]
      set survey $next
      set refused [dict create]
      set kept 1
      break
    }
    puts [format "cts_balance: delay ahead of %s %s, worst %.3f to %.3f of the limit" $kind $name \
      $worst [cts_balance::worst $next]]
    dict incr chain $name
    lappend added [get_full_name $buffer]
    set survey $next
    set refused [dict create]
    set kept 1
    break
  }
  if {!$kept} {
    break
  }
}

# ============================================================================
# Placement and result
# ============================================================================

foreach name $added {
  [sta::sta_to_db_inst [get_cells $name]] setDoNotTouch 1
}
detailed_placement
check_placement -verbose
cts_balance::parasitics

foreach cell [lsort -unique $cell_list] {
  cts_balance::refresh [list $cell]
}
foreach slice $cts_balance::slices {
  cts_balance::refresh_slice $slice
}
set survey [cts_balance::survey]
cts_balance::report "after [llength $added] delay buffers on [dict size $chain] leaves and\
  slice pins, [llength $removed] taken out and [llength [lsort -unique $resized]] tree cells resized in $tries tries, worst [format %.2f [cts_balance::worst $survey]]\
  of the limit" $survey
