# ----------------------------------------------------------------------------
# clock_roles.tcl  The top's registers by timing role, their clock arrivals
#                  and the worst paths between the roles
# ----------------------------------------------------------------------------
#
# One corner a session, on the top's database with the slices' timing views,
# with the environment:
#   ROLES_CORNER   SS or FF, the corner of ROLES_LIBS and ROLES_SPEF
#   ROLES_MODE     constraint mode (func)
#   ROLES_LIBS     cell, table and slice Liberty of that corner
#   ROLES_ODB      the top's database
#   ROLES_SPEF     its extracted parasitics
#   ROLES_SDC      its constraints
#   ROLES_REPORT   the report written
#   ROLES_PATHS    worst paths kept for each pair of roles (default 2,000
#                  per launching role)
#
# The groups are found by query: registers whose data reach a slice's
# inputs or come from its outputs, registers on the paths of each port
# interface, the registers behind each clock gate, and the response gather
# and request hash by their instance names. A register may stand in several
# groups. For the paths between groups each register takes one primary
# role, in the order: slice-facing, port, gated status lookup, gather,
# hash, other.
#
# The script reports and does not judge: it exits 1 only where an input is
# missing, the design does not link, a group that must exist is empty or a
# report line cannot be formed.

set corner $::env(ROLES_CORNER)
set mode   [expr {[info exists ::env(ROLES_MODE)] ? $::env(ROLES_MODE) : "func"}]
set keep   [expr {[info exists ::env(ROLES_PATHS)] ? $::env(ROLES_PATHS) : 2000}]

proc fail {message} {
  puts "clock roles: FAIL $message"
  exit 1
}

set inputs [concat $::env(ROLES_LIBS) $::env(ROLES_ODB) $::env(ROLES_SPEF) $::env(ROLES_SDC)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}

foreach library $::env(ROLES_LIBS) {
  read_liberty $library
}
if {[catch {read_db $::env(ROLES_ODB)} result]} {
  fail "database: $result"
}
read_spef $::env(ROLES_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(ROLES_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# ============================================================================
# Registers and their clock pins
# ============================================================================

proc owner {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

# Edge-triggered registers of the top; macros and clock gates are no
# registers here
set pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set pin_of [get_full_name $cell] $pin
  }
}
puts "clock roles: [dict size $pin_of] registers"

proc registers_of_pins {pins} {
  global pin_of
  set found [dict create]
  foreach pin $pins {
    set cell [owner [get_full_name $pin]]
    if {[dict exists $pin_of $cell]} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

# Registers whose outputs reach the pins, and registers that the pins reach
# at a data input (reset and set pins aside)
proc launching {to} {
  registers_of_pins [get_fanin -to $to -startpoints_only]
}
proc capturing {from} {
  set pins {}
  foreach pin [get_fanout -from $from -endpoints_only] {
    if {[lindex [split [get_full_name $pin] /] end] ni {RESETN SETN}} {
      lappend pins $pin
    }
  }
  registers_of_pins $pins
}

# ============================================================================
# Groups
# ============================================================================

set groups [dict create]
set order {}
proc add_group {name cells} {
  global groups order
  if {[llength $cells] == 0} {
    fail "group '$name' is empty"
  }
  dict set groups $name [lsort -unique $cells]
  lappend order $name
}

# Slice-facing registers, split by direction
set slices {}
foreach cell [get_cells -filter "ref_name == mvcc_slice" *] {
  lappend slices [get_full_name $cell]
}
if {[llength $slices] != 4} {
  fail "expected four slices, found [llength $slices]"
}
set index 0
foreach slice $slices {
  set ins {}
  set outs {}
  foreach pin [get_pins $slice/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend ins $pin
    } else {
      lappend outs $pin
    }
  }
  add_group "slice$index launch" [launching $ins]
  add_group "slice$index capture" [capturing $outs]
  incr index
}

# Port registers of each interface, by the port name's prefix. The clock,
# reset, scan and forwarded clock ports carry no interface data.
set interfaces [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk clk_axi} || [string match rst_* $name] || [string match scan_* $name]} {
    continue
  }
  dict lappend interfaces [lindex [split $name _] 0] $port
}
foreach interface [lsort [dict keys $interfaces]] {
  set ins {}
  set outs {}
  foreach port [dict get $interfaces $interface] {
    if {[get_property $port direction] eq "input"} {
      lappend ins $port
    } else {
      lappend outs $port
    }
  }
  set cells {}
  if {[llength $ins]} {
    set cells [concat $cells [capturing $ins]]
  }
  if {[llength $outs]} {
    set cells [concat $cells [launching $outs]]
  }
  add_group "port $interface" $cells
}

