# ----------------------------------------------------------------------------
# clock_trunk.tcl    Top clock regions, trunk and region balance
# ----------------------------------------------------------------------------

# The lane cluster fills the north-east of the die, and the top's sinks lie
# round it in three regions: the north strip, the south strip with its port
# band, and the west column. One builder tree over all of them put branch
# points inside the lanes, whose buffers the legalizer then moved up to
# 1.1 mm, and that gave 2 ns of skew (run top-12). Each region therefore gets
# a root and a tree of its own, fed by a trunk that runs round the lanes.

set trunk_block  [ord::get_db_block]
set trunk_dbu    [$trunk_block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_root_buffer]

# ============================================================================
# Floorplan objects
# ============================================================================

set lanes_left   1e12
set lanes_bottom 1e12
set lanes_top    0
set sram_top     0
foreach inst [$trunk_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $lane_master} {
    set lanes_left   [expr {min($lanes_left, [$box xMin])}]
    set lanes_bottom [expr {min($lanes_bottom, [$box yMin])}]
    set lanes_top    [expr {max($lanes_top, [$box yMax])}]
  } else {
    set sram_top [expr {max($sram_top, [$box yMax])}]
  }
}

set keepout_right 0
foreach blockage [$trunk_block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    set keepout_right [$box xMax]
  }
}

set core_top [[$trunk_block getCoreArea] yMax]
set clock_net [[$trunk_block findBTerm clk] getNet]
set port_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# ============================================================================
# Regions
# ============================================================================

# The north strip starts at the west lanes' edge and the south strip at the
# corridor, so the west column also holds the corner north-west of the lanes.
# The lane clock pins lie on the lanes' outer edges.
proc clock_region {x y} {
  set reach [expr {round(2 * $::lane_channel * $::trunk_dbu)}]
  if {$y >= $::lanes_top - $reach && $x >= $::lanes_left - $reach} {
    return north
  }
  if {$y <= $::lanes_bottom + $reach && $x >= $::keepout_right} {
    return south
  }
  return west
}

proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The lane clock pins take branches of their own, because they must lead
# the registers by the lanes' insertion delay.
set regions {north south west lanes_north lanes_south}
foreach region $regions {
  dict set region_sinks $region {}
  dict set region_box $region [list 1e12 1e12 0 0]
}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  lassign [sink_location $iterm] x y
  set region [clock_region $x $y]
  if {$region eq "west" && $x >= $lanes_left} {
    puts "clock_trunk: sink [[$iterm getInst] getName] between the lanes"
  }
  if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
    set region lanes_$region
  }
  dict lappend region_sinks $region $iterm
  lassign [dict get $region_box $region] x0 y0 x1 y1
  dict set region_box $region [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
    [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Each root stands at the middle of its sinks, the south root in the port
# band above the reference band's macros and the north root in the north
# strip's middle.
foreach region $regions {
  lassign [dict get $region_box $region] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$region in {south lanes_south}} {
    set y [expr {($sram_top + $lanes_bottom) / 2}]
  } elseif {$region in {north lanes_north}} {
    set y [expr {($lanes_top + $core_top) / 2}]
  }
  dict set region_root $region [list $x $y]
  puts [format "clock_trunk: %-5s %5d sinks, root at %.1f %.1f" $region \
    [llength [dict get $region_sinks $region]] [expr {$x / double($trunk_dbu)}] [expr {$y / double($trunk_dbu)}]]
}

# ============================================================================
# Trunk
# ============================================================================

# A buffer every cts_buffer_distance along a Manhattan path. The path's last
# buffer is the region's root.
proc trunk_buffer {name input_net x y} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::trunk_block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  incr ::trunk_buffers
  return $output_net
}

proc trunk_path {name input_net points} {
  set step [expr {$::cts_buffer_distance * $::trunk_dbu}]
  set net $input_net
  set count 0
  set travelled 0.0
  set next $step
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point qx qy
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    while {$length > 0 && $next <= $travelled + $length} {
      set fraction [expr {($next - $travelled) / $length}]
      set net [trunk_buffer ${name}_$count $net \
        [expr {$px + $fraction * ($qx - $px)}] [expr {$py + $fraction * ($qy - $py)}]]
      incr count
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
    lassign $point px py
  }
  return [trunk_buffer ${name}_root $net $px $py]
}

