# ----------------------------------------------------------------------------
# regions.tcl    Cells and utilization by floorplan region
# ----------------------------------------------------------------------------

foreach variable {REGIONS_ODB REGIONS_LANE_ODB} {
  if {![file exists $::env($variable)]} {
    error "regions: $::env($variable) does not exist"
  }
}
read_db $::env(REGIONS_ODB)

set block [ord::get_db_block]
set lane_master sampler_lane

proc box_list {box scale} {
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Standard cells as centre and area, fill and decap (class CORE SPACER)
# apart. The kit has no tap or endcap cells.
proc read_cells {block_handle cells_name spacers_name} {
  upvar $cells_name cells $spacers_name spacers
  set cells {}
  set spacers 0
  set scale [expr {double([$block_handle getDbUnitsPerMicron])}]
  foreach inst [$block_handle getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER"} {
      incr spacers
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}] \
      [expr {[$master getWidth] * double([$master getHeight]) / $scale / $scale}]]
  }
}

proc row_boxes {block_handle} {
  set scale [expr {double([$block_handle getDbUnitsPerMicron])}]
  return [lmap row [$block_handle getRows] {box_list [$row getBBox] $scale}]
}

# ============================================================================
# Floorplan
# ============================================================================

set scale [expr {double([$block getDbUnitsPerMicron])}]
lassign [box_list [$block getDieArea] $scale] die_left die_low die_right die_top

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $lane_master} {
    dict set lanes [$inst getName] [box_list [$inst getBBox] $scale]
  } else {
    dict set srams [$inst getName] [box_list [$inst getBBox] $scale]
  }
}
if {[dict size $lanes] != 4 || [dict size $srams] == 0} {
  error "regions: [dict size $lanes] lanes and [dict size $srams] macros found"
}
set lanes [lsort -dictionary -stride 2 $lanes]

# The keep-out is the placement blockage on the die's southwest corner
set keepout {}
foreach blockage [$block getBlockages] {
  set box [box_list [$blockage getBBox] $scale]
  if {[inside $box $die_left $die_low]} {
    set keepout $box
  }
}
if {$keepout eq {}} {
  error "regions: no placement blockage on the southwest corner"
}
lassign $keepout - - keepout_right keepout_top

set cluster_left $die_right
set cluster_low  $die_top
set cluster_top  $die_low
dict for {name box} $lanes {
  lassign $box x0 y0 x1 y1
  set cluster_left [expr {min($cluster_left, $x0)}]
  set cluster_low  [expr {min($cluster_low, $y0)}]
  set cluster_top  [expr {max($cluster_top, $y1)}]
}

# Macro rows of the south strip, from the south edge up
set row_tops {}
set row_kinds {}
dict for {name box} $srams {
  lassign $box - y0 - y1
  dict set row_tops $y0 $y1
  dict set row_kinds $y0 [expr {[string match *vector* $name] ? "vector store row" : "reference band row"}]
}
set row_lows [lsort -real [dict keys $row_tops]]
if {[llength $row_lows] != 2} {
  error "regions: [llength $row_lows] macro rows in the south strip"
}
lassign $row_lows lower_low upper_low
set lower_top [dict get $row_tops $lower_low]
set upper_top [dict get $row_tops $upper_low]

# One box per region, together the whole die. A cell belongs to the first
# region that holds its centre, so the lanes come before the cluster's box,
# which leaves the channels and the strip east of the lanes.
set regions $lanes
dict set regions "Lane channels and east edge" [list $cluster_left $cluster_low $die_right $cluster_top]
dict set regions "North strip" [list $keepout_right $cluster_top $die_right $die_top]
dict set regions "West column" [list $die_left $keepout_top $keepout_right $die_top]
dict set regions "Corridor"    [list $keepout_right $cluster_low $cluster_left $cluster_top]
dict set regions "South strip, port band" [list $keepout_right $upper_top $die_right $cluster_low]
dict set regions "South strip, [dict get $row_kinds $upper_low]" [list $keepout_right $upper_low $die_right $upper_top]
dict set regions "South strip, motion band" [list $keepout_right $lower_top $die_right $upper_low]
dict set regions "South strip, [dict get $row_kinds $lower_low]" [list $keepout_right $die_low $die_right $lower_top]
dict set regions "PLL keep-out" $keepout

# ============================================================================
# Figures by region
# ============================================================================

# Area, macro area, row area, cells, cell area
set figures {}
dict for {name box} $regions {
  set macro_area 0.0
  dict for {sram sram_box} $srams {
    set macro_area [expr {$macro_area + [overlap $box $sram_box]}]
  }
  dict set figures $name [list [box_area $box] $macro_area 0.0 0 0.0]
}

