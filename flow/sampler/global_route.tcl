# ----------------------------------------------------------------------------
# global_route.tcl    Top lane diodes, global route and timing repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl
source flow/sampler/backend_settings.tcl
source flow/sampler_lane/report.tcl

set ::clock_tree_built 1
read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 4_1_cts $top_sdc
source flow/kit/layer_rc.tcl
source flow/kit/corner_rc.tcl
scale_corner_rc flow/kit/layer_rc.tcl
routing_layers top

# The top uses under a fifth of its routing, but the buses from the corridor
# turn into the south strip beside the lane cluster. With the lane's derating
# ten rounds left an overflow of 4,169, of which 3,887 lay over the lanes on
# 452 nets that cross them, and 282 at the corridor's turn into the port band.
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ============================================================================
# Diodes at the lane edge
# ============================================================================

# The lane's abstract carries no antenna areas, so check_antennas cannot see
# the gates behind a lane input or the top gates that a lane output drives.
# Each such net gets a diode beside the lane pin or beside the gate.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster $antenna_cell]
set diodes 0

proc add_diode {net x y} {
  set name lane_diode_$::diodes
  incr ::diodes
  set inst [odb::dbInst_create $::block $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $::antenna_pin] connect $net
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock] || ![$sink isInputSignal]} continue
        add_diode $net {*}[$inst getLocation]
      }
    }
  }
}
puts "global_route: $diodes diodes at the lane edges"

global_connect
detailed_placement -max_displacement $legalize_distance
check_placement -verbose

# ============================================================================
# First route
# ============================================================================

# Each time overflow is left, the router takes the tree's non-default rule
# off one clock net and starts its rounds again, which took the top's route
# past an hour. The rules are taken off every clock net at the start.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: non-default rule taken off $ndr_nets clock nets"

# Overflow left after the rounds goes on to the detailed router, which
# reports it as violations.
pin_access
global_route -congestion_iterations $grt_rounds -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_first

# ============================================================================
# Repair on routed parasitics
# ============================================================================

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

global_route -start_incremental
detailed_placement -max_displacement $legalize_distance
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup \
  -setup_margin $grt_setup_margin \
  -skip_last_gasp

# Hold is repaired on placement parasitics, which the corner-scaled table
# gives. On global-route parasitics every hold buffer reroutes the die
# (updateDirtyRoutes): run top-19's repair of 1,608 hold endpoints took 95
# minutes for 25 buffers. The repair runs inside the incremental route, so
# that the router learns the new buffers' nets; outside it, legalization
# crashed in the router's callback (GlobalRouter::addDirtyNet, run top-19's
# second global route).
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement -max_displacement $legalize_distance
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

# The macros' read data nets are held since the scan stage, and a diode
# cannot join a held net (ODB-0373), so the hold is lifted for the repair.
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr held
  }
}
puts "global_route: dont_touch cleared on $held nets"

# Without -allow_congestion the reroute after the first diodes tries to clear
# the overflow that the first route left, and ran single-threaded for over
# half an hour without end (run top-17).
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin \
  -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

# Buffers and diodes need their supply pins joined
global_connect

save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt
