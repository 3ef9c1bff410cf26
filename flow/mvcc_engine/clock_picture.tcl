# ----------------------------------------------------------------------------
# clock_picture.tcl  The top's clock nets coloured by role
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Net roles as the clock-role report wrote them, one highlight group each
set groups [dict create trunk 0 slice-pin 1 slice-facing 2 port 3 gated 4 core 5]
set stream [open $::env(PICTURE_NETS) r]
set counts [dict create]
while {[gets $stream line] >= 0} {
  lassign $line name kind
  if {![dict exists $groups $kind]} {
    error "clock_picture: unknown role '$kind' of net $name"
  }
  select -type Net -name $name -highlight [dict get $groups $kind]
  dict incr counts $kind
}
close $stream
puts "clock_picture: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"

# Signal, supply and unhighlighted clock nets hidden
set hidden {
  -display_option {Nets/Signal false}
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Nets/Clock false}
}
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set whole [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $whole {*}$hidden $::env(PICTURE_PNG)
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  save_image -resolution $::env(PICTURE_CLOSE_RESOLUTION) -area $::env(PICTURE_AREA) {*}$hidden \
    $::env(PICTURE_CLOSE_PNG)
}
