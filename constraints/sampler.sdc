# ----------------------------------------------------------------------------
# sampler.sdc    Top-level constraints
# ----------------------------------------------------------------------------
#
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow)
# the func clocks are used and scan_en and test_mode are left free, so that
# shift paths get hold repair as well.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period(func)   9.62
set clk_period(flow)   9.62
set clk_period(shift)  40.0
set hclk_period(func)  10.0
set hclk_period(flow)  10.0
set hclk_period(shift) 40.0

create_clock -name clk  -period $clk_period($mode)  [get_ports clk]
create_clock -name hclk -period $hclk_period($mode) [get_ports hclk]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# The SRAM Liberty states 6.4e-14 pF on the read data pins, a unit slip for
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
# Crossings between clk and hclk
# ============================================================================

# The register slave hands requests and acknowledges through two-flop
# synchronizers and holds its data registers stable while a request is open.
# Each crossing is bounded to one core period so that held data settles
# before the synchronized level that qualifies it, and hold is not checked
# between the unrelated clocks.
set_max_delay $clk_period($mode) -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period($mode) -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ============================================================================
# Resets
# ============================================================================

# Both resets are asserted asynchronously and released through a
# synchronizer of their own domain, so the pins are bounded to one period
# and get no hold check.
set_max_delay $clk_period($mode)  -from [get_ports rst_n]
set_max_delay $hclk_period($mode) -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Shift mode gives every pin half of its 40 ns period
proc budget {func_ns} {
  upvar 1 mode mode
  if {$mode eq "shift"} {
    return 20.0
  }
  return $func_ns
}

set tile_inputs  [get_ports {tile_tvalid tile_tdata* tile_tuser* tile_tlast}]
set ref_inputs   [get_ports {ref_tvalid ref_tdata* ref_tuser* ref_tlast}]
set luma_inputs  [get_ports {luma_tvalid luma_tdata* luma_tuser* luma_tlast}]
set addr_inputs  [get_ports {addr_valid addr_x* addr_y* addr_last}]
set pix_outputs  [get_ports {pix_valid pix_y* pix_c* pix_key* pix_last}]
set ahb_inputs   [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs  [get_ports {hreadyout hrdata* hresp}]

# Source tiles and reference luma, north edge
set_input_delay  {*}$core -max [budget 4.8] $tile_inputs
set_input_delay  {*}$core -min 0.0 $tile_inputs
set_input_delay  {*}$core -max [budget 4.8] $ref_inputs
set_input_delay  {*}$core -min 0.0 $ref_inputs
set_output_delay {*}$core -max [budget 4.8] [get_ports {tile_tready ref_tready}]
set_output_delay {*}$core -min 0.0 [get_ports {tile_tready ref_tready}]

# Input luma and warped addresses, west edge
set_input_delay  {*}$core -max [budget 3.9] $luma_inputs
set_input_delay  {*}$core -min 0.0 $luma_inputs
set_input_delay  {*}$core -max [budget 3.9] $addr_inputs
set_input_delay  {*}$core -min 0.0 $addr_inputs
set_output_delay {*}$core -max [budget 3.9] [get_ports {luma_tready addr_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {luma_tready addr_ready}]

# Pixels, east edge
set_output_delay {*}$core -max [budget 4.3] $pix_outputs
set_output_delay {*}$core -min 0.0 $pix_outputs
set_input_delay  {*}$core -max [budget 4.3] [get_ports pix_ready]
set_input_delay  {*}$core -min 0.0 [get_ports pix_ready]

# AHB-Lite slave on hclk, south edge
set_input_delay  {*}$fabric -max [budget 5.0] $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max [budget 5.0] $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# ============================================================================
# Scan ports
# ============================================================================

# In shift mode the tester takes half of the 40 ns period for scan_en, as
# on every other pin, and the enable tree gets the rest. test_mode is held
# by case analysis in every signed-off mode. The flow times both from the
# clock edge with the whole period, to keep the enable tree from competing
# with functional paths.
set control_budget(func)  4.8
set control_budget(flow)  0.0
set control_budget(shift) 20.0
set_input_delay {*}$core -max $control_budget($mode) [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# The tester runs hclk in phase with clk, so the controls are launched on
# hclk as well. The hclk chain's enable is then timed for setup and hold
# within hclk, where the clock-to-clock exceptions below do not reach.
set_input_delay {*}$fabric -max $control_budget($mode) -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# The flow's own mode leaves the test controls free for hold repair. Their
# setup is not timed there, because they are constant in func and sign-off
# times scan_en against the 40 ns period in shift, and the 3 mm run to the
# north lanes would otherwise be repaired against a 9.62 ns period that no
# signed-off mode uses.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Bits 0 to 42 shift on clk (lanes and the top's core chains), bit 43 on hclk.
# The tester uses the chain ports only in shift mode, so the functional mode
# and the flow leave most of the period to the run from the north lanes'
# chains to the south edge.
set test_budget(func)  1.0
set test_budget(flow)  1.0
set test_budget(shift) 20.0

set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 43} {incr bit} {
  lappend core_scan_in  "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

set_input_delay  {*}$core   -max $test_budget($mode) [get_ports $core_scan_in]
set_input_delay  {*}$core   -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core   -max $test_budget($mode) [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0.0 [get_ports $core_scan_out]
set_input_delay  {*}$fabric -max $test_budget($mode) [get_ports {scan_in[43]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[43]}]
set_output_delay {*}$fabric -max $test_budget($mode) [get_ports {scan_out[43]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[43]}]
