# ----------------------------------------------------------------------------
# eco_apply.tcl  Changed cones patched into a routed database
# ----------------------------------------------------------------------------

# Reads the base's routed database and the edits of eco_cones.py, adds the
# new cones and flip-flops, moves the changed endpoints onto them, removes
# the gates left dead, places only the new cells, hangs each new flip-flop
# on a clock leaf and a scan chain, and routes the changed nets again.

read_db $::env(ECO_BASE)
source $::env(ECO_EDITS)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_LAYER_ADJUSTMENT)] && $::env(ECO_LAYER_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)
}

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
set start_insts [llength [$block getInsts]]

# Nets whose pins change are rerouted
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_apply: no master $name"
  }
  return $master
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "eco_apply: no net $name in the base"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name in the base"
  }
  return $inst
}

proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_apply: no pin $pin on [$inst getName]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net_name eq "1'b0" || $net_name eq "1'b1"} {
    error "eco_apply: constant on [$inst getName]/$pin"
  }
  set net [net_of $net_name]
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental

# ============================================================================
# New gates and flip-flops
# ============================================================================

set new_insts {}
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [master_of $master] $name]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend new_insts $inst
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master d_net qn_net clock_source
  regsub {^DFFHQN} $master SDFH scan_master
  # The database keeps the brackets of a register's name escaped, as the
  # base's registers have them, so that DEF readers take no bus index
  set inst [odb::dbInst_create $block [master_of $scan_master] [string map {[ \\[ ] \\]} $name]]
  connect $inst D $d_net
  connect $inst QN $qn_net
  lappend new_insts $inst
  lappend new_flops [list $inst $clock_source]
}
# SI joins the flop's own QN net until the chains are stitched
foreach flop $new_flops {
  set inst [lindex $flop 0]
  set si [$inst findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
}

# ============================================================================
# Changed endpoints
# ============================================================================

set moved_endpoints 0
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net
  if {$name eq "PORT"} {
    set bterm [$block findBTerm $pin]
    set driver {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set iterm [$driver findITerm A]
  } else {
    set iterm [[inst_of $name] findITerm $pin]
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $net]
  touch [$iterm getNet]
  incr moved_endpoints
}

# ============================================================================
# Dead gates
# ============================================================================

# A gate whose outputs reach no pin is removed, and so on back through its
# cone. Flip-flops, clock gates, macros, taps and the clock tree stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDFH|DFFH|ICG|TAPCELL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set candidates {}
foreach inst [$block getInsts] {
  lappend candidates [$inst getName]
}
while {[llength $candidates] > 0} {
  set next [dict create]
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        dict set next [[$iterm getInst] getName] 1
      }
    }
  }
  set candidates [dict keys $next]
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# A trial of the edits alone writes the netlist and stops
if {[info exists ::env(ECO_NETLIST)]} {
  foreach flop $new_flops {
    lassign $flop inst source
    [$inst findITerm SE] connect $scan_enable
    if {$source eq "port"} {
      [$inst findITerm CLK] connect [[$block findBTerm $::env(ECO_CLOCK_PORT)] getNet]
    } else {
      [$inst findITerm CLK] connect [[[inst_of $source] findITerm GCLK] getNet]
    }
  }
  write_verilog $::env(ECO_NETLIST)
  puts "eco_apply: [llength $new_insts] cells added, [llength $removed] removed, netlist written"
  exit 0
}

# ============================================================================
# Timing views
# ============================================================================

# Loaded ahead of the placement, whose global step can weigh the nets of
# the new cones by their slack
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
source $::env(ECO_RC)
set ::clock_tree_built 1
source $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the placed cells it connects to,
# which new cells reach through each other in a few passes
proc centre {inst {fanout_limit 16}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $new_insts
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set point [centre $inst]
    if {$point eq {} && $pass >= 10} {
      set point [centre $inst 1000000]
    }
    if {$point eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco_apply: [llength $unplaced] new cells reach no placed cell"
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells are spread by the global placer from those places, around
# the locked base, so that they take free room rather than the nearest
# Only the new gates are sized and buffered, in placement and in repair:
# the base's cells keep their masters, so that what the patch does not
# change keeps its timing
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_cell_*]
if {[info exists ::env(ECO_GLOBAL_PLACE)] && $::env(ECO_GLOBAL_PLACE) ne ""} {
  global_placement -skip_initial_place -density $::env(ECO_GLOBAL_PLACE) -pad_left 1 -pad_right 1 \
    {*}[expr {[info exists ::env(ECO_GLOBAL_PLACE_ARGS)] ? $::env(ECO_GLOBAL_PLACE_ARGS) : {}}]
}
detailed_placement
check_placement -verbose
unset_dont_touch [get_cells *]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock leaves and scan chains of the new flip-flops
# ============================================================================

# The leaf nets of a clock source: nets that clock a flip-flop, reached
# from the source through buffers and inverters
proc clock_leaves {source_net} {
  set leaves {}
  set seen [dict create]
  set queue [list $source_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CLKBUF|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFFH)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flop 1
      }
    }
    if {$clocks_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc nearest {items x y} {
  set best {}
  set best_distance {}
  foreach item $items {
    lassign $item object item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return $best
}

# New flops of one clock source are grouped by place. A group takes a leaf
# buffer of its own, a copy of the nearest leaf's driver on the same parent
# net, so that it sits at the same level of the tree as its neighbours and
# no leaf of the base gains a long wire. A lone flop beside a leaf joins
# that leaf, as does every flop of a leaf that a clock gate drives.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set groups_of [dict create]
foreach flop $new_flops {
  lassign $flop inst source
  lassign [$inst getLocation] x y
  set groups {}
  if {[dict exists $groups_of $source]} {
    set groups [dict get $groups_of $source]
  }
  set chosen -1
  set index 0
  foreach group $groups {
    lassign $group group_x group_y members
    if {[llength $members] < $::env(ECO_CLOCK_GROUP)
        && abs($group_x - $x) + abs($group_y - $y) <= $::env(ECO_CLOCK_RADIUS) * 1000} {
      set chosen $index
      break
    }
    incr index
  }
  if {$chosen < 0} {
    lappend groups [list $x $y [list $inst]]
  } else {
    lassign [lindex $groups $chosen] group_x group_y members
    lappend members $inst
    set count [llength $members]
    set group_x [expr {$group_x + ($x - $group_x) / $count}]
    set group_y [expr {$group_y + ($y - $group_y) / $count}]
    lset groups $chosen [list $group_x $group_y $members]
  }
  dict set groups_of $source $groups
}

# Clock arrivals on the placed design, in ps
estimate_parasitics -placement
proc driver_arrival {iterm} {
  set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : 1e9}]
}
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ![string match eco_* [get_full_name $pin]]} {
    lappend arrivals $arrival
  }
}
set target_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "eco_apply: mean clock arrival of [llength $arrivals] register pins [format %.1f $target_arrival] ps"

set buffer_count 0
set new_clock_buffers {}
set leaf_loads [dict create]
set parent_loads [dict create]
dict for {source groups} $groups_of {
  if {$source eq "port"} {
    set source_net [[$block findBTerm $::env(ECO_CLOCK_PORT)] getNet]
  } else {
    set source_net [[[inst_of $source] findITerm GCLK] getNet]
  }
  set items {}
  foreach net [clock_leaves $source_net] {
    set point [driver_location $net]
    if {$point ne {}} {
      lappend items [list $net {*}$point]
    }
  }
  if {[llength $items] == 0} {
    error "eco_apply: no clock leaf under $source"
  }
  foreach group $groups {
    lassign $group x y members
    set leaf [nearest $items $x $y]
    set driver [leaf_driver $leaf]
    set buffered [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]
    lassign [driver_location $leaf] leaf_x leaf_y
    set near [expr {abs($leaf_x - $x) + abs($leaf_y - $y) <= $::env(ECO_CLOCK_RADIUS) * 1000}]
    set loads [expr {[dict exists $leaf_loads [$leaf getName]] ? [dict get $leaf_loads [$leaf getName]] : 0}]
    if {!$buffered || ($near && $loads + [llength $members] <= $::env(ECO_LEAF_LOADS))} {
      dict incr leaf_loads [$leaf getName] [llength $members]
      foreach inst $members {
        [$inst findITerm CLK] connect $leaf
        puts $report "clock [$inst getName] [$leaf getName]"
      }
      touch $leaf
      continue
    }
    # The new buffer hangs on a leaf near the group or on that leaf's parent,
    # whichever brings its flops nearest the mean clock arrival of the base's
    # registers. A parent must have a strong driver and takes one new buffer.
    set parent {}
    set best_error {}
    foreach item $items {
      lassign $item net item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance > 2 * $::env(ECO_CLOCK_RADIUS) * 1000} {
        continue
      }
      set net_driver [leaf_driver $net]
      if {![regexp {^BUFx([0-9]+)} [[[$net_driver getInst] getMaster] getName]]} {
        continue
      }
      set upper_net [[[$net_driver getInst] findITerm A] getNet]
      foreach candidate [list $net $upper_net] {
        set candidate_driver [leaf_driver $candidate]
        if {$candidate_driver eq {} || [dict exists $parent_loads [$candidate getName]]
            || ![regexp {^BUFx([0-9]+)} [[[$candidate_driver getInst] getMaster] getName] -> strength]
            || $strength < $::env(ECO_PARENT_STRENGTH)} {
          continue
        }
        set error [expr {abs([driver_arrival $candidate_driver] + $::env(ECO_CLOCK_BUFFER_DELAY) - $target_arrival)
                         + $distance * 1e-3 * $::env(ECO_CLOCK_PS_PER_UM)}]
        if {$best_error eq {} || $error < $best_error} {
          set best_error $error
          set parent $candidate
          set driver $net_driver
        }
      }
    }
    if {$parent eq {}} {
      set parent $leaf
    }
    dict set parent_loads [$parent getName] 1
    incr buffer_count
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] eco_clkbuf_$buffer_count]
    set net [odb::dbNet_create $block eco_clknet_$buffer_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $parent
    touch $net
    foreach inst $members {
      [$inst findITerm CLK] connect $net
      puts $report "clock [$inst getName] [$net getName] [[$buffer getMaster] getName] beside [$leaf getName]"
    }
    lappend new_clock_buffers $buffer
    lappend new_insts $buffer
  }
}

