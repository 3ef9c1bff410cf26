# ----------------------------------------------------------------------------
# mvcc_engine.sdc  Top-level clocks, modes and port budgets
# ----------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE (func or shift). The layout flow leaves it
# unset and times the functional clocks with scan_en and scan_mode free, so
# that the shift paths get hold repair while the chains are built.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "mvcc_engine.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Divider clock gate
set divider_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  if {[string match *u_clock_reset*u_axi_clock_gate* [get_full_name $cell]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "mvcc_engine.sdc: expected one divider clock gate, found [llength $divider_gate]"
}
set divider_out [get_pins -of_objects $divider_gate -filter "direction == output"]

# ============================================================================
# clk
# ============================================================================

set period [expr {$shift ? 10000.0 : 909.0}]

create_clock -name clk -period $period [get_ports clk]

# ============================================================================
# axi_clk and its forwarded copy
# ============================================================================

if {!$shift} {
  # Divider output on the gate after the phase register. The gate passes
  # every other high phase of clk, hence edges 1, 2 and 5. Its cell has no
  # arc from the enable, so the latency follows clk alone.
  create_generated_clock -name axi_clk -source [get_ports clk] \
    -edges {1 2 5} $divider_out

  # Forwarded on clk_axi
  create_generated_clock -name axi_clk_fwd -source $divider_out \
    -divide_by 1 -combinational [get_ports clk_axi]
} else {
  # In shift the gate is held open, so clk_axi forwards clk itself and the
  # AXI registers stay on clk
  create_generated_clock -name axi_clk_fwd -source [get_ports clk] \
    -divide_by 1 -combinational [get_ports clk_axi]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ============================================================================
# Case analysis by mode
# ============================================================================

if {$mode eq "func"} {
  # Functional use: no flip-flop takes its scan input
  set_case_analysis 0 [get_ports scan_en]
  # Functional use: the divider gate follows its enable
  set_case_analysis 0 [get_ports scan_mode]
}

if {$shift} {
  # Shift: every flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift: the divider gate is held open
  set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Status table macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

source /opt/signoff/sdc.tcl

# ============================================================================
# Port groups
# ============================================================================

set req_in   [get_ports -filter "direction == input" req*]
set req_out  [get_ports -filter "direction == output" req*]
set cmt_in   [get_ports -filter "direction == input" cmt*]
set cmt_out  [get_ports -filter "direction == output" cmt*]
set rsp_out  [get_ports rsp*]
set axi_in   [get_ports -filter "direction == input" axi_*]
set axi_out  [get_ports -filter "direction == output" axi_*]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]

# ============================================================================
# clk interfaces: request lanes, commit port, responses
# ============================================================================

set core [at_mean_arrival clk]
if {!$shift} {
  set_input_delay {*}$core -max 410 $req_in
  set_input_delay {*}$core -min 0 $req_in
  set_output_delay {*}$core -max 455 $req_out
  set_output_delay {*}$core -min 0 $req_out

  set_input_delay {*}$core -max 360 $cmt_in
  set_input_delay {*}$core -min 0 $cmt_in
  set_output_delay {*}$core -max 455 $cmt_out
  set_output_delay {*}$core -min 0 $cmt_out

  set_output_delay {*}$core -max 455 $rsp_out
  set_output_delay {*}$core -min 0 $rsp_out
} else {
  # Functional ports are held to the shift period as well
  set_input_delay {*}$core -max 3000 [concat $req_in $cmt_in]
  set_input_delay {*}$core -min 0 [concat $req_in $cmt_in]
  set_output_delay {*}$core -max 3000 [concat $req_out $cmt_out $rsp_out]
  set_output_delay {*}$core -min 0 [concat $req_out $cmt_out $rsp_out]
}

# ============================================================================
# axi_clk interface: AXI4-Lite
# ============================================================================

if {!$shift} {
  set axi [at_mean_arrival axi_clk]
  set_input_delay {*}$axi -max 910 $axi_in
  set_output_delay {*}$axi -max 910 $axi_out
} else {
  # The AXI registers are on clk while the gate is held open
  set axi $core
  set_input_delay {*}$axi -max 3000 $axi_in
  set_output_delay {*}$axi -max 3000 $axi_out
}
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -min 0 $axi_out

# ============================================================================
# Scan ports
# ============================================================================

if {$shift} {
  set_input_delay {*}$core -max 3000 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 3000 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
} else {
  # Chains carry nothing in functional use. Their ports get a small share
  # of the cycle outside so that no endpoint is left open.
  set_input_delay {*}$core -max 100 [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max 100 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}

# In func the two controls are constant and get the chains' budget. In the
# layout flow they are free but untimed, since they change only between
# shift and capture, and the shift mode times them at its own period.
if {$mode eq "func"} {
  set_input_delay {*}$core -max 100 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# Both resets assert asynchronously at the synchronizers and are released
# through them. The bound keeps assertion within one core cycle of the port.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_axi_n}]
# Assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
