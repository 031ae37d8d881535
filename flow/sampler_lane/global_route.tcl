# ----------------------------------------------------------------------------
# global_route.tcl    Lane global route, antennas and timing repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler_lane/settings.tcl
source flow/sampler_lane/backend_settings.tcl
source flow/sampler_lane/report.tcl

set ::clock_tree_built 1
read_corners $lane_macros
open_stage 4_1_cts $lane_sdc
source flow/kit/layer_rc_lane.tcl
source flow/kit/corner_rc.tcl
scale_corner_rc flow/kit/layer_rc_lane.tcl
routing_layers lane

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ============================================================================
# Diodes at the SRAM pins
# ============================================================================

source flow/common/macro_diodes.tcl
add_macro_diodes $antenna_cell $antenna_pin
global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# First route
# ============================================================================

pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_first

# ============================================================================
# Repair on routed parasitics
# ============================================================================

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
  -setup_margin $grt_setup_margin \
  -hold_margin $grt_hold_margin \
  -skip_last_gasp

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

# Buffers and diodes need their supply pins joined
global_connect

save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt
