# ----------------------------------------------------------------------------
# port_buffers.tcl  Input port buffers kept through the repairs
# ----------------------------------------------------------------------------

# Setup repair at global routing removed the buffers behind three commit
# data inputs, which left the ports on logic. Every input's lone buffer is
# kept from here on.
set kept 0
set open {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_buffer]} {
      $inst setDoNotTouch 1
      incr kept
      continue
    }
  }
  lappend open [$term getName]
}
puts "port_buffers: $kept input buffers kept, [llength $open] inputs without one: $open"
