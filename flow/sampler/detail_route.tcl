# ----------------------------------------------------------------------------
# detail_route.tcl    Top detailed route and antenna rounds
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl
source flow/sampler/backend_settings.tcl

set ::clock_tree_built 1
read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 5_1_grt $top_sdc
routing_layers top

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ============================================================================
# Detailed route
# ============================================================================

set route_args [list \
  -output_drc $reports/5_2_route_drc.rpt \
  -output_maze $reports/5_2_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_end_iteration \
  -verbose 1]

detailed_route {*}$route_args

# Each round of diode repair reruns the router's first passes. On routed
# wires the repair takes one iteration a round.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/5_2_antennas_$round.rpt]} {
    break
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin -allow_congestion
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_antennas.rpt

save_stage 5_2_route

report_design_area
