# ----------------------------------------------------------------------------
# sampler_lane.sdc    Lane partition constraints
# ----------------------------------------------------------------------------
#
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow)
# the func clock is used and scan_en and test_mode are left free, so that
# shift paths get hold repair as well.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================

set period(func)  9.62
set period(flow)  9.62
set period(shift) 40.0

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates, drive and load
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The Liberty fanout limit of 8 holds on clock nets too
set_max_fanout 8 [current_design]

# The bank Liberty states 6.4e-14 pF on the read data pins, a unit slip for
# 64 fF, so these pins are held to 64 fF here.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds scan and the reset bypass off
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds the reset bypass on and leaves scan_en timed, because
# the tester changes it between the last shift edge and the capture edge.
# The enable tree and the slow-speed capture are checked in this mode only.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Port budgets on clk
# ============================================================================
#
# Every lane port meets a register of the top in the lane link. The top
# takes the first half of the period on inputs and the last half on outputs.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set budget(func)  4.8
set budget(flow)  4.8
set budget(shift) 20.0

set load_inputs    [get_ports {load_valid load_kind* load_slot load_address* load_last load_data*}]
set request_inputs [get_ports {request_valid request_kind* request_odd request_slot request_tag* request_x0* request_y0* request_x1* request_y1*}]
set reset_inputs   [get_ports rst_n]
set scan_inputs    [get_ports scan_in*]
set test_controls  [get_ports {scan_en test_mode}]

set link_outputs   [get_ports {load_credit request_ready result_valid result_tag* result_pixel0* result_pixel1* result_fallback* loaded_valid loaded_slot released_valid released_slot}]
set scan_outputs   [get_ports scan_out*]

# Load queue and requests
set_input_delay {*}$outside -max $budget($mode) $load_inputs
set_input_delay {*}$outside -min 0.0 $load_inputs
set_input_delay {*}$outside -max $budget($mode) $request_inputs
set_input_delay {*}$outside -min 0.0 $request_inputs

# Results, credits and slot status
set_output_delay {*}$outside -max $budget($mode) $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# The reset arrives from the synchronizer of the top, so its release is timed
set_input_delay {*}$outside -max $budget($mode) $reset_inputs
set_input_delay {*}$outside -min 0.0 $reset_inputs

# In shift mode the tester takes half of the 40 ns period for scan_en, as
# on every other pin, and the enable tree gets the rest. test_mode is held
# by case analysis in every signed-off mode. The flow times both from the
# clock edge with the whole period, to keep the enable tree from competing
# with functional paths.
set control_budget(func)  $budget(func)
set control_budget(flow)  0.0
set control_budget(shift) $budget(shift)
set_input_delay {*}$outside -max $control_budget($mode) $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls

# Scan chains
set_input_delay {*}$outside -max $budget($mode) $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget($mode) $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
