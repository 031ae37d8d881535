# ----------------------------------------------------------------------------
# pdn.tcl    Top power grid on TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl

read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 2_2_scan $top_sdc

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal2 carries the block's supply pins and is the only layer over the
# keep-out, whose obstructions stop the rails and the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width \
  -pitch $topmetal2_pitch -offset $topmetal2_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Lanes
# ============================================================================

# Each lane brings its TopMetal1 straps as supply pins, so its grid only
# drops vias from the top's TopMetal2.
define_pdn_grid -macro -name lanes -cells $lane_master -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# ============================================================================
# Reference band and vector store macros
# ============================================================================

# Their supply pins run upright on Metal4, so Metal5 stripes cross them and
# rise to the top's TopMetal1.
define_pdn_grid -macro -name srams -cells $top_macros -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $metal5_width \
  -pitch $metal5_pitch -offset [expr {$metal5_pitch / 2}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# The lane abstract leaves TopMetal1 open between the lane's own straps for
# signals, so the core grid's TopMetal1 straps are kept off the lanes by
# obstructions that stand only while the grid is built.
set block [ord::get_db_block]
set lane_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  lappend lane_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $lane_blocks {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
