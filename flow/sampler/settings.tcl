# ----------------------------------------------------------------------------
# settings.tcl    Top flow settings by stage
# ----------------------------------------------------------------------------

set top_sdc      $::env(TOP_SDC)
set top_macros   {RM_IHPSG13_1P_512x64_c2_bm_bist}
set lane_master  sampler_lane

# ============================================================================
# Floorplan
# ============================================================================

set aspect            1.6
set keepout_x         0.2
set keepout_y         0.3
set lane_channel      30.0
set corridor          90.0
set north_strip       300.0
set core_margin       17.5
set sram_band         130.0
set port_band         265.0
set sram_gap          20.0
set row_halo          4.0
set clock_pin_offset  10.0
set pin_edge_offset   20.0
set pin_layers        {Metal3 Metal2}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_limit  800
set sync_first_stages {*.meta*}
set scan_domains [dict create \
  clk  {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}
        {scan_in[35] scan_out[35]} {scan_in[36] scan_out[36]} {scan_in[37] scan_out[37]}
        {scan_in[38] scan_out[38]} {scan_in[39] scan_out[39]} {scan_in[40] scan_out[40]}
        {scan_in[41] scan_out[41]} {scan_in[42] scan_out[42]}} \
  hclk {{scan_in[43] scan_out[43]}}]

# ============================================================================
# Power grid
# ============================================================================

set rail_width        0.44
set topmetal1_width   2.2
set topmetal1_pitch   75.6
set topmetal1_offset  13.6
set topmetal2_width   4.0
set topmetal2_pitch   75.6
set topmetal2_offset  13.6
set metal5_width      2.0
set metal5_pitch      12.0
set sram_halo         4.0

# ============================================================================
# Placement
# ============================================================================

# The top's logic fills a fifth of its rows, and at 0.60 the placer packed
# the motion estimator where the corridor meets the south strip, the worst
# place for routing (run top-12).
set place_density      0.45
set setup_slack_margin 0.0
set legalize_distance  {1200 1200}

# ============================================================================
# Floorplan check
# ============================================================================

# Ports by interface and edge
set port_sides {
  {tile_* ref_*}               north
  {luma_* addr_* clk}          west
  {pix_*}                      east
  {h* rst_n scan_* test_mode}  south
}

# The keep-out as fractions of the die, and the reach of the clock pin
# above it
set keep_out         [list 0.0 0.0 $keepout_x $keepout_y]
set clock_pin_reach  200.0
set die_aspect       1.6
