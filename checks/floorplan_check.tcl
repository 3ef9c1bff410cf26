# ----------------------------------------------------------------------------
# floorplan_check.tcl  Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
#
# openroad -exit -no_init checks/floorplan_check.tcl, with the environment:
#   LEVEL   mvcc_slice or mvcc_engine
#   DEF     placed layout
#   LEFS    technology LEF first, then cell, macro and partition LEFs
#   CONFIG  the level's flow settings (config.mk)
# and for the final drop:
#   REVISION   final
#   BASE_DEF   the base's placed layout of the same level
#   BASE_LEFS  the LEFs that the base's layout reads

# Targets by level
set targets [dict create \
  mvcc_slice [dict create \
    util_max     0.57 \
    drop_share   0.08 \
    top_layer    M6 \
    chains       4 \
    macro_pins   channel \
    halo_min     1.0 \
    west  {clk rst_n req_valid req_data* req_credit watermark* issue_phase issue_hold scan_en scan_in*} \
    east  {rsp_valid rsp_data* rsp_credit* floor* ready scan_out*} \
    north {} \
    scan_in_first 0] \
  mvcc_engine [dict create \
    util_max     {} \
    top_layer    M7 \
    chains       4 \
    macro_pins   west \
    halo_min     1.0 \
    channel_max  12.0 \
    west  {clk rst_core_n rst_axi_n req0_* req1_* req_link_up cmt_* scan_en scan_mode scan_in*} \
    east  {rsp0_* rsp1_* scan_out*} \
    north {axi_* clk_axi} \
    scan_in_first 16]]

set level $::env(LEVEL)
set target [dict get $targets $level]
set failures 0

# The final drop holds the reclaim sweep in its cells, so the slice is held
# to 57% as placed, and the room that the base keeps for the drop is shown
# without a verdict
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision eq "final" && $level eq "mvcc_slice"} {
  dict set target util_max 0.57
}

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr failures
  }
}

# Read the layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match "FILL*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match "mvcc_slice*" $name]} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set util [expr {($cell_area + $macro_area) / $core_area}]
set util_text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $util}] $cell_area $macro_area $core_area]
if {[dict get $target util_max] eq ""} {
  puts "CHECK utilization INFO $util_text, no target at this level"
} else {
  report utilization [expr {$util <= [dict get $target util_max]}] \
    "$util_text, at most [format %.0f [expr {100 * [dict get $target util_max]}]]%"
}

# Room for the final drop: the reclaim sweep adds about 8% of the slice's
# cells (specification, section 9.3) beside the macros, on the write-back
# path in the channels and at the issue logic in the west zone. Each zone
# between and beside the macro columns must keep half its rows free.
if {[dict exists $target drop_share]} {
  set with_drop [expr {($cell_area * (1.0 + [dict get $target drop_share]) + $macro_area) / $core_area}]
  set with_drop_text [format "%.1f%% with the drop at %.0f%% of the cells, at most %.0f%%" [expr {100 * $with_drop}] \
    [expr {100 * [dict get $target drop_share]}] [expr {100 * [dict get $target util_max]}]]
  if {$revision eq "final"} {
    puts "CHECK utilization_with_drop INFO $with_drop_text, not judged, the drop is in the layout"
  } else {
    report utilization_with_drop [expr {$with_drop <= [dict get $target util_max]}] $with_drop_text
  }

  set edges [list [expr {[$core xMin] / double($dbu)}]]
  foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$macro getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  lappend edges [expr {[$core xMax] / double($dbu)}]
  set zones {}
  foreach {x0 x1} $edges {
    if {$x1 - $x0 > 5.0} {
      lappend zones [list $x0 $x1 0.0]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set index 0
    foreach zone $zones {
      lassign $zone x0 x1 area
      if {$x >= $x0 && $x < $x1} {
        lset zones $index 2 [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
      incr index
    }
  }
  set height [expr {[$core dy] / double($dbu)}]
  set fullest 0.0
  set texts {}
  foreach zone $zones {
    lassign $zone x0 x1 area
    set share [expr {$area / (($x1 - $x0) * $height)}]
    set fullest [expr {max($fullest, $share)}]
    lappend texts [format "%.0f-%.0f um %.0f%%" $x0 $x1 [expr {100 * $share}]]
  }
  set zone_text "[llength $zones] zones, cells in [join $texts {, }] of their rows, at most 50%"
  if {$revision eq "final"} {
    puts "CHECK zone_room INFO $zone_text, not judged, the drop is in the layout"
  } else {
    report zone_room [expr {[llength $zones] >= 6 && $fullest <= 0.5}] $zone_text
  }
}

# Pin sides
proc edge_of {bbox die} {
  set distances [dict create \
    west  [expr {[$bbox xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$bbox xMax]}] \
    south [expr {[$bbox yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$bbox yMax]}]]
  set best west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

set wrong_pins {}
set unplaced_pins {}
set unmatched_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach edge {west east north} {
    foreach pattern [dict get $target $edge] {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  if {$want eq ""} {
    lappend unmatched_ports $name
    continue
  }
  set bbox [$bterm getBBox]
  if {[$bbox dx] == 0 && [$bbox dy] == 0} {
    lappend unplaced_pins $name
    continue
  }
  set got [edge_of $bbox $die]
  if {$got ne $want} {
    lappend wrong_pins "$name:$got"
  }
}
report pin_sides [expr {[llength $wrong_pins] == 0 && [llength $unplaced_pins] == 0 && [llength $unmatched_ports] == 0}] \
  "wrong [llength $wrong_pins] [lrange $wrong_pins 0 5], unplaced [llength $unplaced_pins], without a side [lrange $unmatched_ports 0 5]"

# Macro pin edge, from the orientation
proc pin_edge {inst} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set pin_x_min 1e12
  set pin_x_max -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_x_min [expr {min($pin_x_min, [$box xMin])}]
        set pin_x_max [expr {max($pin_x_max, [$box xMax])}]
      }
    }
  }
  set master_edge [expr {$pin_x_min < [$master getWidth] - $pin_x_max ? "west" : "east"}]
  if {$orient in {MY R180}} {
    return [expr {$master_edge eq "west" ? "east" : "west"}]
  }
  if {$orient in {R0 MX}} {
    return $master_edge
  }
  return "rotated"
}

set placed_ok 1
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set placed_ok 0
  }
}
report macros_fixed $placed_ok "[llength $macros] macros, all fixed: $placed_ok"

