# ----------------------------------------------------------------------------
# view_error.tcl    Lane timing view against flat timing, per pin
# ----------------------------------------------------------------------------

# Run by scripts/view_error.sh in sta, one side and corner a session. The
# hierarchical side (VIEW_SIDE=hier) links every lane to its Liberty view
# and writes the slack at each lane pin. The flat side reads the lane's own
# netlist and parasitics for every copy, takes the slack through the same
# pins and writes the difference against the hierarchical table.

proc fail {message} {
  puts "view_error: FAIL $message"
  exit 1
}

foreach name {VIEW_SIDE VIEW_CORNER VIEW_TOP_DIR VIEW_SDC VIEW_OUT SIGNOFF_MODE PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set side   $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set tag    "$::env(SIGNOFF_MODE)/$corner"
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}
if {$side ni {hier flat}} {
  fail "unknown side $side"
}

# ============================================================================
# Lane pin groups
# ============================================================================

# Motion vectors reach the lane as load_data beats of their own load_kind,
# so the lane has no vector pins and the load group covers them.
set groups {
  reset   {input  {rst_n}}
  request {input  {request_*}}
  load    {input  {load_*}}
  link    {output {result_* load_credit request_ready loaded_* released_*}}
  scan    {any    {scan_in* scan_out* scan_en}}
}
if {[info exists ::env(VIEW_GROUPS)]} {
  set groups $::env(VIEW_GROUPS)
}

# ============================================================================
# Libraries
# ============================================================================

# The kit's macro views of the fast corner are characterised at -55 C
set macro_corner [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  fast_1p32V_m40C fast_1p32V_m55C]
set view_corner [dict create \
  slow_1p08V_125C slow \
  fast_1p32V_m40C fast]
if {![dict exists $macro_corner $corner]} {
  fail "unknown corner $corner"
}

set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PLATFORM_DIR)/lib/${macro}_[dict get $macro_corner $corner].lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

set netlists   [list $::env(VIEW_TOP_DIR)/layout/final.v]
set parasitics [list $::env(VIEW_TOP_DIR)/parasitics/$corner.spef]
if {$side eq "hier"} {
  if {![info exists ::env(VIEW_LANE_VIEWS)]} {
    fail "VIEW_LANE_VIEWS is not set"
  }
  lappend libraries $::env(VIEW_LANE_VIEWS)/sampler_lane_[dict get $view_corner $corner].lib
} else {
  foreach name {VIEW_LANE_DIR VIEW_HIER} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  lappend netlists $::env(VIEW_LANE_DIR)/layout/final.v
  lappend parasitics $::env(VIEW_LANE_DIR)/parasitics/$corner.spef
}
foreach path [concat $libraries $netlists $parasitics [list $::env(VIEW_SDC)]] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

foreach path $libraries {
  read_liberty $path
}
foreach path $netlists {
  read_verilog $path
}
link_design sampler

foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    fail "sampler has no instance $lane"
  }
}