set trunk_buffers 0
set hub_x [expr {$keepout_right + round($corridor * $trunk_dbu / 2)}]
set hub_net [trunk_path clktrunk_hub $clock_net [list [list 0 $port_y] [list $hub_x $port_y]]]

# The sinks leave the port net before the branches join it, so that only
# the trunk's first buffer stays on the port.
foreach region $regions {
  foreach iterm [dict get $region_sinks $region] {
    $iterm disconnect
  }
}

foreach region $regions {
  lassign [dict get $region_root $region] x y
  set root_net [trunk_path clktrunk_$region $hub_net \
    [list [list $hub_x $port_y] [list $hub_x $y] [list $x $y]]]
  foreach iterm [dict get $region_sinks $region] {
    $iterm connect $root_net
  }
  dict set region_net $region $root_net
}
puts "clock_trunk: $trunk_buffers trunk buffers"

# Nets behind the clock gates get a tree only if the builder is given them
set tree_nets {}
foreach region $regions {
  lappend tree_nets [[dict get $region_net $region] getName]
}
set gated_nets 0
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
    incr gated_nets
  }
}
lappend tree_nets [[[$trunk_block findBTerm hclk] getNet] getName]
puts "clock_trunk: [llength $tree_nets] tree nets, $gated_nets behind clock gates"

# ============================================================================
# Region balance
# ============================================================================

# The lanes' insertion delay at the slow corner, from their timing view
set file [open $::env(LANE_LIB_SLOW)]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $file] -> lane_insertion
close $file
puts "clock_trunk: lane insertion delay $lane_insertion ns"

# Mean slow-corner clock arrival at the registers of each region, and at
# the lanes' registers behind their clock pins
proc region_latency {} {
  set sum   [dict create]
  set count [dict create]
  set samples {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match "*df*" [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set region [clock_region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend samples $region [get_property $pin arrival_max_rise]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set region lanes_[clock_region {*}[sink_location [$inst findITerm clk]]]
    set pin [get_pins [$inst getName]/clk]
    lappend samples $region [expr {[get_property $pin arrival_max_rise] + $::lane_insertion}]
  }
  foreach {region arrival} $samples {
    if {![dict exists $sum $region]} {
      dict set sum $region 0.0
    }
    dict set sum $region [expr {[dict get $sum $region] + $arrival}]
    dict incr count $region
  }
  set latency [dict create]
  foreach region [dict keys $count] {
    dict set latency $region [expr {[dict get $sum $region] / [dict get $count $region]}]
    puts [format "clock_trunk: %-11s %5d sinks" $region [dict get $count $region]]
  }
  return $latency
}

# A region that is early gets buffers at the start of its branch, next to
# the hub.
proc delay_branch {region count} {
  set first [[ord::get_db_block] findInst clktrunk_${region}_0]
  if {$first eq "NULL"} {
    set first [[ord::get_db_block] findInst clktrunk_${region}_root]
  }
  set input [$first findITerm A]
  set net [$input getNet]
  lassign [$first getLocation] x y
  $input disconnect
  set base [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clktrunk_${region}_delay_*]]
  for {set index 0} {$index < $count} {incr index} {
    set net [trunk_buffer clktrunk_${region}_delay_[expr {$base + $index}] $net $x $y]
  }
  $input connect $net
}

proc balance_regions {step} {
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latency [region_latency]
    set latest 0.0
    dict for {region value} $latency {
      puts [format "clock_trunk: round %d %-11s mean latency %.3f ns" $round $region $value]
      set latest [expr {max($latest, $value)}]
    }
    set added 0
    dict for {region value} $latency {
      set count [expr {int(floor(($latest - $value) / $step))}]
      if {$count > 0} {
        delay_branch $region $count
        incr added $count
      }
    }
    if {$added == 0} break
  }
}
