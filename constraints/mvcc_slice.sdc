# ----------------------------------------------------------------------------
# mvcc_slice.sdc  Slice partition timing constraints, ps and fF
# ----------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE (func or shift). The layout flow leaves it
# unset and times the functional clock with scan_en free, so that the shift
# paths get hold repair while the chains are built.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "mvcc_slice.sdc: unknown mode $mode"
}

# ============================================================================
# Clock clk
# ============================================================================

set period [expr {$mode eq "shift" ? 10000.0 : 909.0}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have typical views only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# ============================================================================
# Scan mode
# ============================================================================

# scan_en is held low in functional mode, which takes the scan inputs of the
# flops and the test enables of the clock gates out of every path
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# scan_en is held high while the chains shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

# A top register beside the slice launches every input and captures every
# output, so each port gets 300 ps of the cycle outside the slice
set budget_in  300
set budget_out 300

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request interface, west
set request_in  [get_ports {req_valid req_data[*]}]
set request_out [get_ports req_credit]

# Control from the top, west
set control_in [get_ports {rst_n watermark[*] issue_phase issue_hold}]

# Response interface, east
set response_in  [get_ports {rsp_credit[*]}]
set response_out [get_ports {rsp_valid rsp_data[*] floor[*] ready}]

# Scan, west in and east out
set scan_ins  [get_ports {scan_en scan_in[*]}]
set scan_outs [get_ports {scan_out[*]}]

set inputs  [concat $request_in $control_in $response_in $scan_ins]
set outputs [concat $request_out $response_out $scan_outs]

set_input_delay  {*}$outside -max $budget_in  $inputs
set_input_delay  {*}$outside -min 0           $inputs
set_output_delay {*}$outside -max $budget_out $outputs
set_output_delay {*}$outside -min 0           $outputs