# Registers behind each clock gate, through the gate's buffers
proc behind_gate {gate} {
  global pin_of
  set cells {}
  set front [list [sta::sta_to_db_inst $gate]]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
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
          } elseif {![[$load_inst getMaster] isBlock] && [regexp {^(BUF|INV|HB|CKBUF)} [[$load_inst getMaster] getName]]} {
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  lsort -unique $cells
}
set gates [lsort [lmap cell [get_cells -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
set lookup_gates [lsearch -all -inline $gates u_status_table.g_lookup*]
if {[llength $lookup_gates] == 0} {
  fail "no clock gate of the status table's lookup words"
}
# A gate and the copies that the layout made of it in the regions of its
# registers count as one
set behind [dict create]
foreach gate $lookup_gates {
  regexp {g_lookup\[(\d+)\]} $gate -> lane
  dict lappend behind $lane {*}[behind_gate [get_cells $gate]]
}
foreach lane [lsort -integer [dict keys $behind]] {
  add_group "lookup gate $lane" [dict get $behind $lane]
}

# Response gather and request hash by name
add_group "gather" [lsearch -all -inline [dict keys $pin_of] u_rsp_gather.*]
add_group "hash" [lsearch -all -inline -regexp [dict keys $pin_of] {^u_lane[01]\.hash_}]

# Primary role of each register
set role [dict create]
foreach group $order {
  set rank [switch -glob -- $group {
    "slice*" {expr 0}
    "port *" {expr 1}
    "lookup*" {expr 2}
    "gather" {expr 3}
    "hash" {expr 4}
  }]
  foreach cell [dict get $groups $group] {
    if {![dict exists $role $cell] || [lindex [dict get $role $cell] 1] > $rank} {
      dict set role $cell [list $group $rank]
    }
  }
}
set others {}
dict for {cell pin} $pin_of {
  if {![dict exists $role $cell]} {
    dict set role $cell [list other 5]
    lappend others $cell
  }
}
dict set groups other $others
lappend order other

# ============================================================================
# Clock arrivals and what lies ahead of each register
# ============================================================================

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Cells of the clock path from the register back to the port: buffers and
# inverters of the tree, delay buffers that the balance added, clock gates
proc clock_path {cell} {
  global pin_of
  set path {}
  set net [[sta::sta_to_db_pin [dict get $pin_of $cell]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $path
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set inst [$driver getInst]
    lappend path $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getMTerm] ne "NULL"
            && [[$iterm getMTerm] getName] in {A CLK}} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $path
}

set report [open $::env(ROLES_REPORT) w]
puts $report "clock roles: corner $corner, mode $mode, period [format %.1f $period] ps"
puts $report "database $::env(ROLES_ODB)"
puts $report ""
puts $report [format "%-20s %6s %8s %8s %8s %7s  %-14s %-9s %s" group registers first mean last spread \
  "balance delays" "tree depth" gates]
foreach group $order {
  set cells [dict get $groups $group]
  set early ""
  set late ""
  set sum 0.0
  set delays [dict create]
  set depth_low ""
  set depth_high ""
  set gate_names [dict create]
  foreach cell $cells {
    set pin [dict get $pin_of $cell]
    set time [expr {([arrival $pin min] + [arrival $pin max]) / 2.0}]
    set sum [expr {$sum + $time}]
    if {$early eq "" || $time < $early} {set early $time}
    if {$late eq "" || $time > $late} {set late $time}
    set count 0
    set path [clock_path $cell]
    foreach inst $path {
      set name [$inst getName]
      if {[string match balance_delay* $name]} {
        incr count
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_names [regsub {\.u_cell(_r\d+)?$} [get_full_name [sta::db_inst_to_sta $inst]] ""] 1
      }
    }
    dict incr delays $count
    set depth [llength $path]
    if {$depth_low eq "" || $depth < $depth_low} {set depth_low $depth}
    if {$depth_high eq "" || $depth > $depth_high} {set depth_high $depth}
  }
  set delay_text [join [lmap n [lsort -integer [dict keys $delays]] {format "%dx%d" $n [dict get $delays $n]}] " "]
  set gate_list [dict keys $gate_names]
  set gate_text [expr {[llength $gate_list] == 0 ? "none" : [llength $gate_list] > 3 ?
    "[llength $gate_list] gates, e.g. [lindex $gate_list 0]" : [join $gate_list ", "]}]
  puts $report [format "%-20s %6d %8.1f %8.1f %8.1f %7.1f  %-14s %-9s %s" $group [llength $cells] \
    $early [expr {$sum / [llength $cells]}] $late [expr {$late - $early}] $delay_text "$depth_low-$depth_high" $gate_text]
}
puts $report ""
puts $report "arrivals: each register's mean of its early and late rising clock arrival, derates included"
puts $report "balance delays: NxM means M registers with N delay buffers ahead of them"
puts $report "tree depth: cells between the clock port and the register, gates included"

# Slice clock pins: arrival at the pin, and the slice's own insertion comes
# on top of it inside the slice
puts $report ""
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  set delays 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match balance_delay* [$inst getName]]} {incr delays}
    lappend path $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set net [$iterm getNet]}
    }
  }
  puts $report [format "slice clock pin %-20s early %7.1f late %7.1f, %d cells ahead, %d balance delays" \
    $slice [arrival $pin min] [arrival $pin max] [llength $path] $delays]
}

# ============================================================================
# Worst paths between the roles
# ============================================================================

# For each primary role, the worst paths launched from its registers, each
# endpoint once; the worst path of each pair of roles is kept. The slices
# launch from their clock pins through their views.
set launchers [dict create]
dict for {cell entry} $role {
  dict lappend launchers [lindex $entry 0] [dict get $pin_of $cell]
}
foreach slice $slices {
  dict set launchers "$slice view" [list [get_pins $slice/clk]]
}

proc end_role {pin} {
  global role
  set cell [owner [get_full_name $pin]]
  if {[dict exists $role $cell]} {
    return [lindex [dict get $role $cell] 0]
  }
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return "output port"
  }
  if {$cell ne "" && [get_property [get_cells $cell] ref_name] eq "mvcc_slice"} {
    return "$cell view"
  }
  return "other endpoint"
}

foreach {kind side} {setup max hold min} {
  set worst [dict create]
  dict for {launch pins} $launchers {
    set paths [find_timing_paths -from $pins -path_delay $side -group_path_count $keep \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set end [get_property $path endpoint]
      set pair [list $launch [end_role $end]]
      set slack [get_property $path slack]
      if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
        dict set worst $pair [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
      }
    }
  }
  puts $report ""
  puts $report "worst $kind paths between roles ([expr {$side eq "max" ? "late launch, early capture" : "early launch, late capture"}] clock arrivals, ps)"
  puts $report [format "%-22s %-22s %8s %8s %8s  %s" launch capture slack "launch" "capture" "path"]
  set rows {}
  dict for {pair entry} $worst {
    lappend rows [concat $pair $entry]
  }
  set count 0
  foreach row [lsort -real -index 2 $rows] {
    lassign $row launch capture slack start end
    set start_cell [owner $start]
    set end_cell [owner $end]
    set launch_time "-"
    set capture_time "-"
    set launch_side [expr {$side eq "max" ? "max" : "min"}]
    set capture_side [expr {$side eq "max" ? "min" : "max"}]
    if {[dict exists $pin_of $start_cell]} {
      set launch_time [format %.1f [arrival [dict get $pin_of $start_cell] $launch_side]]
    } elseif {[llength [get_pins -quiet $start_cell/clk]]} {
      set launch_time [format %.1f [arrival [get_pins $start_cell/clk] $launch_side]]
    }
    if {[dict exists $pin_of $end_cell]} {
      set capture_time [format %.1f [arrival [dict get $pin_of $end_cell] $capture_side]]
    } elseif {[llength [get_pins -quiet $end_cell/clk]]} {
      set capture_time [format %.1f [arrival [get_pins $end_cell/clk] $capture_side]]
    }
    puts $report [format "%-22s %-22s %8.1f %8s %8s  %s -> %s" $launch $capture $slack \
      $launch_time $capture_time $start $end]
    incr count
  }
  if {$count == 0} {
    fail "no $kind path between the roles"
  }
}

# ============================================================================
# Clock nets by role, for the picture
# ============================================================================

# A leaf net takes the role of its registers (slice-facing, port or core);
# a net behind a clock gate above the leaves is gated, a net driving a
# slice's clock pin or a balance delay is a slice branch, and the rest of
# the ungated tree is the trunk
if {[info exists ::env(ROLES_NETS)]} {
  set kinds [dict create]
  dict for {cell pin} $pin_of {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set kind [lindex [dict get $role $cell] 0]
    set kind [switch -glob -- $kind {
      "slice*" {expr {"slice-facing"}}
      "port *" {expr {"port"}}
      default {expr {"core"}}
    }]
    dict set kinds [$net getName] $kind 1
  }
  set nets [open $::env(ROLES_NETS) w]
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $driver]]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $kinds $name]} {
      set found [dict keys [dict get $kinds $name]]
      set kind [expr {[llength $found] == 1 ? [lindex $found 0] : "core"}]
    } else {
      set kind trunk
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "mvcc_slice"} {
          set kind slice-pin
        }
      }
      if {[string match balance_delay* [[$driver getInst] getName]]} {
        set kind slice-pin
      }
      # Behind a gate: the net's driver is a gate or sits below one
      set inst [$driver getInst]
      for {set depth 0} {$depth < 32 && $kind eq "trunk"} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set kind gated
          break
        }
        set up "NULL"
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            set up [[$iterm getNet] getFirstOutput]
          }
        }
        if {$up eq "NULL"} {
          break
        }
        set inst [$up getInst]
      }
    }
    puts $nets "$name $kind"
  }
  close $nets
}

# Register skew over the timed pairs, as the timer reports it
puts $report ""
puts $report "timer's clock skew report, setup:"
close $report
with_output_to_variable skew {report_clock_skew -setup -digits 1}
set report [open $::env(ROLES_REPORT) a]
puts $report $skew
close $report
puts "clock roles: report written to $::env(ROLES_REPORT)"
exit 0
