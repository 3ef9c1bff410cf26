# ----------------------------------------------------------------------------
# floorplan.tcl  Slice macro columns, zones, blockages and pins
# ----------------------------------------------------------------------------

# West to east: the queue and issue zone, four mirrored pairs of way columns
# with the two ways' banks in the channel between each pair, and the select
# and update zone. Each column holds one fakeram_256x128 above one
# fakeram_256x64, pins facing the channel.

set west_zone     34.0
set east_zone     28.0
set column_gap    1.20
set halo_x        1.5
set halo_y        1.08
set pin_strip     3.0

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $unit}]
set core_x1 [expr {[$core xMax] / $unit}]
set core_y0 [expr {[$core yMin] / $unit}]

proc microns {value} {
  upvar 1 unit unit
  return [expr {round($value * $unit)}]
}

# ============================================================================
# Macros by master
# ============================================================================

set wide_macros  {}
set narrow_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend wide_macros $inst }
    fakeram_256x64  { lappend narrow_macros $inst }
  }
}
if {[llength $wide_macros] != 8 || [llength $narrow_macros] != 8} {
  error "floorplan: expected 8 fakeram_256x128 and 8 fakeram_256x64, found [llength $wide_macros] and [llength $narrow_macros]"
}

# The two macros of a way feed one row register, whose flops share a gated
# clock: that clock pairs them
proc row_clock {inst} {
  set net [[$inst findITerm {rd_out[0]}] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set clock [[$iterm getInst] findITerm CLK]
    if {[$iterm isInputSignal] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [[$clock getNet] getName]
    }
  }
  return ""
}

set columns {}
set unpaired $narrow_macros
foreach wide [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $wide_macros] {
  set key [row_clock $wide]
  set match ""
  foreach narrow $unpaired {
    if {$key ne "" && [row_clock $narrow] eq $key} {
      set match $narrow
      break
    }
  }
  if {$match eq ""} {
    set match [lindex $unpaired 0]
    puts "floorplan: no shared row clock for [$wide getName], paired by order"
  }
  set unpaired [lsearch -all -inline -not -exact $unpaired $match]
  lappend columns [list $wide $match]
}

# ============================================================================
# Columns
# ============================================================================

set wide_master   [[lindex $wide_macros 0] getMaster]
set narrow_master [[lindex $narrow_macros 0] getMaster]
set column_width  [expr {[$wide_master getWidth] / $unit}]
set narrow_height [expr {[$narrow_master getHeight] / $unit}]

set channel [expr {($core_x1 - $core_x0 - $west_zone - $east_zone - 8 * $column_width) / 4.0}]
puts [format "floorplan: channels %.2f um wide" $channel]

# The columns stand in the middle of the core height, on a row boundary
set wide_height [expr {[$wide_master getHeight] / $unit}]
set column_height [expr {$narrow_height + $column_gap + $wide_height}]
set core_y1 [expr {[$core yMax] / $unit}]
set column_bottom [expr {round(($core_y1 - $core_y0 - $column_height) / 2 / 0.27) * 0.27}]
set narrow_y [expr {$core_y0 + $column_bottom}]
set wide_y   [expr {$narrow_y + $narrow_height + $column_gap}]

# The placer puts a macro on its pin grid, which can round a column that
# abuts its neighbour back into it. Such a column is moved east a pin
# grid step at a time. Returns the column's east edge.
proc place_column {narrow wide x narrow_y wide_y orientation} {
  upvar 1 unit unit
  for {set step 0} {$step < 8} {incr step} {
    set location [expr {$x + $step * 0.012}]
    if {![catch {place_macro -macro_name [$narrow getName] -location [list $location $narrow_y] -orientation $orientation}] &&
        ![catch {place_macro -macro_name [$wide getName] -location [list $location $wide_y] -orientation $orientation}]} {
      return [expr {max([[$narrow getBBox] xMax], [[$wide getBBox] xMax]) / $unit}]
    }
  }
  error "floorplan: no place for the column of [$wide getName] at $x"
}

set x [expr {$core_x0 + $west_zone}]
set index 0
foreach column $columns {
  lassign $column wide narrow
  # Even columns face east, odd ones west
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  set x [place_column $narrow $wide $x $narrow_y $wide_y $orientation]
  foreach macro [list $narrow $wide] {
    $macro setPlacementStatus FIRM
  }
  set x [expr {$x + ($index % 2 ? 0 : $channel)}]
  incr index
}

# ============================================================================
# Halos and blockages
# ============================================================================

# A halo holds the margins on each side, not a box
foreach macro [concat $wide_macros $narrow_macros] {
  odb::dbBox_create $macro [microns $halo_x] [microns $halo_y] [microns $halo_x] [microns $halo_y]
}

# The pins of a column take about 270 routes out of each macro edge. A soft
# blockage keeps the global placer out of the strip in front of them, and
# leaves it to repair and legalization, since the taps and end caps there are
# fixed.
set index 0
foreach column $columns {
  set box [[lindex $column 1] getBBox]
  set top [[[lindex $column 0] getBBox] yMax]
  if {$index % 2} {
    set x1 [expr {[$box xMin] - [microns [expr {$halo_x + $pin_strip}]]}]
    set x2 [expr {[$box xMin] - [microns $halo_x]}]
  } else {
    set x1 [expr {[$box xMax] + [microns $halo_x]}]
    set x2 [expr {[$box xMax] + [microns [expr {$halo_x + $pin_strip}]]}]
  }
  set strip [odb::dbBlockage_create $block $x1 [$box yMin] $x2 $top]
  $strip setSoft
  incr index
}

# The rows above and below a column are the only ones that cross it, and
# the placer gathered the version select and the ways' wts logic there, so
# that the east-west wires met on M6 over a few microns of the columns. Soft
# blockages keep the global placer out of these rows and leave them to
# routing. They are soft because the taps in them are fixed.
foreach column $columns {
  lassign $column wide narrow
  set x1 [expr {[[$narrow getBBox] xMin] - [microns $halo_x]}]
  set x2 [expr {[[$narrow getBBox] xMax] + [microns $halo_x]}]
  foreach {y1 y2} [list [$core yMin] [[$narrow getBBox] yMin] [[$wide getBBox] yMax] [$core yMax]] {
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
  }
}

# ============================================================================
# Pins by interface
# ============================================================================

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set west_ports [port_names {clk rst_n req_valid req_data[*] req_credit watermark[*] \
                            issue_phase issue_hold scan_en scan_in[*]}]
set east_ports [port_names {rsp_valid rsp_data[*] rsp_credit[*] floor[*] ready scan_out[*]}]

set all_ports [llength [$block getBTerms]]
if {[llength $west_ports] + [llength $east_ports] != $all_ports} {
  error "floorplan: [expr {[llength $west_ports] + [llength $east_ports]}] of $all_ports ports have an edge"
}

set_io_pin_constraint -region left:*  -pin_names $west_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
