# ----------------------------------------------------------------------------
# cts_macros.tcl  Macro clock pins taken off the tree before it is built
# ----------------------------------------------------------------------------

# Clock wires are estimated on the layer where the tree is routed, not by
# the platform's figure
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The macros take their clock from the register tree: their clock pins come
# off the net here, and cts_repair.tcl hangs each one on a copy of the
# nearest register leaf once the tree stands. With the macros left to the
# tree builder, the tree was 35 ps later and setup 10 ps worse after repair,
# though hold at the macros' inputs took 280 fewer buffers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {![get_property $pin is_clock]} {
      continue
    }
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts_macros: [llength $::macro_clock_pins] macro clock pins off the tree"
