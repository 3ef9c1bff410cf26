# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after placement
# ----------------------------------------------------------------------------

# The flops are cut into one band of equal count for each chain, by height.
# Each chain runs west to east through its band in columns, up one column
# and down the next, from scan_in[i] to scan_out[i].

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set column_width [expr {round(8.0 * $unit)}]

set inputs  $::env(SCAN_INPUTS)
set outputs $::env(SCAN_OUTPUTS)
set chains  [llength $inputs]
if {$chains != [llength $outputs] || $chains == 0} {
  error "scan_stitch: SCAN_INPUTS and SCAN_OUTPUTS differ in length"
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# ============================================================================
# Scan flops by place
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: $name is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# ============================================================================
# Chain order
# ============================================================================

set flops [lsort -integer -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend band [list $inst $column $height]
  }
  # lsort is stable, so the column sort keeps the order by height
  set band [lsort -integer -index 2 $band]
  set band [lsort -integer -index 1 $band]
  lappend orders [lmap flop $band {lindex $flop 0}]
}

# ============================================================================
# Wiring
# ============================================================================

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, and the tie cells go with it
proc free_port {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return $term
  }
  $term disconnect
  if {[llength [$net getBTerms]] == 0} {
    set others {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        lappend others [$iterm getInst]
      } else {
        set others {}
        break
      }
    }
    if {[llength $others] == [llength [$net getITerms]]} {
      foreach tie $others {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  return $term
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net $block [lindex $inputs $chain]]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $block $inst]
  }
  set term [free_port $block [lindex $outputs $chain]]
  $term connect $previous

  puts "scan_stitch: chain $chain [lindex $inputs $chain] to [lindex $outputs $chain], [llength $order] flops"
  puts $report "chain $chain [lindex $inputs $chain] [lindex $outputs $chain] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
