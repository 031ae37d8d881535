# ----------------------------------------------------------------------------
# fill.tcl    Top filler cells
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl
source flow/sampler/backend_settings.tcl
source flow/sampler_lane/report.tcl

set ::clock_tree_built 1
read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 5_2_route $top_sdc

# The routed utilization is measured here, before the gaps are filled
puts [format "fill: utilization %.1f%% of %.0f um2 of rows" \
  [expr {100.0 * [logic_area] / [row_area]}] [row_area]]

filler_placement $filler_cells
check_placement -verbose
global_connect

# ============================================================================
# Keep-out and channels
# ============================================================================

# Filler must stay out of the hard placement blockages (the PLL keep-out and
# the lane cluster), so any cell inside one stops the stage.
set block [ord::get_db_block]
set inside 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr inside
    }
  }
}
if {$inside > 0} {
  puts "fill: $inside cells inside a placement blockage"
  exit 1
}

save_stage 6_1_fill
