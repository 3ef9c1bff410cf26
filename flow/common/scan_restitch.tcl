# ----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# Chains stitched by location alone ran from one gated clock branch to
# another on two links in three, and such a link needs hold buffers for the
# skew between the branches. Once the tree stands, each chain keeps its
# flops but visits them leaf by leaf: the flops of one leaf net in a row,
# nearest first, and the leaves in columns, up one and down the next.

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set column_width [expr {round(16.0 * $unit)}]
set chain_report $::env(REPORTS_DIR)/scan_chains.txt

# ============================================================================
# Chains as stitched after placement
# ============================================================================

set headers {}
set members [dict create]
set stream [open $chain_report r]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index input output length]} {
    lappend headers [list $input $output $length]
    dict set members [llength $headers] {}
  } elseif {[regexp {^  (\S+)} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_restitch: $name of the stitched chains is gone"
    }
    dict lappend members [llength $headers] $inst
  }
}
close $stream
set chains {}
set number 0
foreach header $headers {
  incr number
  lassign $header input output length
  lappend chains [dict create input $input output $output length $length flops [dict get $members $number]]
}
if {[llength $chains] == 0} {
  error "scan_restitch: no chains in $chain_report"
}
set chain_index 0
foreach chain $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    error "scan_restitch: chain $chain_index lists [llength [dict get $chain flops]] of [dict get $chain length] flops"
  }
  incr chain_index
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_restitch: [$inst getName] has no clock"
  }
  return [$net getName]
}

# The nets at both ends of each chain, as the placement left them: the net
# into the first flop's SI, and the pin where the scan output's own branch
# leaves the last flop's output. Repair may have made the last flop's
# output net and the scan output share buffers with functional loads, so
# the branch is cut where it parts from them, not at the flop, and the
# functional loads keep their driver.
proc chain_head {chain} {
  set net [[[lindex [dict get $chain flops] 0] findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_restitch: the chain from [dict get $chain input] has an open head"
  }
  return $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc chain_tail {block chain} {
  set term [$block findBTerm [dict get $chain output]]
  set net [$term getNet]
  set last [lindex [dict get $chain flops] end]
  set last_net [[$last findITerm QN] getNet]
  set load $term
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $last_net || [load_count $net] > 1} {
      return $load
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  error "scan_restitch: no buffered path from [$last getName] to [dict get $chain output]"
}

# ============================================================================
# Order by leaf
# ============================================================================

proc leaf_order {flops column_width} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [leaf_of $inst] $inst
  }

  # Leaves by the centre of their flops, in columns
  set placed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {$x / $column_width}]
    lappend placed [list $leaf $column [expr {$column % 2 ? -$y : $y}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -index 1 $placed]

  # Within a leaf, nearest flop first, from where the last leaf ended
  set order {}
  set here_x 0
  set here_y 0
  foreach item $placed {
    set left [dict get $leaves [lindex $item 0]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [center $inst] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [center $inst] here_x here_y
    }
  }
  return $order
}

# ============================================================================
# Wiring
# ============================================================================

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# Buffers that the placement repair put on old links drive nothing once the
# links move, and go with their nets
proc remove_dead_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed]} {
        continue
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      }
      if {[llength $outputs] != 1} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set net [[lindex $outputs 0] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

set links_before 0
set links_after 0
set stream [open $chain_report w]
set chain_index 0
foreach chain $chains {
  set flops [dict get $chain flops]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops [expr {$i - 1}]]] ne [leaf_of [lindex $flops $i]]} {
      incr links_before
    }
  }

  set head [chain_head $chain]
  set tail [chain_tail $block $chain]
  set order [leaf_order $flops $column_width]

  set previous $head
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $block $inst]
  }
  $tail disconnect
  $tail connect $previous

  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[leaf_of [lindex $order [expr {$i - 1}]]] ne [leaf_of [lindex $order $i]]} {
      incr links_after
    }
  }
  puts $stream "chain $chain_index [dict get $chain input] [dict get $chain output] [llength $order]"
  foreach inst $order {
    puts $stream "  [$inst getName]"
  }
  incr chain_index
}
close $stream

set removed [remove_dead_buffers $block]
puts "scan_restitch: links between leaves $links_before before, $links_after after; $removed dead buffers removed"