set orientation_faults {}
if {[dict get $target macro_pins] eq "west"} {
  foreach inst $macros {
    if {[pin_edge $inst] ne "west"} {
      lappend orientation_faults [$inst getName]
    }
  }
} else {
  # every macro's pins face a channel whose other side also has pins
  foreach inst $macros {
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    set facing 0
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap <= 0} {
        continue
      }
      if {$edge eq "east" && [$other_box xMin] >= [$box xMax] && [pin_edge $other] eq "west"} {
        set facing 1
      }
      if {$edge eq "west" && [$other_box xMax] <= [$box xMin] && [pin_edge $other] eq "east"} {
        set facing 1
      }
    }
    if {!$facing} {
      lappend orientation_faults [$inst getName]
    }
  }
}
report macro_orientation [expr {[llength $orientation_faults] == 0}] \
  "[llength $orientation_faults] macros whose pins face no partner [lrange $orientation_faults 0 3]"

# Keep-outs around macros
set halo_min [expr {round([dict get $target halo_min] * $dbu)}]
set intruders {}
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_min}]
  set y0 [expr {[$box yMin] - $halo_min}]
  set x1 [expr {[$box xMax] + $halo_min}]
  set y1 [expr {[$box yMax] + $halo_min}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders [$cell getName]
    }
  }
}
report keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [dict get $target halo_min] um of a macro [lrange $intruders 0 3]"

# Channels between partitions
if {[dict exists $target channel_max]} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
  set widths {}
  set ok [expr {[llength $sorted] == 4}]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set lower [[lindex $sorted [expr {$i - 1}]] getBBox]
    set upper [[lindex $sorted $i] getBBox]
    set width [expr {double([$upper yMin] - [$lower yMax]) / $dbu}]
    lappend widths $width
    if {$width > [dict get $target channel_max] || $width < 0} {
      set ok 0
    }
  }
  report channels $ok "[llength $sorted] partitions, channel widths $widths um, at most [dict get $target channel_max]"

  # A partition's rows and M4 tracks meet the top's every 2.16 um in y, its
  # sites and M5 tracks every 0.432 um in x
  set off_grid {}
  foreach inst $sorted {
    lassign [$inst getLocation] x y
    if {(round($x * 1000.0 / $dbu) % 432) != 0 || (round($y * 1000.0 / $dbu) % 2160) != 0} {
      lappend off_grid "[$inst getName] ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
  }
  report partition_grid [expr {[llength $sorted] == 4 && [llength $off_grid] == 0}] \
    "[llength $off_grid] of [llength $sorted] partitions off the 0.432 x 2.16 um grid $off_grid"
}

