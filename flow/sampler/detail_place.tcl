# ----------------------------------------------------------------------------
# detail_place.tcl    Top repair and detailed placement
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl

read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 3_2_stitch $top_sdc
source flow/kit/layer_rc.tcl
source flow/kit/corner_rc.tcl
scale_corner_rc flow/kit/layer_rc.tcl
routing_layers top

# ============================================================================
# Scan enable
# ============================================================================

source flow/sampler/scan_enable.tcl
build_enable_tree scan_en 8 sg13g2_buf_4 sg13g2_buf_8
global_connect

# ============================================================================
# Macro read data
# ============================================================================

# A read data net whose loads lie over 100 um from its macro pin gets a
# buffer at the pin (flow/sampler/read_data.tcl), ahead of the repairs.
source flow/sampler/read_data.tcl
buffer_far_read_data [macro_read_pins $top_macros] 100 sg13g2_buf_4 read_data_buffer

# ============================================================================
# Electrical repair
# ============================================================================

# Repair buffers land on the straight line from driver to load, which can
# cross the keep-out or a lane, so they may travel far to a row.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_distance
check_placement -verbose

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
detailed_placement -max_displacement $legalize_distance
check_placement -verbose

# Buffers from the resizer need their supply pins joined
global_connect

save_stage 3_3_place

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/3_3_place.rpt
file mkdir [file dirname $report]

set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
}

report_design_area
set summary [open $report w]
puts $summary "top cells $cells, of which buffers $buffers, cell area [format %.0f [cell_area]] um2"
close $summary
# tee runs one command at a time
foreach command {
  {report_worst_slack -max -digits 3}
  {report_tns -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1
    -format end -digits 3}
  {report_checks -path_delay max -corner slow -group_path_count 20
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3}
} {
  tee -file $report -append -quiet $command
}
