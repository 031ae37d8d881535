# ----------------------------------------------------------------------------
# global_route.tcl    Top diodes, global route and timing repair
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

# TopMetal1 tracks at the layer's least pitch. The kit's track table puts
# them 2.28 um apart, but TopMetal1's least width and spacing are both
# 1.64 um, so wires on neighbouring tracks break TopMetal1.b, and the global
# router counts 1.44 times the tracks that the detailed router can use.
# Over the band macros, which 215 nets cross at g_macro[1] alone, run
# top-23's detailed route still had 297 of its 722 violations on TopMetal1
# at its tenth iteration. The lane routes no signal on TopMetal1, and no top
# stage before this one reads its tracks (the placer is timing driven only,
# the pins are on Metal2 and Metal3), so the tracks are set here, where the
# routers first read them.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm1_grid [[ord::get_db_block] findTrackGrid $tm1]
if {$tm1_grid ne "NULL"} {
  odb::dbTrackGrid_destroy $tm1_grid
}
lassign $top_metal1_tracks tm1_x tm1_y tm1_x_offset tm1_y_offset
make_tracks TopMetal1 -x_pitch $tm1_x -y_pitch $tm1_y -x_offset $tm1_x_offset -y_offset $tm1_y_offset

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
# Diodes at the lane edges and SRAM pins
# ============================================================================

# The lane abstract states the gate area behind each lane input and the
# diffusion of the driver behind each output (flow/sampler_lane/antenna.py).
# Without them no antenna check sees a lane's gates, so the stage stops.
set block  [ord::get_db_block]
set gated  0
foreach mterm [[[ord::get_db] findMaster $lane_master] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
    incr gated
  }
}
if {$gated == 0} {
  error "global_route: the $lane_master abstract states no ANTENNAGATEAREA, so nets into the lanes cannot be checked"
}
puts "global_route: $gated $lane_master inputs with a gate area"

# check_antennas cannot add the lane's own wiring on an input net to the
# top's. On the routed lane that wiring alone gives a cumulative ratio of up
# to 125 of the 200 allowed (clk), and over 50 on 150 of the 233 inputs that
# reach a gate. Each net into a lane input therefore gets a diode beside the
# lane pin, whose diffusion covers the wiring of both levels. The diodes
# beside the top gates that a lane output drives spare the repair below about
# a hundred nets whose gate side runs long before it meets the lane's driver.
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

source flow/common/macro_diodes.tcl
add_macro_diodes $antenna_cell $antenna_pin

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

# Clock nets are the tree's, and stay held through the repairs
# (flow/sampler/clock_fanout.tcl).
source flow/sampler/clock_fanout.tcl
hold_clock_nets 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Wire buffers that legalization moved far off their net's line are taken
# out again before the router sees them (flow/sampler/detour.tcl). The
# resizer puts them on the line from driver to loads, which often crosses a
# macro or the lane cluster, and legalization then moves them to the
# nearest free row: up to 1,176 um on run top-25, whose routed database
# had 127 such chains, the worst setup path among them.
source flow/sampler/detour.tcl
global_route -start_incremental
detailed_placement -max_displacement $legalize_distance
set detours [llength [remove_detour_buffers 2.0 300 $reports/5_1_detour_design.rpt]]
puts "global_route: $detours detour chains removed after repair_design"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup \
  -setup_margin $grt_setup_margin \
  -skip_last_gasp

# Hold is repaired on the global route's own parasitics. On placement
# parasitics the clock nets that cross the SRAM rows, which the router takes
# round the macros, were up to 0.2 ns a stage too fast, and the trunk nets,
# which it puts on the upper layers, up to 0.8 ns a branch too slow: hold
# repaired to +0.051 ns there read -1.150 ns on global-route parasitics
# (run top-19, third global route). Repairing with the router live, every
# hold buffer rerouted the die (updateDirtyRoutes): 95 minutes for 25
# buffers. So the global route's parasitics are written out and read back as
# SPEF, which the resizer keeps for every net it does not touch, and only
# the new buffers' own nets are estimated from placement. The repair runs
# inside the incremental route, so that the router learns the new nets;
# outside it, legalization crashed in the router's callback
# (GlobalRouter::addDirtyNet, run top-19's second global route).
set hold_spef $::env(FLOW_DIR)/5_1_grt_hold.spef
estimate_parasitics -global_routing -spef_file $hold_spef
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $hold_spef]_$corner.spef
}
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

# ============================================================================
# Drivers after the antenna repair
# ============================================================================

# Jumpers and diodes reroute the nets they mend, and some grow well past
# what their drivers were sized for: on run top-21's global route a
# sg13g2_buf_1 drove 0.57 pF at 2.4 ns (setup -1.297 ns), after the setup
# repair had ended at +0.040 ns. The drivers of nets over their slew or
# capacitance limit are swapped for the strongest cell of their family
# (flow/sampler/upsize.tcl), which keeps every wire; the run top-19 ECO that
# did so on sign-off's parasitics took setup from -0.864 ns to -0.240 ns.
# The parasitics are estimated before the incremental route starts, since
# once it has started the router holds no routes to estimate from (EST-0005).
# A driver with no stronger cell (run top-22: a sg13g2_nor2_2 on 0.49 pF at
# 3.1 ns of slew, setup -2.539 ns) is left to repair_design, with the clock
# nets held as before.
source flow/sampler/upsize.tcl
estimate_parasitics -global_routing
global_route -start_incremental
set upsized [upsize_violating_drivers $reports/5_1_grt_electrical.rpt]
puts "global_route: $upsized drivers upsized after the antenna repair"
detailed_placement -max_displacement $legalize_distance
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_upsize.rpt

# The macros' read data nets are held again for it (RSZ-0169 on their
# Liberty limit, flow/sampler/read_data.tcl) and released after.
source flow/sampler/read_data.tcl
set read_pins [macro_read_pins $top_macros]
foreach iterm $read_pins {
  [$iterm getNet] setDoNotTouch 1
}
# A global-route estimate leaves the nets that the upsizing changed marked
# stale, and repair_design then stops (EST-0104, run top-23); a placement
# estimate clears the marks first.
estimate_parasitics -placement
estimate_parasitics -global_routing
hold_clock_nets 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_clock_nets 0
foreach iterm $read_pins {
  [$iterm getNet] setDoNotTouch 0
}
# The nets whose detours are taken out after the last repair_design get
# stronger drivers in their place, on placement estimates, since the
# router holds no routes inside the incremental route.
global_route -start_incremental
detailed_placement -max_displacement $legalize_distance
set detours [llength [remove_detour_buffers 2.0 300 $reports/5_1_detour_final.rpt]]
puts "global_route: $detours detour chains removed after the last repair_design"
if {$detours > 0} {
  estimate_parasitics -placement
  set upsized [upsize_violating_drivers $reports/5_1_grt_detour_electrical.rpt]
  puts "global_route: $upsized drivers upsized after the detours"
  detailed_placement -max_displacement $legalize_distance
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_final.rpt
check_placement -verbose

# Buffers and diodes need their supply pins joined
global_connect

save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt
