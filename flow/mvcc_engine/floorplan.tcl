# ----------------------------------------------------------------------------
# floorplan.tcl  Top floorplan: slice column, strips, macros and pin bands
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure
set block [ord::get_db_block]
set ::engine_dbu [$block getDefUnits]
set core [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::engine_dbu)}]
}

proc micron {value} {
  return [expr {double($value) / $::engine_dbu}]
}

# ============================================================================
# Outline
# ============================================================================

set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

set west_strip 49.68
set row_height 0.27

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, sites
# (0.054 um) and M5 tracks (0.048 um) every 0.432 um. A slice on this grid
# keeps its pins on the top's tracks and its rows in line with the top's.
set grid_y 2.16
set grid_x 0.432

proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Slices: one column, slice 0 at the north end
# ============================================================================

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mvcc_slice"} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan.tcl: no slice index in [$inst getName]"
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 4} {
  error "floorplan.tcl: expected four slices, found [dict size $slices]"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_w [micron [$slice_master getWidth]]
set slice_h [micron [$slice_master getHeight]]

# The slices repeat at the largest multiple of the grid that leaves a
# channel of at most 12 um, and the column is centred in the core
set pitch [expr {floor(($slice_h + 12.0) / $grid_y + 1e-6) * $grid_y}]
set channel [expr {$pitch - $slice_h}]
set column_h [expr {4 * $slice_h + 3 * $channel}]
set column_y0 [on_grid [expr {$core_y0 + ($core_y1 - $core_y0 - $column_h) / 2}] $grid_y]
set slice_x [on_grid [expr {$core_x0 + $west_strip}] $grid_x]
puts [format "floorplan.tcl: slices every %.2f um, channels %.2f um" $pitch $channel]

set slice_y [dict create]
foreach index {0 1 2 3} {
  set y [expr {$column_y0 + (3 - $index) * $pitch}]
  dict set slice_y $index $y
  set inst [dict get $slices $index]
  $inst setOrient R0
  $inst setLocation [um $slice_x] [um $y]
  $inst setPlacementStatus FIRM
}
set east_x [expr {$slice_x + $slice_w}]

# Channels between slices carry the west-east wires and their buffers. Soft
# blockages keep other cells out of them.
foreach index {0 1 2} {
  set y [expr {[dict get $slice_y [expr {$index + 1}]] + $slice_h}]
  set blockage [odb::dbBlockage_create $block [um $slice_x] [um $y] [um $east_x] [um [expr {$y + $channel}]]]
  $blockage setSoft
}

# ============================================================================
# Status table macros: east edge, mid-height, pins facing west
# ============================================================================

# Copy A serves slices 0 and 1 and stands above the middle channel, copy B
# serves slices 2 and 3 and stands below it. The gap between them is left to
# the response ports.
set middle [expr {[dict get $slice_y 1] - $channel / 2}]
set port_gap 26.0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set ram_w [micron [[$inst getMaster] getWidth]]
  set ram_h [micron [[$inst getMaster] getHeight]]
  if {[string match *u_copy_a* [$inst getName]]} {
    set y [expr {$middle + $port_gap}]
  } elseif {[string match *u_copy_b* [$inst getName]]} {
    set y [expr {$middle - $port_gap - $ram_h}]
  } else {
    error "floorplan.tcl: unknown table macro [$inst getName]"
  }
  # Flush with the core edge, so that no short row lies east of it, and on
  # the grid that its M4 pins share with the rows
  $inst setOrient R0
  $inst setLocation [um [expr {$core_x1 - $ram_w}]] [um [on_grid $y $grid_y]]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Divider: north end of the east strip
# ============================================================================

# The phase register, the clock gate and the AXI reset synchronizer stay
# beside the AXI block, which its pins draw there. The core reset
# synchronizer and pipeline are left to the placer, which puts them near
# the middle of their loads.
set region [odb::dbRegion_create $block divider]
odb::dbBox_create $region [um [expr {$core_x1 - 12.0}]] [um [expr {$core_y1 - 12.0}]] [um $core_x1] [um $core_y1]
set group [odb::dbGroup_create $region divider]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {u_clock_reset.u_axi_clock_gate* u_clock_reset.divider_phase* u_clock_reset.u_sync_axi.*} {
    if {[string match $pattern $name]} {
      $group addInst $inst
      incr members
    }
  }
}
if {$members == 0} {
  error "floorplan.tcl: no divider cells found"
}
puts "floorplan.tcl: $members cells in region divider"

# ============================================================================
# Registers beside each slice
# ============================================================================

# The feed, fan-out, reset and issue registers that drive a slice's west
# pins stand in a column beside it, and the lookup, credit, floor and ready
# registers on its east pins in a column on the other side, so that only a
# short wire and a buffer lie between them and the slice. The placer keeps
# other cells out of these regions, so the columns are kept narrow and the
# rest of each strip stays free for the lanes, the table and the gather
# buffers.
set column_w 14.0
proc slice_side {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_req_xbar\.(g_feed|feed_valid)\[(\d+)\]} $name -> kind index]} {
    return [list west $index]
  }
  if {[regexp {^u_commit_ingress\.watermark_feed\[(\d+)\]} $name -> bit]} {
    return [list west [expr {$bit / 40}]]
  }
  if {[regexp {^u_clock_reset\.(slice_rst_n|issue_phase)\[(\d+)\]} $name -> kind index]} {
    return [list west $index]
  }
  if {[regexp {^u_status_table\.issue_hold\[(\d+)\]} $name -> index]} {
    return [list west $index]
  }
  if {[regexp {^u_status_table\.g_lookup\[(\d+)\]\.} $name -> index]} {
    return [list east $index]
  }
  if {[regexp {^u_rsp_gather\.rsp_credit\[(\d+)\]} $name -> bit]} {
    return [list east [expr {$bit / 2}]]
  }
  if {[regexp {^floor_q\[(\d+)\]} $name -> bit]} {
    return [list east [expr {$bit / 40}]]
  }
  if {[regexp {^slice_ready_q\[(\d+)\]} $name -> index]} {
    return [list east $index]
  }
  return {}
}

set beside [dict create]
foreach index {0 1 2 3} {
  set y0 [dict get $slice_y $index]
  set y1 [expr {$y0 + $slice_h}]
  set west [odb::dbRegion_create $block west_$index]
  odb::dbBox_create $west [um [expr {$slice_x - 2 - $column_w}]] [um $y0] [um [expr {$slice_x - 2}]] [um $y1]
  dict set beside west $index [odb::dbGroup_create $west west_$index]
  set east [odb::dbRegion_create $block east_$index]
  odb::dbBox_create $east [um [expr {$east_x + 2}]] [um $y0] [um [expr {$east_x + 2 + $column_w}]] [um $y1]
  dict set beside east $index [odb::dbGroup_create $east east_$index]
}

set counts [dict create]
foreach inst [$block getInsts] {
  set side [slice_side [$inst getName]]
  if {$side eq ""} {
    continue
  }
  [dict get $beside {*}$side] addInst $inst
  dict incr counts $side
}
foreach side {west east} {
  foreach index {0 1 2 3} {
    if {![dict exists $counts "$side $index"]} {
      error "floorplan.tcl: no registers found for the $side side of slice $index"
    }
    puts "floorplan.tcl: [dict get $counts "$side $index"] cells beside slice $index, $side"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc band {edge low high patterns} {
  set names [port_names $patterns]
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# West: the two request lanes either side of the middle channel, so that
# both lane heads and the crossbar arbiter sit together, with the commit
# port, clock and resets between them. Each slice's chain inputs lie beside
# it.
band left [expr {$middle + 11}] [expr {$middle + 46}] {req0_valid req0_data[*] req0_credit}
band left [expr {$middle - 10}] [expr {$middle + 10}] {clk rst_core_n rst_axi_n req_link_up cmt_valid cmt_data[*] cmt_credit cmt_link_up}
band left [expr {$middle - 46}] [expr {$middle - 11}] {req1_valid req1_data[*] req1_credit}
foreach index {0 1 2 3} {
  set y [expr {[dict get $slice_y $index] + $slice_h - 14}]
  set first [expr {4 * $index}]
  band left $y [expr {$y + 6}] [list scan_in\[$first\] scan_in\[[expr {$first + 1}]\] scan_in\[[expr {$first + 2}]\] scan_in\[[expr {$first + 3}]\]]
}
set y0 [dict get $slice_y 0]
band left [expr {$y0 + 100}] [expr {$y0 + 110}] {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_en scan_mode}

# East: responses in the gap between the table macros, each slice's chain
# outputs beside it, clear of the macros
band right [expr {$middle + 1}] [expr {$middle + $port_gap - 1}] {rsp0_valid rsp0_data[*]}
band right [expr {$middle - $port_gap + 1}] [expr {$middle - 1}] {rsp1_valid rsp1_data[*]}
foreach index {0 1 2 3} {
  set y [expr {[dict get $slice_y $index] + ($index < 2 ? $slice_h - 14 : 8)}]
  set first [expr {4 * $index}]
  band right $y [expr {$y + 6}] [list scan_out\[$first\] scan_out\[[expr {$first + 1}]\] scan_out\[[expr {$first + 2}]\] scan_out\[[expr {$first + 3}]\]]
}
band right [expr {[dict get $slice_y 3] + 20}] [expr {[dict get $slice_y 3] + 26}] {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}

# North: AXI4-Lite and its clock above the east strip
band top [expr {$east_x + 1}] [expr {$core_x1 - 1}] {clk_axi axi_*}
