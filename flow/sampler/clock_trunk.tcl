# ----------------------------------------------------------------------------
# clock_trunk.tcl    Top clock regions, trunk and region balance
# ----------------------------------------------------------------------------

# The lane cluster fills the north-east of the die, and the top's sinks lie
# round it in four regions: the north strip, the south strip with its port
# band, the row between the two SRAM rows, and the west column. One builder
# tree over all of them put branch points inside the lanes, whose buffers
# the legalizer then moved up to 1.1 mm, and that gave 2 ns of skew (run
# top-12). Each region therefore gets a root and a tree of its own, fed by a
# trunk that runs round the lanes and the macros.

set trunk_block  [ord::get_db_block]
set trunk_dbu    [$trunk_block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_root_buffer]

# ============================================================================
# Floorplan objects
# ============================================================================

set lanes_left   1e12
set lanes_bottom 1e12
set lanes_top    0
set sram_boxes   {}
foreach inst [$trunk_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $lane_master} {
    set lanes_left   [expr {min($lanes_left, [$box xMin])}]
    set lanes_bottom [expr {min($lanes_bottom, [$box yMin])}]
    set lanes_top    [expr {max($lanes_top, [$box yMax])}]
  } else {
    lappend sram_boxes [list [$box yMin] [$box yMax]]
  }
}

