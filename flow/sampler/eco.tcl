# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed top
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl
source flow/sampler/backend_settings.tcl
source flow/sampler_lane/report.tcl

set ::clock_tree_built 1
read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 6_final $top_sdc
routing_layers top

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own extraction is used when a run has left one for each
# corner, else the routed wires are extracted here.
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set spef_dir ""
if {[info exists ::env(SPEF_DIR)]} {
  set spef_dir $::env(SPEF_DIR)
}
# Sign-off names each file after the kit's corner (slow_1p08V_125C.spef)
set spef_files [dict create]
foreach corner {slow fast} {
  set found [glob -nocomplain $spef_dir/${corner}_*.spef]
  if {[llength $found] == 1} {
    dict set spef_files $corner [lindex $found 0]
  }
}
if {[dict size $spef_files] == 2} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
} else {
  puts "eco: no sign-off parasitics in '$spef_dir', extracting the routed wires"
  extract_routed $::env(FLOW_DIR)/6_1_eco_before.spef
}
report_stage 6_1_eco_before

# ============================================================================
# Repair
# ============================================================================

# Every cell is noted with its master and place, so that the nets of new,
# resized and moved cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Only the plain filler masters are taken out, as in the lane, so that no
# decap cell ever lands in a routed row.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed filler cells removed"

global_route -start_incremental

# ============================================================================
# Clock fanout
# ============================================================================

source flow/sampler/clock_fanout.tcl
set split_nets [split_clock_fanout 8 $antenna_cell]

# ============================================================================
# Macro read data
# ============================================================================

# Read data nets whose loads still lie far from the pin get a buffer
# there (flow/sampler/read_data.tcl). Every read data net is held again for
# the repairs, and released for the diodes after them.
source flow/sampler/read_data.tcl
set read_data_reach 150
set dbu [$block getDbUnitsPerMicron]
set read_pins [macro_read_pins $top_macros]
set read_buffers [buffer_far_read_data $read_pins $read_data_reach sg13g2_buf_4 eco_read_buffer]
puts "eco: $read_buffers read data nets buffered at the macro pin"

# Diodes and jumpers added at global route left a few weak drivers beyond
# their slew limit.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# The new buffers' wires are only estimated here, so hold is repaired
# 20 ps beyond the stage margin to keep the margin at sign-off.
set eco_setup_margin 0.02
set eco_hold_margin  0.03
set hold_margin [expr {$eco_hold_margin + 0.02}]

# Buffers stay and pins keep their nets, so every changed net belongs to a
# new, resized or moved cell.
repair_timing -setup -hold \
  -setup_margin $eco_setup_margin \
  -hold_margin $hold_margin \
  -skip_buffer_removal \
  -skip_pin_swap \
  -skip_last_gasp

foreach iterm $read_pins {
  [$iterm getNet] setDoNotTouch 0
}

# Unchanged cells are locked for legalization, so only new and resized
# cells move.
proc unchanged {inst before} {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq $now}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $before]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A wire buffer on a net across the lane cluster can land far from any
# free row, so the search reaches as far as in the placement stages.
set pre_legal [dict create]
foreach inst [$block getInsts] {
  dict set pre_legal [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement $legalize_distance
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells that legalization moved far are named, since a repair buffer far
# from where the resizer put it no longer does its repair.
set far_moves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $pre_legal $name]} continue
  lassign [dict get $pre_legal $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$moved > 50} {
    puts [format "eco: %s (%s) moved %.1f um in legalization" \
      $name [[$inst getMaster] getName] $moved]
    incr far_moves
  }
}
puts "eco: $far_moves cells moved over 50 um in legalization"

set touched [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst $before]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $split_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/6_1_eco_congestion.rpt

# ============================================================================
# Route
# ============================================================================

set route_args [list \
  -output_drc $reports/6_1_eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1]

detailed_route {*}$route_args

for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/6_1_eco_antennas_$round.rpt]} {
    break
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin -allow_congestion
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/6_1_eco_antennas.rpt

# ============================================================================
# Fill and hand-off files
# ============================================================================

filler_placement $filler_cells
check_placement -verbose
global_connect

save_stage 6_1_eco
write_def $::env(FLOW_DIR)/6_1_eco.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/6_1_eco.v

extract_routed $::env(FLOW_DIR)/6_1_eco.spef
report_stage 6_1_eco
