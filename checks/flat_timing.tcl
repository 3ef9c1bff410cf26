# ----------------------------------------------------------------------------
# flat_timing.tcl  Slack of the top with its slices read flat
# ----------------------------------------------------------------------------
#
# One mode and one corner a session, with the environment:
#   FLAT_MODE           func or shift
#   FLAT_CORNER         SS or FF, the corner of FLAT_LIBS and of the SPEFs
#   FLAT_LIBS           cell and macro Liberty of that corner
#   FLAT_TOP_NETLIST    the top's final netlist
#   FLAT_TOP_SPEF       the top's extracted parasitics
#   FLAT_SLICE_NETLIST  the slice's final netlist, read as a module
#   FLAT_SLICE_SPEF     the slice's extracted parasitics
#   FLAT_SDC            the top's constraints
#   FLAT_TYPICAL_ONLY   the slice's macros, which have a typical view only
#   FLAT_MACROS         every macro of both levels
#   FLAT_TOP_FIGURES    the top's own timing report of this corner
#   FLAT_SLICE_FIGURES  the slice's own timing report of this corner
#   FLAT_SLICES         number of slice instances expected
#   FLAT_PATHS          file for the worst paths in full
#   FLAT_PENDING        list of excused misses

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag    $mode/$corner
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
  global failures mode corner
  puts "flat timing $mode $corner: $failures failed"
  if {$failures == 0} {
    exit 0
  }
  if {[file exists $::env(FLAT_PENDING)]} {
    set pending [open $::env(FLAT_PENDING)]
    set listed [regexp -line {^flat_timing\s} [read $pending]]
    close $pending
    if {$listed} {
      puts "flat timing $mode $corner: listed in signoff/pending"
      exit 0
    }
  }
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
  $::env(FLAT_TOP_FIGURES) $::env(FLAT_SLICE_FIGURES)]
set missing {}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
check inputs [expr {[llength $missing] == 0}] "[llength $inputs] files, missing or empty: [llength $missing] $missing"
if {[llength $missing]} {
  finish
}

# ============================================================================
# Netlists, linked through the slice module
# ============================================================================

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# Without LEF the design links from Liberty alone, and a cell that no
# Liberty file holds makes the link fail rather than leave an empty box
set linked 0
if {[catch {link_design -hier -no_black_boxes mvcc_engine} result]} {
  puts "flat timing: link error: $result"
} else {
  set linked [expr {$result eq "1"}]
}
set slices {}
if {$linked} {
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "mvcc_slice"} {
      lappend slices [get_full_name $cell]
    }
  }
}
check link [expr {$linked && [llength $slices] == $::env(FLAT_SLICES)}] \
  "linked $linked, slice instances [llength $slices] of $::env(FLAT_SLICES): $slices"
if {!$linked || [llength $slices] == 0} {
  finish
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# A driver without a load has no wire and no SPEF entry, so only drivers
# that reach a pin are held against the annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  check annotation 0 "report not parsed: [string range $annotation 0 200]"
} else {
  set loaded {}
  set floating 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set others 0
    if {$net ne ""} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$net eq "" || $others > 0} {
      lappend loaded $name
    } else {
      incr floating
    }
  }
  check annotation [expr {[llength $loaded] == 0 && $partial == 0}] \
    "$unannotated drivers without parasitics ($floating of them drive no pin), $partial in part,\
     with loads [llength $loaded] [lrange $loaded 0 4]"
}

# ============================================================================
# Constraints of the mode
# ============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages [list source $::env(FLAT_SDC)]} result]} {
  check constraints 0 "error in [file tail $::env(FLAT_SDC)]: $result"
  finish
}
set warnings [regexp -all -line {^\[WARNING} $messages]
check constraints 1 "[file tail $::env(FLAT_SDC)] read in mode $mode, $warnings warnings"
if {$warnings} {
  puts $messages
}

# The top's constraints derate only its own macros. The slice's macros get
# the slice's 10% here, as its constraints give it.
set typical {}
foreach macro $::env(FLAT_TYPICAL_ONLY) {
  set typical [concat $typical [get_lib_cells -quiet */$macro]]
}
check derates [expr {[llength $typical] == [llength $::env(FLAT_TYPICAL_ONLY)]}] \
  "10% on [llength $typical] typical-only macros of [llength $::env(FLAT_TYPICAL_ONLY)]"
if {[llength $typical]} {
  set_timing_derate -early -cell_delay 0.90 $typical
  set_timing_derate -late  -cell_delay 1.10 $typical
}

set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================

# No path at all gives an infinite slack, which is no pass
set figures [dict create]
foreach {kind side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures $kind [list $wns $tns]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    check $kind/$tag 0 "no constrained path (wns $wns)"
  } else {
    puts [format "CHECK %s/%s INFO all paths, port paths included: wns %.1f ps, tns %.1f ps" $kind $tag $wns $tns]
  }
}

# Worst endpoints of each group, and the worst paths in full
foreach side {max min} {
  with_output_to_variable ends [list report_checks -path_delay $side -group_path_count 3 -format end -digits 1]
  puts $ends
}
set paths [open $::env(FLAT_PATHS) w]
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1]
  puts $paths $text
}
close $paths

