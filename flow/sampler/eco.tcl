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
# A round reads the routed stage ECO_IN (6_final) and writes ECO_OUT
# (6_1_eco), so that a second round can start from the first one's result.
set eco_in  6_final
set eco_out 6_1_eco
if {[info exists ::env(ECO_IN)]} {
  set eco_in $::env(ECO_IN)
}
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}
open_stage $eco_in $top_sdc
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
  extract_routed $::env(FLOW_DIR)/${eco_out}_before.spef
}
report_stage ${eco_out}_before

# ============================================================================
# Repair
# ============================================================================

# Every cell is noted with its master and place, so that the nets of new,
# resized and moved cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  # Sign-off's placement check counts no physical-only cell (run top-19's
  # second ECO round: two moved diodes listed under except matched no change)
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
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

# Steps: lane clock balance, clock fanout split, detour buffer removal, clock driver upsizing
# for clock pin slew, driver upsizing for slew and capacitance, then setup
# (resizing only, since with sign-off's parasitics the resizer cannot buffer
# a routed net) and hold. The clock tree stage's late branches can leave a
# clock buffer with over eight loads after its own split (13 on run top-33),
# so every round splits again. The read data buffers and repair_design's
# wire buffers (read_data, design) stay available by name in ECO_STEPS; on
# run top-18 the wire buffers were legalized up to 846 um from their place.
# Each run names its steps in the log.
set steps {lane_clock fanout detour clock_slew upsize setup hold}
if {[info exists ::env(ECO_STEPS)]} {
  set steps $::env(ECO_STEPS)
}
foreach step $steps {
  if {$step ni {lane_clock fanout read_data design detour clock_slew upsize setup hold}} {
    error "eco: unknown step '$step'"
  }
}
puts "eco: steps $steps"

# ============================================================================
# Lane clock balance
# ============================================================================

# Each lane branch's buffer is sized while every net still has sign-off's
# parasitics (flow/sampler/lane_clock.tcl). A branch within 20 ps of the
# top's mean at the slow corner is left as it is.
source flow/kit/cells.tcl
set lane_clock_buffers {}
foreach {cell reason} $kit_clock_cells {
  if {[string match sg13g2_buf_* $cell]} {
    lappend lane_clock_buffers $cell
  }
}
if {"lane_clock" in $steps} {
  source flow/sampler/lane_clock.tcl
  set trims [balance_lane_clocks 0.02 $lane_clock_buffers $reports/${eco_out}_lane_clock.rpt]
  puts "eco: [llength $trims] lane clock branch buffers placed or resized"
}

# ============================================================================
# Clock fanout
# ============================================================================

set split_nets {}
if {"fanout" in $steps} {
  source flow/sampler/clock_fanout.tcl

  # The tree stage's own split can leave a twin by the name that a second
  # split of the same buffer takes (run top-35), so such twins are renamed
  # first.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set twin_net [$block findNet [$net getName]_twin]
    if {$twin_net ne "NULL"} {
      $twin_net rename [$net getName]_twin_tree
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set twin [$block findInst [[$iterm getInst] getName]_twin]
      if {$twin ne "NULL"} {
        $twin rename [[$iterm getInst] getName]_twin_tree
      }
    }
  }
  set split_nets [split_clock_fanout 8 $antenna_cell]
}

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
if {"read_data" in $steps} {
  set read_buffers [buffer_far_read_data $read_pins $read_data_reach sg13g2_buf_4 eco_read_buffer]
  puts "eco: $read_buffers read data nets buffered at the macro pin"
} else {
  foreach iterm $read_pins {
    [$iterm getNet] setDoNotTouch 1
  }
}

# Diodes and jumpers added at global route left a few weak drivers beyond
# their slew limit.
if {"design" in $steps} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}

# ============================================================================
# Detours
# ============================================================================

# Wire buffer chains that legalization put far off their net's line are
# taken out (flow/sampler/detour.tcl), and the nets that gained their loads
# are routed again.
set detour_nets {}
set clock_swaps {}
if {"detour" in $steps} {
  source flow/sampler/detour.tcl
  set detour_nets [remove_detour_buffers 2.0 300 $reports/${eco_out}_detour.rpt]
  puts "eco: [llength $detour_nets] detour chains of wire buffers removed"
}

# ============================================================================
# Clock pin slew
# ============================================================================

# Clock leaf drivers whose sinks are over the slew threshold at the slow
# corner get the next buffer size (flow/sampler/clock_slew.tcl). Sign-off
# holds clock pins to 150 ps at the typical corner, which the ECO does not
# time; on run top-25 the slow corner's clock pin slews were 1.43 to 1.64
# times the typical ones, so the threshold is 150 ps times 1.3.
set eco_clock_slew 0.195
if {"clock_slew" in $steps} {
  source flow/sampler/clock_slew.tcl
  set clock_swaps [upsize_clock_drivers $eco_clock_slew 3 $reports/${eco_out}_clock_slew.rpt]
  puts "eco: [llength $clock_swaps] clock drivers upsized for clock pin slew"
}

# ============================================================================
# Driver upsizing
# ============================================================================

