# ----------------------------------------------------------------------------
# lane_clock.tcl    Lane registers balanced to the top's mean clock arrival
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival at the
# registers. Sign-off reads each lane through its view and takes that mean
# over the top's own registers, while a flat reading takes it over the
# lanes' registers too, which are nearly three quarters of the total. The
# clock tree stage can only balance the lanes with their view's longest
# clock path, and on run top-36 the lanes' registers came 0.142 ns (slow)
# and 0.057 ns (fast) ahead of the top's, which moved the flat reference
# 0.102 ns ahead of sign-off's. Each lane branch therefore gets a buffer
# at its root whose size brings the mean of its lanes' registers to the
# top's mean at the slow corner, with sign-off's parasitics loaded.

# Lane latency tables (flow/sampler_lane/clock_latency.tcl), in ns
proc read_lane_latency {path} {
  set table {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] ||
        ![string is double -strict [lindex $line 1]]} {
      close $file
      error "lane_clock: unparsed line '$line' in $path"
    }
    lappend table $line
  }
  close $file
  if {[llength $table] < 2} {
    error "lane_clock: $path holds fewer than two slews"
  }
  return $table
}

proc lane_latency {table slew} {
  set count [llength $table]
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $table [expr {$index - 1}]] slew0 latency0
    lassign [lindex $table $index] slew1 latency1
    if {$slew <= $slew1 || $index == $count - 1} {
      if {$slew < [lindex $table 0 0] || $slew > $slew1} {
        error "lane_clock: clk slew $slew ns lies outside the latency table"
      }
      return [expr {$latency0 + ($latency1 - $latency0) * ($slew - $slew0) / ($slew1 - $slew0)}]
    }
  }
}

# Mean register arrival of each lane in ns, by corner: the clk pin's
# arrival, midway between early and late as sign-off takes it, plus the
# lane's latency at the pin's slew. The late slew is the slow corner's and
# the early slew the fast corner's.
proc lane_register_means {lanes tables} {
  sta::worst_slack_cmd max
  set means [dict create]
  foreach lane $lanes {
    set vertex [lindex [[get_pins $lane/clk] vertices] 0]
    set arrivals [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
    set slews [dict create slow [expr {[$vertex slew rise max] * 1e9}] \
                           fast [expr {[$vertex slew rise min] * 1e9}]]
    foreach corner {slow fast} {
      set latency [lane_latency [dict get $tables $corner] [dict get $slews $corner]]
      dict set means $lane $corner [expr {[dict get $arrivals $corner] * 1e9 + $latency}]
    }
  }
  return $means
}

# Lanes below a clock net, followed through buffers
proc lanes_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::lane_master} {
        lappend found [$inst getName]
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [lsort $found]
}

# Top mean less the branch's lane mean, in ns by corner
proc branch_offset {lanes top_means tables} {
  set means [lane_register_means $lanes $tables]
  set offset [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    foreach lane $lanes {
      set sum [expr {$sum + [dict get $means $lane $corner]}]
    }
    dict set offset $corner [expr {[dict get $top_means $corner] - $sum / [llength $lanes]}]
  }
  return $offset
}

proc balance_lane_clocks {tolerance masters report} {
  set block [ord::get_db_block]
  set tables [dict create \
    slow [read_lane_latency $::env(LANE_LATENCY_SLOW)] \
    fast [read_lane_latency $::env(LANE_LATENCY_FAST)]]

  # The top's mean as sign-off's SDC takes it, the lanes left out
  lassign [::clock_arrival::measure clk] name pins seconds
  set top_means [dict create]
  foreach corner {slow fast} {
    if {![dict exists $seconds $corner]} {
      error "lane_clock: no mean clock arrival at the $corner corner"
    }
    dict set top_means $corner [expr {[dict get $seconds $corner] * 1e9}]
  }

  set channel [open $report w]
  puts $channel [format "%-8s %-18s %-14s %9s %9s" branch lanes buffer slow_ns fast_ns]
  set changed {}
  foreach side {north south} {
    set root [$block findInst clktrunk_lanes_${side}_root]
    if {$root eq "NULL"} {
      error "lane_clock: no lane branch root clktrunk_lanes_${side}_root"
    }
    set net [[$root findITerm X] getNet]
    set trim_name lane_clock_trim_$side
    set trim [$block findInst $trim_name]
    if {$trim ne "NULL"} {
      set net [[$trim findITerm X] getNet]
    }
    set lanes [lanes_below $net]
    if {![llength $lanes]} {
      error "lane_clock: no lane below [$net getName]"
    }

    set offset [branch_offset $lanes $top_means $tables]
    set present [expr {$trim eq "NULL" ? "-" : [[$trim getMaster] getName]}]
    puts $channel [format "%-8s %-18s %-14s %+9.4f %+9.4f" $side [join $lanes ,] $present \
      [dict get $offset slow] [dict get $offset fast]]
    flush $channel
    if {abs([dict get $offset slow]) <= $tolerance} continue
    if {$trim eq "NULL" && [dict get $offset slow] < 0} continue

    # Each size is timed in place, and the one nearest the top's mean stays
    if {$trim eq "NULL"} {
      set trim [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] $trim_name]
      set trim_net [odb::dbNet_create $block ${trim_name}_clk]
      $trim_net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $trim_net
        }
      }
      [$trim findITerm A] connect $net
      [$trim findITerm X] connect $trim_net
      $trim setLocation {*}[$root getLocation]
      $trim setPlacementStatus PLACED
      set candidates $masters
    } else {
      set candidates [concat [list [[$trim getMaster] getName]] $masters]
    }
    set best ""
    foreach master $candidates {
      $trim swapMaster [[ord::get_db] findMaster $master]
      set after [branch_offset $lanes $top_means $tables]
      puts $channel [format "%-8s %-18s %-14s %+9.4f %+9.4f" $side [join $lanes ,] $master \
        [dict get $after slow] [dict get $after fast]]
      if {$best eq "" || abs([dict get $after slow]) < [lindex $best 1]} {
        set best [list $master [expr {abs([dict get $after slow])}]]
      }
    }
    $trim swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set after [branch_offset $lanes $top_means $tables]
    puts $channel [format "%-8s %-18s %-14s %+9.4f %+9.4f  kept" $side [join $lanes ,] [lindex $best 0] \
      [dict get $after slow] [dict get $after fast]]
    lappend changed $trim
  }
  close $channel
  return $changed
}
