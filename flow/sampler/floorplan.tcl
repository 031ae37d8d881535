# ----------------------------------------------------------------------------
# floorplan.tcl    Die, keep-out, lanes, macros and pins
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl

read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 1_synth $top_sdc

# ============================================================================
# Synthesis buffers and ties
# ============================================================================

# Nothing is clocked through a buffer yet, so every ABC buffer can go and
# repair_design puts back only those that placement needs.
remove_buffers

set tie_separation 5.0
repair_tie_fanout -separation $tie_separation [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $tie_separation [get_lib_pins */sg13g2_tiehi/L_HI]

# New ties sit on their loads at the origin, inside the keep-out, so they
# are left to the placer.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# ============================================================================
# Die
# ============================================================================

set sram         [lindex $top_macros 0]
set lane         [$db findMaster $lane_master]
set lane_width   [microns [$lane getWidth]]
set lane_height  [microns [$lane getHeight]]
set sram_master  [$db findMaster $sram]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]
set channel      $lane_channel
set margin       $core_margin

# The keep-out takes the west fifth of the die, so the corridor, both lane
# columns, their channel and the east margin share the other four fifths.
# With the planned lane of 1,610 x 815 um this gives (2 x 1,610 + 30 + 90 +
# 17.5) / 0.8 = 4,197 um, rounded to 4,200 x 2,625 um. The top has no ring,
# because TopMetal1 may not enter the keep-out and the supply arrives on the
# TopMetal2 straps, so the margin only keeps the pins clear of the rows.
set width_rule [expr {(2 * $lane_width + $channel + $corridor + $margin) / (1.0 - $keepout_x)}]

# The height must hold the north strip, both lane rows and a south strip of
# two macro rows that face each other across one logic band, with a second
# band between the upper row and the south lanes' ports.
set south_minimum [expr {2 * $sram_height + $sram_band + $port_band + $row_halo}]
set height_rule [expr {2 * $margin + $north_strip + 2 * $lane_height + $channel + $south_minimum}]

# Round the width to 8 um so that the height lands on 5 um.
set die_width  [expr {ceil(max($width_rule, $aspect * $height_rule) / 8.0) * 8.0}]
set die_height [expr {$die_width / $aspect}]
puts "die $die_width x $die_height um (width rule $width_rule, height rule [expr {$aspect * $height_rule}])"

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      CoreSite

source $::env(PLATFORM_DIR)/make_tracks.tcl

set core       [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_low   [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top   [microns [$core yMax]]

# ============================================================================
# PLL keep-out
# ============================================================================

# No cells and no wiring below TopMetal2, so only the TopMetal2 straps of the
# grid cross it.
set keepout_right [expr {$keepout_x * $die_width}]
set keepout_top   [expr {$keepout_y * $die_height}]
set keepout_box   [list 0 0 [expr {round($keepout_right * $dbu)}] [expr {round($keepout_top * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq "TopMetal2"} continue
  odb::dbObstruction_create $block $layer {*}$keepout_box
}

# ============================================================================
# Lanes
# ============================================================================

# Lanes of an even index form the west column. The north lanes are mirrored
# so that their macros meet the south lanes' macros on the centre line.
set pin_sum   0.0
set pin_count 0
foreach mterm [$lane getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_sum [expr {$pin_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr pin_count
}
set ports_low [expr {$pin_sum / $pin_count < [$lane getHeight] / 2.0}]

set east_x       [snap [expr {$core_right - $lane_width}] 0.48]
set west_x       [snap [expr {$east_x - $channel - $lane_width}] 0.48]
set north_y      [snap [expr {$core_top - $north_strip - $lane_height}] 0.42]
set south_y      [snap [expr {$north_y - $channel - $lane_height}] 0.42]
set north_orient [expr {$ports_low ? "MX" : "R0"}]
set south_orient [expr {$ports_low ? "R0" : "MX"}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $north_orient
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $south_orient
  }
  $inst setPlacementStatus FIRM
}

# No cells in the channels between the lanes
odb::dbBlockage_create $block \
  [expr {round($west_x * $dbu)}] [expr {round($south_y * $dbu)}] \
  [expr {round(($east_x + $lane_width) * $dbu)}] [expr {round(($north_y + $lane_height) * $dbu)}]

# ============================================================================
# Reference band and vector store macros
# ============================================================================

# Two rows east of the corridor. The vector store's four macros lie along
# the south edge facing up, and the reference band's five face down across
# the first logic band. The upper row turns its back to the second band, so
# that band carries only the south lanes' ports. Three rows of three had put
# three macros' pins and both lanes' ports into one 63 um band, which
# overflowed global routing.
set row_y      [list $core_low [expr {$core_low + $sram_height + $sram_band}]]
set row_orient {MX R0}
set column_x   [expr {$keepout_right + $corridor}]
set vector_store {}
set reference_band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {[string match *vector* [$inst getName]]} {
    lappend vector_store [$inst getName]
  } else {
    lappend reference_band [$inst getName]
  }
}
foreach row {0 1} names [list [lsort -dictionary $vector_store] [lsort -dictionary $reference_band]] {
  set column 0
  foreach name $names {
    set x [snap [expr {$column_x + $column * ($sram_width + $sram_gap)}] 0.48]
    set y [snap [lindex $row_y $row] 0.42]
    if {$x + $sram_width > $core_right} {
      error "floorplan: $name ends at [expr {$x + $sram_width}] um, east of the core"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orient $row]
    [$block findInst $name] setPlacementStatus FIRM
    incr column
  }
}
puts "south strip bands [format %.1f $sram_band] and [format %.1f [expr {$south_y - [lindex $row_y 1] - $sram_height}]] um"

# Rows end at every macro, and pieces too short to meet a TopMetal1 strap go
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo \
  -row_min_width [expr {$topmetal1_pitch + $topmetal1_width}]

# cut_rows leaves rows under placement blockages, so trim them to the
# keep-out's east edge by hand.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_start  [expr {int(ceil($keepout_right * $dbu / $site_width)) * $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout_box 3] || [$box xMin] >= $row_start} continue
  set name  [$row getName]
  set site  [$row getSite]
  set orient [$row getOrient]
  set right [$box xMax]
  set low   [$box yMin]
  odb::dbRow_destroy $row
  if {$right - $row_start >= 10 * $site_width} {
    odb::dbRow_create $block $name $site $row_start $low $orient HORIZONTAL \
      [expr {($right - $row_start) / $site_width}] $site_width
  }
}

# ============================================================================
# Pins
# ============================================================================

# The core clock enters on the west edge just above the keep-out.
place_pin -pin_name clk -layer [lindex $pin_layers 0] \
  -location [list 0 [snap [expr {$keepout_top + $clock_pin_offset}] 0.42]] \
  -pin_size {0.3 0.8} -force_to_die_boundary

source flow/sampler/pins.tcl
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# ============================================================================
# Report
# ============================================================================

puts "keep-out 0 0 $keepout_right $keepout_top"
puts "lanes west $west_x east $east_x north $north_y south $south_y ($north_orient, $south_orient)"
report_design_area
save_stage 2_1_floorplan