read_cells $block top_cells top_spacers
foreach cell $top_cells {
  lassign $cell x y area
  dict for {name box} $regions {
    if {[inside $box $x $y]} {
      lassign [dict get $figures $name] region_area macro_area row_area count cell_area
      dict set figures $name [list $region_area $macro_area $row_area [incr count] [expr {$cell_area + $area}]]
      break
    }
  }
}

foreach row [row_boxes $block] {
  dict for {name box} $regions {
    set part [overlap $box $row]
    if {$part == 0.0} continue
    lassign [dict get $figures $name] region_area macro_area row_area count cell_area
    dict set figures $name [list $region_area $macro_area [expr {$row_area + $part}] $count $cell_area]
  }
}

# The channels' area is what the lanes leave of the cluster's box
lassign [dict get $figures "Lane channels and east edge"] region_area macro_area row_area count cell_area
dict for {name box} $lanes {
  set region_area [expr {$region_area - [box_area $box]}]
}
dict set figures "Lane channels and east edge" [list $region_area $macro_area $row_area $count $cell_area]

# Each lane holds the lane database's own cells, rows and macros
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(REGIONS_LANE_ODB)
set lane_block [[$lane_db getChip] getBlock]
set lane_scale [expr {double([$lane_block getDbUnitsPerMicron])}]
read_cells $lane_block lane_cells lane_spacers
set lane_cell_area 0.0
foreach cell $lane_cells {
  set lane_cell_area [expr {$lane_cell_area + [lindex $cell 2]}]
}
set lane_row_area 0.0
foreach row [row_boxes $lane_block] {
  set lane_row_area [expr {$lane_row_area + [box_area $row]}]
}
set lane_macro_area 0.0
foreach inst [$lane_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_macro_area [expr {$lane_macro_area + [box_area [box_list [$inst getBBox] $lane_scale]]}]
  }
}
dict for {name box} $lanes {
  dict set figures $name [list [box_area $box] $lane_macro_area $lane_row_area [llength $lane_cells] $lane_cell_area]
}

# Totals of the top's own regions and of the whole die
set top_total {0.0 0.0 0.0 0 0.0}
set die_total {0.0 0.0 0.0 0 0.0}
dict for {name values} $figures {
  set die_total [lmap total $die_total value $values {expr {$total + $value}}]
  if {![dict exists $lanes $name]} {
    set top_total [lmap total $top_total value $values {expr {$total + $value}}]
  }
}

# ============================================================================
# Tables
# ============================================================================

proc grouped {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc utilization {cell_area row_area} {
  return [expr {$row_area > 0 ? [format %.1f%% [expr {100.0 * $cell_area / $row_area}]] : "-"}]
}

set header {Region {Area (um2)} {Macros (um2)} {Rows (um2)} Cells {Cell area (um2)} Utilization}
set lines {}
set tsv [open $::env(REGIONS_TSV) w]
puts $tsv [join $header \t]
foreach {name values} [concat $figures [list "Top without the lanes" $top_total "Die" $die_total]] {
  lassign $values region_area macro_area row_area count cell_area
  set name [string map {u_lane "Lane u_lane"} $name]
  lappend lines [list $name [grouped $region_area] [grouped $macro_area] [grouped $row_area] \
    [grouped $count] [grouped $cell_area] [utilization $cell_area $row_area]]
  puts $tsv [join [list $name [format %.0f $region_area] [format %.0f $macro_area] [format %.0f $row_area] \
    $count [format %.0f $cell_area] [utilization $cell_area $row_area]] \t]
}
close $tsv

# Simple table, the totals set off by a rule of dashes
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {fields widths} {
  set columns {}
  foreach field $fields width $widths {
    lappend columns [format [expr {[llength $columns] == 0 ? "%-${width}s" : "%${width}s"}] $field]
  }
  return [string trimright [join $columns "  "]]
}

set spacers [expr {$top_spacers + [dict size $lanes] * $lane_spacers}]
set rst [open $::env(REGIONS_RST) w]
set sources [lmap path [list $::env(REGIONS_ODB) $::env(REGIONS_LANE_ODB)] {
  file join {*}[lrange [file split $path] end-1 end]
}]
puts $rst ".. Generated by flow/sampler/regions.tcl from [join $sources { and }]"
puts $rst ""
puts $rst $rule
puts $rst [table_line $header $widths]
puts $rst $rule
foreach line $lines {
  if {[lindex $line 0] eq "Top without the lanes"} {
    puts $rst [string map {= -} $rule]
  }
  puts $rst [table_line $line $widths]
}
puts $rst $rule
puts $rst ""
puts $rst "Utilization is cell area over row area. Cells leave out the [grouped $spacers] fill and decap"
puts $rst "cells (class CORE SPACER) of the die, lanes included."
close $rst

set rst [open $::env(REGIONS_RST)]
puts [read $rst]
close $rst
