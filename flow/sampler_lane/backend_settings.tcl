# ----------------------------------------------------------------------------
# backend_settings.tcl    Lane settings from clock tree to views
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the tree as well, so no leaf cluster
# may hold more than 8 sinks.
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_root_buffer      sg13g2_buf_8

# ============================================================================
# Margins
# ============================================================================

# Sign-off extracts the slow corner at 1.12 times nominal capacitance, which
# the flow's nominal extraction does not see, so slew and capacitance are
# repaired 20% short of their limits.
set repair_slew_margin   20
set repair_cap_margin    20

set cts_setup_margin     0.20
set cts_hold_margin      0.08
set grt_setup_margin     0.05
set grt_hold_margin      0.05
set eco_setup_margin     0.02
set eco_hold_margin      0.03

# ============================================================================
# Routing
# ============================================================================

set antenna_cell         sg13g2_antennanp
set antenna_pin          A
set antenna_iterations   5
set antenna_margin       10
set route_end_iteration  64

# Decap only before detailed routing, and filler cells alone after it,
# because the decap cells break M1.b when dropped into the gaps of a
# routed row.
set decap_cells {
  sg13g2_decap_8 35.0e-15
  sg13g2_decap_4 17.0e-15
}
set decap_target_cap     50.0e-12
set filler_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