# The new leaf buffers are legalized with every other cell in place
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_clock_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend others $inst
  }
}
detailed_placement
foreach inst $others {
  $inst setPlacementStatus PLACED
}
puts "eco_apply: $buffer_count clock leaf buffers added for [llength $new_flops] new flops"

# A new flop goes into the chain right ahead of the nearest flop of the
# base: it takes over that flop's SI net, whatever buffers the link holds,
# and drives that SI from its own QN. Two links change for each new flop.
set chain_flops {}
foreach inst $locked {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend chain_flops [list $inst $x $y]
  }
}
set changed_links 0
foreach flop $new_flops {
  set inst [lindex $flop 0]
  lassign [$inst getLocation] x y
  set after [nearest $chain_flops $x $y]
  set after_si [$after findITerm SI]
  set link_net [$after_si getNet]
  set new_si [$inst findITerm SI]
  $new_si disconnect
  $new_si connect $link_net
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  $after_si disconnect
  $after_si connect [[$inst findITerm QN] getNet]
  touch $link_net
  incr changed_links 2
  lappend chain_flops [list $inst $x $y]
  puts $report "scan [$inst getName] -> [$after getName]"
}

# A trial of the placement alone stops ahead of the repair
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "placement"} {
  write_db $::env(ECO_OUTPUT).trial.odb
  exit 0
}

# ============================================================================
# Timing repair of the patched cones
# ============================================================================

# The copied cones are the new netlist's gates at their synthesized sizes.
# The touched nets are routed globally, and the repairs then run on the
# global routes, as in the flow's global route stage. Cells of the base
# that a repair resizes or buffers are listed in the report.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental


set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_cell_*]
# A level may hold the base's nets too, so that the repair buffers only nets
# that a new cell drives or reads and the rest keep their routed wires
set held_nets {}
if {[info exists ::env(ECO_HOLD_BASE_NETS)] && $::env(ECO_HOLD_BASE_NETS) ne ""} {
  set new_nets [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set new_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
estimate_parasitics -$::env(ECO_REPAIR_PARASITICS)
lassign $::env(ECO_MARGINS) setup_margin hold_margin
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# A second round may also size and buffer the base's cells, but only those
# on the worst path to each endpoint that still misses
set missing [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
if {[llength $missing] > 0 && $::env(ECO_REPAIR_BASE)} {
  set path_cells {}
  foreach path_end $missing {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend path_cells [$pin instance]
      }
    }
  }
  set path_cells [lsort -unique $path_cells]
  puts "eco_apply: [llength $missing] endpoints miss after the first repair, [llength $path_cells] cells on their paths"
  unset_dont_touch $path_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
unset_dont_touch [get_cells *]
foreach net $held_nets {
  $net setDoNotTouch 0
}

global_route -start_incremental
set changed_by_repair {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $now} {
    lappend changed_by_repair $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set repaired_base 0
foreach inst $changed_by_repair {
  if {[dict exists $before_repair [$inst getName]] && ![string match eco_* [$inst getName]]} {
    incr repaired_base
    puts $report "repaired [$inst getName] [dict get $before_repair [$inst getName]]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco_apply: [llength $changed_by_repair] cells added or changed by repair, $repaired_base of them the base's"
report_worst_slack -max
report_worst_slack -min

# A trial stops once the global routes and the repair are known
if {[info exists ::env(ECO_TRIAL)]} {
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
  write_db $::env(ECO_OUTPUT).trial.odb
  exit 0
}

# ============================================================================
# Record
# ============================================================================


# ============================================================================
# Routing of the touched nets
# ============================================================================

set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    incr rerouted
  }
}
# A net left without wires by any step above is touched once more, so that
# the incremental global route gives it a guide for the detailed router
proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
foreach net [unrouted_nets] {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_apply_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
set open_nets [llength [unrouted_nets]]
puts "eco_apply: $open_nets nets without wires after the detailed route"

puts $report "cells_added [llength $new_insts]"
puts $report "cells_removed [llength $removed]"
puts $report "endpoints_moved $moved_endpoints"
puts $report "scan_links_changed $changed_links"
puts $report "nets_rerouted $rerouted"
puts $report "nets_without_wires $open_nets"
foreach item $removed {
  puts $report "removed [lindex $item 0] [lindex $item 1]"
}
close $report
set touched [open $::env(ECO_TOUCHED) w]
puts $touched [join [dict keys $touched_nets] \n]
close $touched
puts "eco_apply: [llength $new_insts] cells added, [llength $removed] removed, $moved_endpoints endpoints moved, $rerouted nets rerouted"
write_db $::env(ECO_OUTPUT)
if {[info exists ::env(ECO_DEF)]} {
  write_def $::env(ECO_DEF)
}
