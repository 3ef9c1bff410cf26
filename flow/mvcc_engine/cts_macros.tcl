# ----------------------------------------------------------------------------
# cts_macros.tcl  Table macro clock pins taken off the top tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Only the status table macros come off the clock net. The slices stay on
# the tree, so that the tree builder balances their clock pins against the
# top registers with the insertion delay of their timing views. The tables
# have no insertion delay and are hung on the register tree after it is
# built, by the common post-tree hook.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      continue
    }
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 2} {
  error "cts_macros: expected two table clock pins, found [llength $::macro_clock_pins]"
}
puts "cts_macros: [llength $::macro_clock_pins] table clock pins off the tree"

source [file join [file dirname [info script]] port_buffers.tcl]
if {[info exists ::env(CLOCK_GATES_TCL)] && $::env(CLOCK_GATES_TCL) ne ""} {
  source $::env(CLOCK_GATES_TCL)
}