# Scan chains, traced back from each scan_out port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set first [dict get $target scan_in_first]
set chains [dict get $target chains]
set lengths {}
set chain_faults {}
for {set i 0} {$i < $chains} {incr i} {
  set out_name "scan_out\[[expr {$first + $i}]\]"
  set in_name "scan_in\[[expr {$first + $i}]\]"
  set bterm [$block findBTerm $out_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "$out_name missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set start ""
  while {$length < 200000} {
    set in_port ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set in_port [$port getName]
      }
    }
    if {$in_port ne ""} {
      set start $in_port
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match "SDF*" $master]} {
      if {[string match "*u_sync*" [$cell getName]]} {
        lappend chain_faults "[$cell getName] is a synchronizer flop"
      }
      incr length
      set net [[$cell findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net "NULL"
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      lappend chain_faults "$out_name reaches $master"
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths $length
  if {$start ne $in_name} {
    lappend chain_faults "$out_name starts at '$start'"
  }
}
set chain_ok [expr {[llength $chain_faults] == 0 && [llength $lengths] == $chains}]
if {$chain_ok} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest == 0 || $longest > 1.1 * $shortest} {
    set chain_ok 0
  }
}
report scan_chains $chain_ok "lengths $lengths (balanced within 10%) [lrange $chain_faults 0 3]"

# Routing layers in the flow settings
set config_text [read [open $::env(CONFIG)]]
set top_layer ""
regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> top_layer
report routing_layers [expr {$top_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER '$top_layer', target [dict get $target top_layer]"

# ============================================================================
# Outline, macros, pins and grid against the base
# ============================================================================

# The final drop keeps the base's outline, macro placement, pins and power
# grid (specification, section 12). Both layouts are listed one item a line
# and compared as sets.
proc macro_items {block} {
  set items {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [$inst getLocation] x y
      lappend items [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
    }
  }
  return $items
}

proc pin_items {block} {
  set items {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend items [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $items
}

proc grid_items {block} {
  set items {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          set layer [expr {$via eq "NULL" ? [[$sbox getTechVia] getName] : [$via getName]}]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        lappend items [list [$net getName] $layer [$sbox getWireShapeType] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $items
}

# compare NAME FINAL BASE WHAT: items of either list that the other
# lacks, counted with repeats
proc compare {name final base what} {
  set counts [dict create]
  foreach item $final {
    dict incr counts $item 1
  }
  foreach item $base {
    dict incr counts $item -1
  }
  set added {}
  set lost {}
  dict for {item count} $counts {
    if {$count > 0} {
      lappend added $item
    } elseif {$count < 0} {
      lappend lost $item
    }
  }
  set differ [expr {[llength $added] + [llength $lost]}]
  set detail "[llength $final] $what in the final, [llength $base] in the base, $differ differ"
  if {[llength $added] > 0} {
    append detail ", final only: [join [lrange [lsort $added] 0 2] {; }]"
  }
  if {[llength $lost] > 0} {
    append detail ", base only: [join [lrange [lsort $lost] 0 2] {; }]"
  }
  report $name [expr {$differ == 0 && [llength $final] > 0}] $detail
}

if {$revision eq "final"} {
  set base_block "NULL"
  if {![info exists ::env(BASE_DEF)] || ![file readable $::env(BASE_DEF)]} {
    set base_error "no readable BASE_DEF"
  } elseif {[catch {
    set base_db [odb::dbDatabase_create]
    foreach lef $::env(BASE_LEFS) {
      odb::read_lef $base_db $lef
    }
    set base_block [[odb::read_def [$base_db getTech] $::env(BASE_DEF)] getBlock]
  } base_error]} {
    set base_block "NULL"
  }
  if {$base_block eq "NULL"} {
    foreach name {base_outline base_macros base_pins base_grid} {
      report $name 0 "base layout not read: $base_error"
    }
  } else {
    set outlines {}
    foreach layout [list $block $base_block] {
      set outline {}
      foreach box [list [$layout getDieArea] [$layout getCoreArea]] {
        lappend outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      lappend outlines $outline
    }
    report base_outline [expr {[lindex $outlines 0] eq [lindex $outlines 1]}] \
      "die and core [lindex $outlines 0] in the final, [lindex $outlines 1] in the base"
    compare base_macros [macro_items $block] [macro_items $base_block] "macros and partitions"
    compare base_pins [pin_items $block] [pin_items $base_block] "pin shapes"
    compare base_grid [grid_items $block] [grid_items $base_block] "wires and vias of the special nets"
  }
}

puts "floorplan check $level: $failures failed"
if {$failures > 0} {
  exit 1
}
