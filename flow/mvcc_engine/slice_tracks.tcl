# ----------------------------------------------------------------------------
# slice_tracks.tcl  Slices moved onto the M4 tracks, grid rebuilt
# ----------------------------------------------------------------------------

# The floorplan puts the slices on row boundaries, which leaves their M4 pins
# up to 30 nm off the top's M4 tracks, and pin access then fails. The slice
# and the top share the M4 track offset, so each slice is moved to the
# nearest multiple of the track pitch (at most 24 nm), and the power grid is
# built again so that the M6 to M7 vias follow the slices' straps. Placed
# cells stay where they are, as the macro halo is 2 um.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set pitch [lindex [$m4_grid getGridPatternY 0] 2]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvcc_slice"} {
    continue
  }
  lassign [$inst getLocation] x y
  set snapped [expr {int(round(double($y) / $pitch)) * $pitch}]
  if {$snapped != $y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $snapped
    $inst setPlacementStatus FIRM
    puts "slice_tracks: [$inst getName] moved [expr {$snapped - $y}] dbu in y"
  }
}

pdngen -ripup
pdngen -reset
source [file join [file dirname [info script]] pdn.tcl]
pdngen
