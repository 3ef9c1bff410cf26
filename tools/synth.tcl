# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top       [setting SYNTH_TOP]
set sources   [setting SYNTH_SOURCES]
set libraries [setting SYNTH_LIBS]
set lefs      [setting SYNTH_LEFS]
set sdc       [setting SYNTH_SDC]
set netlist   [setting SYNTH_NETLIST]
set sdc_out   [setting SYNTH_SDC_OUT]
set reports   [setting SYNTH_REPORTS]
set dont_use  [setting SYNTH_DONT_USE]
set boxes     [setting SYNTH_BLACKBOXES none]
set effort    [setting SYNTH_EFFORT medium]
set tie_high  [setting SYNTH_TIE_HIGH]
set tie_low   [setting SYNTH_TIE_LOW]

set_thread_count [setting SYNTH_THREADS 1]
file mkdir $reports

# ============================================================================
# Libraries
# ============================================================================

# Standard cells come first, since the first library sets the units
read_liberty -dont_use $dont_use {*}$libraries
read_lef {*}$lefs

set_tie_cells -per_port -high $tie_high -low $tie_low

# ============================================================================
# Registers and rules
# ============================================================================

# Every register of the RTL keeps its own flop, as the sign-off check of the
# netlist against the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ============================================================================
# Design and constraints
# ============================================================================

set box_args {}
if {$boxes ne "none"} {
  foreach box $boxes {
    lappend box_args -blackbox $box
  }
}
read_rtl -top $top {*}$box_args {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also where an enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

# ============================================================================
# Build
# ============================================================================

synthesize -effort $effort

report_results                 > $reports/synth_results.txt
report_cell_usage              > $reports/synth_cells.txt
report_estimate -path_count 4  > $reports/synth_estimate.txt
report_checks -path_count 20   > $reports/synth_paths.txt

write_netlist $netlist

# The layout reads the constraints that synthesis read
set in [open $sdc r]
set text [read $in]
close $in
set out [open $sdc_out w]
puts -nonewline $out $text
close $out
