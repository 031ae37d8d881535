# ----------------------------------------------------------------------------
# clock_latency.tcl    Lane register clock latency against clk slew
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler_lane/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_DIR)/views

# The top's ports count from the mean clock arrival at the registers, which
# a flat reading takes over the lanes' registers and the top's sign-off,
# through the lane views, over the top's own. The top's ECO balances the
# two with the lanes' mean register latency, written here for the slews
# that the top can give the lane's clk pin.
set lib $::env(PLATFORM_DIR)/lib
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib  _typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
lassign [dict get $corner_libs $corner] cells macro_suffix
read_liberty $lib/$cells
foreach macro $lane_macros {
  read_liberty $lib/$macro$macro_suffix
}
read_db $::env(FLOW_DIR)/6_final.odb
read_spef $views/sampler_lane_$corner.spef

# The view's SDC has no driving cell, so the clk slew is the one set below
set ::clock_tree_built 1
read_sdc $views/sampler_lane_$corner.sdc

set output [open $views/sampler_lane_${corner}_latency.txt w]
puts $output "# Written by flow/sampler_lane/clock_latency.tcl"
puts $output "# clk slew (ns), mean register clock latency (ns), $corner corner"
foreach slew {0.0 0.1 0.2 0.3 0.4 0.6} {
  set_input_transition $slew [get_ports clk]
  puts $output [format "%.3f %.4f" $slew [mean_clock_arrival clk]]
}
close $output
