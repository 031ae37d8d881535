# ----------------------------------------------------------------------------
# pins.tcl    Pin edges by interface
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set die        [[ord::get_db_block] getDieArea]
set die_width  [expr {[$die xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set keepout_right [expr {$keepout_x * $die_width}]
set keepout_top   [expr {$keepout_y * $die_height}]

# Frame-store streams north
set_io_pin_constraint -pin_names [port_names {tile_* ref_*}] -region top:*

# Luma and addresses west, above the keep-out
set_io_pin_constraint -pin_names [port_names {luma_* addr_*}] \
  -region left:[expr {$keepout_top + $pin_edge_offset}]-[expr {$die_height - $pin_edge_offset}]

# Pixels east, beside the collector in the south strip
set_io_pin_constraint -pin_names [port_names {pix_*}] \
  -region right:$pin_edge_offset-$keepout_top

# Bus, resets and test south, east of the vector store's row, which lies
# along the south edge
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set south_free [expr {$keepout_right + $pin_edge_offset}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $core_margin + 1.0} {
    set south_free [expr {max($south_free, [$box xMax] / double($dbu) + $pin_edge_offset)}]
  }
}
set_io_pin_constraint -pin_names [port_names {h* rst_n scan_* test_mode}] \
  -region bottom:$south_free-[expr {$die_width - $pin_edge_offset}]