# The band's SRAM row is the upper one, and the strip between it and the
# vector store's row below holds both rows' clock pins and read registers.
set sram_top [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 1}]]
set band_bottom $sram_top
foreach box $sram_boxes {
  if {[lindex $box 1] == $sram_top} {
    set band_bottom [expr {min($band_bottom, [lindex $box 0])}]
  }
}
set strip_bottom [[$trunk_block getCoreArea] yMin]
foreach box $sram_boxes {
  if {[lindex $box 1] < $band_bottom} {
    set strip_bottom [expr {max($strip_bottom, [lindex $box 1])}]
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
#
# Sinks below the band's SRAM row form a region of their own, fed along the
# corridor. In one south tree, nets from branch points above the row to
# sinks below it were routed round the macros: clkbuf_3_1_0 of run top-23
# drove 0.094 pF after the tree and 0.538 pF at global route, and clocked
# the vector store's read registers 0.5 ns later than planned.
proc clock_region {x y} {
  set reach [expr {round(2 * $::lane_channel * $::trunk_dbu)}]
  if {$y >= $::lanes_top - $reach && $x >= $::lanes_left - $reach} {
    return north
  }
  if {$y < $::band_bottom + $reach && $x >= $::keepout_right} {
    return strip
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

# ============================================================================
# Clock gates by region
# ============================================================================

# A clock gate whose registers lie in several regions gets a clone in each
# further region, placed at the middle of that region's registers, so that
# no gated branch runs from one region's tree into another's. In run top-27
# the collector's group gate clocked 244 registers spread over 3.1 mm, 2.0
# ns below the gate and 1.4 ns after the mean register, and its paths to
# the queue registers set the worst setup slack of the global route.
set cloned_gates 0
foreach gate [$trunk_block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[[$gate findITerm CLK] getNet] ne $clock_net} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue

  set by_region [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    dict lappend by_region [clock_region {*}[sink_location $iterm]] $iterm
  }
  if {[dict size $by_region] == 0} continue

  set largest ""
  dict for {region iterms} $by_region {
    if {$largest eq "" || [llength $iterms] > [llength [dict get $by_region $largest]]} {
      set largest $region
    }
  }

  # A gate outside its registers' region moves to their middle
  set gate_region [clock_region {*}[sink_location [$gate findITerm CLK]]]
  if {$gate_region ne $largest} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [dict get $by_region $largest] {
      lassign [sink_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $by_region $largest]]
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    puts [format "clock_trunk: %s moved from the %s region to its %d registers in the %s region" \
      [$gate getName] $gate_region $count $largest]
  }

  dict for {region iterms} $by_region {
    if {$region eq $largest} continue
    set clone [odb::dbInst_create $trunk_block [$gate getMaster] [$gate getName]_$region]
    set clone_net [odb::dbNet_create $trunk_block [$gated_net getName]_$region]
    $clone_net setSigType CLOCK
    foreach pin [$gate getITerms] {
      if {[$pin getNet] eq "NULL"} continue
      if {[$pin isOutputSignal]} {
        [$clone findITerm [[$pin getMTerm] getName]] connect $clone_net
      } else {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [sink_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
    $clone setOrient [$gate getOrient]
    $clone setPlacementStatus PLACED
    incr cloned_gates
    puts [format "clock_trunk: %s cloned for %d registers in the %s region" [$gate getName] [llength $iterms] $region]
  }
}
puts "clock_trunk: $cloned_gates clock gate clones"

# The lane clock pins take branches of their own, because they must lead
# the registers by the lanes' insertion delay.
set regions {north south strip west lanes_north lanes_south}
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
# band above the reference band's macros, the strip root between the two
# SRAM rows and the north root in the north strip's middle.
foreach region $regions {
  lassign [dict get $region_box $region] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$region in {south lanes_south}} {
    set y [expr {($sram_top + $lanes_bottom) / 2}]
  } elseif {$region eq "strip"} {
    set y [expr {($strip_bottom + $band_bottom) / 2}]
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
proc trunk_buffer {name input_net x y {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $::trunk_block $master $name]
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

# Registers and lanes below each region's root, followed through the
# tree's buffers and the clock gates, so that a gated register counts in the
# region of its gate. Grouped by place instead, the north strip's mean took
# in the west tree's late gated registers, and the north tree ended 0.4 ns
# before the mean (run top-23).
proc branch_members {} {
  set found [dict create]
  foreach region $::regions {
    set pending [list [dict get $::region_net $region]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*df*" $master] || $master eq $::lane_master} {
          dict set found [$inst getName] $region
        } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

# Slow-corner clock arrival at each member register
proc member_arrivals {members} {
  set arrival [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $members $name]} {
      dict set arrival $name [get_property $pin arrival_max_rise]
    }
  }
  return $arrival
}

# Mean arrival of each region, the lanes' with their insertion delay
proc region_latency {} {
  set members [branch_members]
  set arrival [member_arrivals $members]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set pin [get_pins [$inst getName]/clk]
    dict set arrival [$inst getName] [expr {[get_property $pin arrival_max_rise] + $::lane_insertion}]
  }
  set sum   [dict create]
  set count [dict create]
  dict for {name arrival} $arrival {
    set region [dict get $members $name]
    dict incr count $region
    if {![dict exists $sum $region]} {
      dict set sum $region 0.0
    }
    dict set sum $region [expr {[dict get $sum $region] + $arrival}]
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

# ============================================================================
# Late gated branches
# ============================================================================

# The builder balances a gate's clock pin with the registers of its region
# and adds the gated tree below it, so a gate over a wide spread of
# registers clocks them late: after cloning, the main group gate of the
# collector still clocked 175 registers 0.75 ns after the mean (run top-28).
# Such a gate's clock pin moves up the tree one buffer a round, and a buffer
# left without loads is removed.
proc gated_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "*df*" $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc advance_late_gates {limit rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set members [branch_members]
    set arrival [member_arrivals $members]
    set region_values [dict create]
    dict for {name value} $arrival {
      dict lappend region_values [dict get $members $name] $value
    }
    set moved 0
    foreach gate [$block getInsts] {
      if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
      set gated_net [[$gate findITerm GCLK] getNet]
      if {$gated_net eq "NULL"} continue
      set values {}
      set region ""
      foreach name [gated_registers $gated_net] {
        if {[dict exists $arrival $name]} {
          lappend values [dict get $arrival $name]
          set region [dict get $members $name]
        }
      }
      if {$region eq ""} continue
      set late [expr {[mean_of $values] - [mean_of [dict get $region_values $region]]}]
      if {$late <= $limit} continue

      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
      if {[string match clktrunk_* [$driver getName]]} continue
      set upper [[$driver findITerm A] getNet]
      if {$upper eq "NULL"} continue
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moved
      puts [format "clock_trunk: round %d %s %.3f ns late, clocked ahead of %s" $round \
        [$gate getName] $late [$driver getName]]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
    if {$moved == 0} break
  }
}

# ============================================================================
# Port registers
# ============================================================================

# Port budgets count from the mean arrival at all the core registers, and
# the gated trees arrive after the free leaves that carry the port
# registers: the tile and address registers of run top-23 came about 0.5 ns
# before the mean at global route. Each leaf's port registers are moved
# behind a chain of leaf buffers that makes up the difference. The resets
# and test controls are left out, because sign-off holds them by a max
# delay or by case analysis, and gives scan_en half of the 40 ns shift
# period.
proc port_registers {members} {
  set skipped {clk hclk rst_n hresetn scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $members [$inst getName]] && [string match "*df*" [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

proc delay_leaf {iterms count master} {
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] dx dy
    incr x $dx
    incr y $dy
    $iterm disconnect
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  # The chain's last buffer drives the leaf's port registers, and a
  # sg13g2_buf_2 on 8 of them gave 172.9 ps at the typical corner (run
  # top-25, at most 150 ps); past cts_port_loads registers it is the
  # stronger cts_port_last_buffer.
  set last $master
  if {[llength $iterms] > $::cts_port_loads} {
    set last [[ord::get_db] findMaster $::cts_port_last_buffer]
  }
  for {set index 0} {$index < $count} {incr index} {
    set cell [expr {$index == $count - 1 ? $last : $master}]
    set net [trunk_buffer clkport_$::port_buffers $net $x $y $cell]
    incr ::port_buffers
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

set port_buffers 0

proc balance_port_registers {step cell} {
  set master [[ord::get_db] findMaster $cell]
  set members [branch_members]
  set ports [port_registers $members]
  puts "clock_trunk: [dict size $ports] port registers on clk"
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrival [member_arrivals $members]
    set values [dict values $arrival]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    set leaves [dict create]
    dict for {name inst} $ports {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || ![dict exists $arrival $name]} continue
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    set added 0
    set earliest 0.0
    set latest 0.0
    dict for {net iterms} $leaves {
      set offset 0.0
      foreach iterm $iterms {
        set offset [expr {$offset + [dict get $arrival [[$iterm getInst] getName]] - $mean}]
      }
      set offset [expr {$offset / [llength $iterms]}]
      set earliest [expr {min($earliest, $offset)}]
      set latest [expr {max($latest, $offset)}]
      set buffers [expr {int(floor(-$offset / $step + 0.5))}]
      if {$buffers > 0} {
        delay_leaf $iterms $buffers $master
        incr added $buffers
      }
    }
    puts [format "clock_trunk: round %d mean %.3f ns, port leaves %+.3f to %+.3f ns, %d buffers added" \
      $round $mean $earliest $latest $added]
    if {$added == 0} break
  }
}