# Each SPEF is read with the divider it declares
proc read_parasitics {path args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef {*}$args $path
  sta::set_path_divider /
}
read_parasitics [lindex $parasitics 0]
if {$side eq "flat"} {
  foreach lane $lanes {
    read_parasitics [lindex $parasitics 1] -path $lane
  }
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ============================================================================
# Slack at each lane pin
# ============================================================================

proc slack {pin path_delay} {
  set value [get_property $pin slack_$path_delay]
  if {$value eq "INF" || $value > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

# The worst pin of a list, as slack and name
proc worst {pins path_delay} {
  set found [list INF -]
  foreach pin $pins {
    set value [slack $pin $path_delay]
    if {$value ne "INF" && ([lindex $found 0] eq "INF" || $value < [lindex $found 0])} {
      set found [list $value [get_full_name $pin]]
    }
  }
  return $found
}

# In the flat netlist a lane pin is hierarchical and has no timing of its
# own. The paths through it are those through the leaf inputs on its far
# side: inside the lane for an input, outside it for an output.
proc far_side {lane pin} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {[$leaf is_load] && [string match $lane/* [get_full_name $leaf]] == $inside} {
      lappend pins $leaf
    }
  }
  $iterator finish
  return $pins
}

set rows {}
set missing 0
foreach lane $lanes {
  set lane_pins [get_pins $lane/*]
  dict for {group rule} $groups {
    lassign $rule direction patterns
    set count 0
    foreach pin $lane_pins {
      set port [$pin port_name]
      if {$direction ne "any" && [get_property $pin direction] ne $direction} continue
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set matched 1
        }
      }
      if {!$matched} continue
      incr count
      if {$side eq "hier"} {
        set setup [list [slack $pin max] $lane/$port]
        set hold  [list [slack $pin min] $lane/$port]
      } else {
        set far [far_side $lane $pin]
        set setup [worst $far max]
        set hold  [worst $far min]
      }
      lappend rows [list $group $lane/$port {*}$setup {*}$hold]
    }
    if {$count == 0} {
      puts "view_error: no pin of group $group on $lane"
      incr missing
    }
  }
}
if {$missing > 0} {
  fail "$tag $missing lane pin groups not found"
}

file mkdir [file dirname $::env(VIEW_OUT)]
set channel [open $::env(VIEW_OUT) w]
puts $channel [join {group pin setup setup_at hold hold_at} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
if {$side eq "hier"} {
  puts "view_error: $tag hierarchical slack at [llength $rows] lane pins"
  exit 0
}

# ============================================================================
# Error of the view
# ============================================================================

# Error is hierarchical slack less flat slack, so a positive figure means
# the view is optimistic. A pin timed on one side only is an error too.
set channel [open $::env(VIEW_HIER)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] group pin setup setup_at hold hold_at
  set hier($pin) [list $setup $hold]
}
close $channel

# The view may be optimistic by the clock's hold uncertainty at most
set tolerance 0.05
if {[info exists ::env(VIEW_TOLERANCE)]} {
  set tolerance $::env(VIEW_TOLERANCE)
}

set failures 0
set table {}
foreach row $rows {
  lassign $row group pin flat_setup setup_at flat_hold hold_at
  if {![info exists hier($pin)]} {
    fail "$pin is missing from the hierarchical table"
  }
  foreach check {setup hold} flat [list $flat_setup $flat_hold] hier_slack $hier($pin) {
    if {$flat eq "INF" && $hier_slack eq "INF"} continue
    if {$flat eq "INF" || $hier_slack eq "INF"} {
      puts "view_error: FAIL $tag $check at $pin timed on one side only (view $hier_slack, flat $flat)"
      incr failures
      continue
    }
    set error [format %.4f [expr {$hier_slack - $flat}]]
    lappend table [list $group $check $pin $error $hier_slack $flat]
  }
}

set channel [open [file rootname $::env(VIEW_OUT)].error.tsv w]
puts $channel [join {group check pin error view flat} \t]
foreach row $table {
  puts $channel [join $row \t]
}
close $channel

dict for {group rule} $groups {
  set summary [format "view_error: %-20s %-8s" $tag $group]
  set timed 0
  foreach check {setup hold} {
    set high {}
    set low  {}
    foreach row $table {
      lassign $row row_group row_check pin error
      if {$row_group ne $group || $row_check ne $check} continue
      incr timed
      if {$high eq "" || $error > [lindex $high 0]} {
        set high [list $error $pin]
      }
      if {$low eq "" || $error < [lindex $low 0]} {
        set low [list $error $pin]
      }
    }
    if {$high eq ""} {
      append summary [format "  %-5s untimed %52s" $check ""]
      continue
    }
    append summary [format "  %-5s max %+.3f %-24s min %+.3f %-24s" $check \
      [lindex $high 0] "([lindex $high 1])" [lindex $low 0] "([lindex $low 1])"]
  }
  puts $summary
  foreach row $table {
    lassign $row row_group row_check pin error
    if {$row_group eq $group && $error > $tolerance} {
      puts "view_error: FAIL $tag $row_check at $pin, view optimistic by $error ns"
      incr failures
    }
  }
  if {$timed == 0} {
    puts "view_error: FAIL $tag no pin of group $group is timed"
    incr failures
  }
}
exit [expr {$failures > 0}]
