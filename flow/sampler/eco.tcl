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

# The tree builder gives the root buffer of some gated and hclk trees 16
# loads, twice Liberty's fanout limit, which sign-off holds clock nets to as
# well. Each such buffer gets a twin beside it on the same input, and the
# twin takes the sinks of the east half. Antenna diodes count as no load.
set fanout_limit 8
set split_nets {}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq $::diode} continue
    lappend loads $iterm
  }
  return $loads
}

set diode [[ord::get_db] findMaster $antenna_cell]
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts "eco: clock net [$net getName] has [llength $loads] loads and no buffer to split"
    continue
  }

  set ordered [lsort -real -index 0 [lmap iterm $loads {
    list [lindex [$iterm getAvgXY] 1] $iterm
  }]]
  set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      [$twin findITerm $pin] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$twin findITerm $pin] connect $twin_net
    }
  }
  foreach entry $moved {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setOrient [$driver getOrient]
  $twin setPlacementStatus PLACED
  lappend split_nets $net
  incr twins
}
puts "eco: $twins clock buffers split"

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