# Worst slack of the paths that report_checks finds with the given options
proc worst_slack {side options} {
  with_output_to_variable text [concat report_checks -path_delay $side -format end -digits 1 $options]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Paths across the slices' pins
set boundary {}
foreach slice $slices {
  set boundary [concat $boundary [get_pins -filter "direction != internal" $slice/*]]
}
foreach {kind side} {setup max hold min} {
  set worst [worst_slack $side [list -through $boundary]]
  if {$worst eq ""} {
    check $kind/$tag/boundary 0 "no path through the [llength $boundary] slice pins was reported"
  } else {
    check $kind/$tag/boundary [expr {$worst >= 0}] "worst slack $worst ps through the slice pins"
  }
}

# The port budgets count from the mean clock arrival at the registers. Read
# flat, that mean takes in the slices' registers and moves every budget
# (below), so port paths are shown but judged by sign-off at the top alone.
# The check covers the paths that start and end at registers or macros.
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach macro $::env(FLAT_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    set starts [concat $starts [get_pins -quiet [get_full_name $cell]/clk]]
    set ends [concat $ends [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
foreach {kind side} {setup max hold min} {
  set from_ports [worst_slack $side [list -from [all_inputs]]]
  set to_ports [worst_slack $side [list -to [all_outputs]]]
  set internal [worst_slack $side [list -from $starts -to $ends]]
  puts "CHECK paths/$kind INFO $tag worst slack from input ports '$from_ports' ps, to output ports '$to_ports' ps"
  if {$internal eq ""} {
    check $kind/$tag 0 "no path between registers and macros was reported"
  } else {
    check $kind/$tag [expr {$internal >= 0}] "worst slack $internal ps between registers and macros of both levels"
  }
}

# Pins inside a slice belong to the slice
proc level_of {name} {
  global slices
  foreach slice $slices {
    if {[string first "$slice/" $name] == 0} {
      return slice
    }
  }
  return top
}

# The port budgets count from the mean clock arrival at every register of
# the design that is timed, which here takes in the slices' registers too
foreach clock [all_clocks] {
  set sums [dict create top {0 0.0} slice {0 0.0}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set level [level_of [get_full_name $pin]]
    lassign [dict get $sums $level] count total
    dict set sums $level [list [incr count] [expr {$total + ($early + $late) / 2.0}]]
  }
  lassign [dict get $sums top] top_count top_total
  lassign [dict get $sums slice] slice_count slice_total
  if {$top_count + $slice_count == 0} {
    continue
  }
  puts [format "CHECK reference/%s INFO %s mean clock arrival %.1f ps at %d registers of the top, %.1f ps at all %d" \
    [get_name $clock] $tag [expr {$top_count ? $top_total / $top_count : 0.0}] $top_count \
    [expr {($top_total + $slice_total) / ($top_count + $slice_count)}] [expr {$top_count + $slice_count}]]
}

# ============================================================================
# Against each level's own figures
# ============================================================================

# Endpoints inside a slice count for the slice, the others for the top:
# register data pins, macro inputs and output ports

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach macro $::env(FLAT_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    set endpoints [concat $endpoints [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
set by_level [dict create]
foreach level {top slice} {
  foreach kind {setup hold} {
    dict set by_level $level $kind [list 1e30 0.0]
  }
}
foreach pin $endpoints {
  set level [level_of [get_full_name $pin]]
  foreach {kind property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    lassign [dict get $by_level $level $kind] wns tns
    dict set by_level $level $kind [list [expr {min($wns, $slack)}] [expr {$tns + min($slack, 0.0)}]]
  }
}

# The levels' own figures come from the layout flow's mode, with each slice
# as its timing view in the top, so they are shown, not held against
proc level_figures {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set found [dict create]
  foreach kind {setup hold} {
    if {[regexp -line "^$kind +wns (-?\[0-9.\]+) ps, tns (-?\[0-9.\]+) ps" $text -> wns tns]} {
      dict set found $kind [list $wns $tns]
    }
  }
  return $found
}

foreach {level file} [list top $::env(FLAT_TOP_FIGURES) slice $::env(FLAT_SLICE_FIGURES)] {
  set own [level_figures $file]
  if {[dict size $own] != 2} {
    check figures/$level 0 "no setup or hold line in $file"
    continue
  }
  foreach kind {setup hold} {
    lassign [dict get $own $kind] own_wns own_tns
    lassign [dict get $by_level $level $kind] flat_wns flat_tns
    if {$flat_wns > 1e6} {
      check compare/$level/$kind 0 "no timed endpoint of the $level in the flat session"
      continue
    }
    puts [format "CHECK compare/%s/%s INFO %s at the %s's endpoints wns %.1f ps flat, %.1f ps in its own report (%+.1f ps), tns %.1f ps flat, %.1f ps own" \
      $level $kind $tag $level $flat_wns $own_wns [expr {$flat_wns - $own_wns}] $flat_tns $own_tns]
  }
}

finish
