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
  lappend open $term
}

# Repair before the tree can remove a buffer that nothing kept yet, so an
# input that drives logic directly gets a new one here
set added {}
set unbuffered {}
foreach term $open {
  set net [$term getNet]
  if {[$term getName] eq "clk" || [llength [$net getITerms]] == 0} {
    lappend unbuffered [$term getName]
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  lappend added [$term getName]
}
puts "port_buffers: $kept input buffers kept, [llength $added] added ($added),\
  [llength $unbuffered] inputs without one: $unbuffered"
