# ----------------------------------------------------------------------------
# pdn.tcl  Top power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Slice pin strap centres
# ============================================================================

# Every M6 pin strap of a slice spans the slice's width, so all their
# centres lie on one north-south line through the slice. Sign-off draws each
# slice's current at those centres, so M7 and M9 straps of both rails are
# set on that line. The column of slices must share it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set centre_line {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "mvcc_slice"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "pdn.tcl: slice [$inst getName] is not placed R0"
  }
  set local {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend local [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
      }
    }
  }
  set local [lsort -unique -real $local]
  if {[llength $local] != 1} {
    error "pdn.tcl: the M6 pin straps of [$master getName] have [llength $local] centres"
  }
  set x [expr {([[$inst getBBox] xMin] + $local) / $dbu}]
  if {$centre_line ne "" && abs($x - $centre_line) > 0.001} {
    error "pdn.tcl: slice [$inst getName] strap centres at $x um, others at $centre_line um"
  }
  set centre_line $x
}
if {$centre_line eq ""} {
  error "pdn.tcl: no slice found"
}
puts [format "pdn.tcl: slice pin strap centres on x = %.3f um" $centre_line]

# Offset of a strap pair, VSS to the west and VDD to the east, that stands
# either side of the centre line with the given spacing between them
proc pair_offset {centre width spacing pitch origin} {
  set vss_centre [expr {$centre - $spacing / 2.0 - $width / 2.0}]
  set offset [expr {fmod($vss_centre - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# ============================================================================
# Core grid
# ============================================================================

# Rails and the M5/M6 mesh serve the strips and channels. M7 crosses the
# slices and joins their M6 straps. One M7 pair stands on the centre line,
# its straps 72 nm apart, so that each slice strap meets a V6 array of its
# net beside its centre. M8 and M9 carry the bump array's feed; they hold no
# signals, so they are dense: every layer has about 0.4 ohm a square. The
# M9 pair on the centre line lies under the bumps of both rails there
# (bumps.py). M8 and M9 are as wide as the layers allow (2.0 um).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND

set m7_offset [pair_offset $centre_line 0.544 0.072 10.8 $core_x0]
set m9_offset [pair_offset $centre_line 2.0 1.0 6.0 $core_x0]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Slices
# ============================================================================

# The slices' supply pins are their M6 straps, reached from the M7 straps
define_pdn_grid -name slice -macro -cells mvcc_slice -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Status table macros
# ============================================================================

# Their M4 rails run east-west, crossed by a dense M5 set joined to the core
# M6 straps
define_pdn_grid -name table -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