# With sign-off's parasitics loaded the resizer cannot buffer a routed net
# (RSZ-0075), and repair_design's wire buffers on nets across the lanes
# were legalized hundreds of microns away (run top-18's ECO). A weak driver
# on a long net is instead swapped for a stronger cell of its family, which
# keeps its net and its wires. Every pin within 5% of its capacitance
# limit is taken, as placement repairs to a margin (run top-33's round 3
# left place41788/X 0.1 fF over), and every pin over its slew limit.
set eco_electrical_margin 0.05
if {"upsize" in $steps} {
  source flow/sampler/upsize.tcl
  set upsized [upsize_violating_drivers $reports/${eco_out}_electrical.rpt $eco_electrical_margin sg13g2_buf_8]
  puts "eco: $upsized drivers upsized for slew or capacitance"
}

# The new buffers' wires are only estimated here, so hold is repaired
# 20 ps beyond the stage margin to keep the margin at sign-off. Flat timing
# takes the port reference over the lanes' registers too, and the lane
# clock balance leaves each branch up to a buffer step from the top's
# mean, so hold is repaired 40 ps further. Without the balance, that gap
# failed two scan_in hold paths in flat timing at -0.004 ns (run top-35).
set eco_setup_margin    0.02
set eco_hold_margin     0.03
set flat_reference_skew 0.04
set hold_margin [expr {$eco_hold_margin + 0.02 + $flat_reference_skew}]

# Buffers stay and pins keep their nets, so every changed net belongs to a
# new, resized or moved cell. The resizer cannot build a buffer tree from
# the routed database (RSZ-0075 on run top-19, and RSZ-0074 stopped run
# top-24's first round), so setup is repaired by sizing alone and the
# buffers that upsizing needs come from insert_buffer.
set repair_args [list \
  -setup_margin $eco_setup_margin \
  -hold_margin $hold_margin \
  -skip_buffer_removal \
  -skip_buffering \
  -skip_gate_cloning \
  -skip_pin_swap \
  -skip_last_gasp]
if {"setup" in $steps && "hold" in $steps} {
  repair_timing -setup -hold {*}$repair_args
} elseif {"setup" in $steps} {
  repair_timing -setup {*}$repair_args
} elseif {"hold" in $steps} {
  repair_timing -hold {*}$repair_args
}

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
foreach net [concat $split_nets $detour_nets] {
  dict set touched [$net getName] $net
}

# The nets in the routed database's last router violations are rerouted
# too, from new guides: run top-19's two TopMetal1 shorts by the band
# macros outlived every iteration of its detailed route and of its ECO's.
if {$eco_in eq "6_final"} {
  set drc_report $::env(FLOW_DIR)/reports/5_2_route_drc.rpt
} else {
  set drc_report $::env(FLOW_DIR)/reports/${eco_in}_drc.rpt
}
if {![file exists $drc_report]} {
  error "eco: no router violation report $drc_report"
}
set file [open $drc_report]
set violating 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {![string match net:* $source]} continue
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      close $file
      error "eco: no net for $source in $drc_report"
    }
    if {[$net isSpecial]} continue
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr violating
    }
  }
}
close $file
puts "eco: $violating nets of the router's last violations added"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt

# ============================================================================
# Route
# ============================================================================

set route_args [list \
  -output_drc $reports/${eco_out}_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1]

detailed_route {*}$route_args

for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/${eco_out}_antennas_$round.rpt]} {
    break
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin -allow_congestion
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/${eco_out}_antennas.rpt

# ============================================================================
# Fill and hand-off files
# ============================================================================

filler_placement $filler_cells
check_placement -verbose
global_connect

# The start cells that the round moved or removed, added to those of the
# round it started from, go to ${eco_out}_changed.txt: the sign-off
# configuration of the ECO lists them under [frozen] except, so that its
# placement check holds every other cell to the routed database.
set changed [dict create]
set earlier $::env(FLOW_DIR)/${eco_in}_changed.txt
if {[file exists $earlier]} {
  set file [open $earlier]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $file
}
# Cells that an earlier round added are no start cells of the routed
# database, and a name under except that matches no change fails the check
# (run top-19's third round: a buffer of the second). Each round adds its
# own new cells to ${eco_out}_added.txt.
set added [dict create]
set earlier_added $::env(FLOW_DIR)/${eco_in}_added.txt
if {[file exists $earlier_added]} {
  set file [open $earlier_added]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      dict set added $name 1
    }
  }
  close $file
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [string map {\\ {}} [$inst getName]] 1
  }
}
set file [open $::env(FLOW_DIR)/${eco_out}_added.txt w]
foreach name [lsort [dict keys $added]] {
  puts $file $name
}
close $file
# Sign-off's clock_tree check counts a clock buffer swapped in place as a
# change (run top-25's first round: 4 of the 6 swaps, the 2 others were
# also moved)
foreach name $clock_swaps {
  dict set changed [string map {\\ {}} $name] 1
}
dict for {name place} $start_place {
  set plain [string map {\\ {}} $name]
  if {[dict exists $added $plain]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient]] ne $place} {
    dict set changed $plain 1
  }
}
set file [open $::env(FLOW_DIR)/${eco_out}_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
puts "eco: [dict size $changed] start cells moved or removed since the routed database"

save_stage ${eco_out}
write_def $::env(FLOW_DIR)/${eco_out}.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/${eco_out}.v

extract_routed $::env(FLOW_DIR)/${eco_out}.spef
report_stage ${eco_out}
