# ----------------------------------------------------------------------------
# scan_enable.tcl    Balanced buffer tree for the scan enable
# ----------------------------------------------------------------------------

# Placement's fanout repair strings the scan enable's buffers along one
# Steiner tree, a chain of about 130 buffers that reached the north lanes
# 94 ns after the edge (run top-32, shift mode). The tree below replaces
# that chain: the sinks are split by location into groups of at most the
# fanout limit, each group gets a buffer, and the buffers are grouped again
# up to the port's input buffer.

# Leaf pins behind a net and the buffers between them
proc enable_leaves {net leaves_name buffers_name} {
  upvar 1 $leaves_name leaves $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      lappend buffers $inst
      enable_leaves [[$inst findITerm X] getNet] leaves buffers
    } else {
      lappend leaves $iterm
    }
  }
}

# Pin position in DBU
proc enable_position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most limit items by halving along the longer side
proc enable_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [enable_groups [lrange $sorted $half end] $limit]]
}

proc build_enable_tree {port limit leaf_master upper_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Root net behind the port's input buffer
  set net [[$block findBTerm $port] getNet]
  set drivers [$net getITerms]
  foreach iterm $drivers {
    if {![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      error "scan_enable: $port drives [[$iterm getInst] getName], not only input buffers"
    }
  }
  if {[llength $drivers] == 0} {
    error "scan_enable: $port drives no input buffer"
  }
  set first [lindex $drivers 0]
  set root [[[$first getInst] findITerm X] getNet]

  # Timed on both clocks, the port can leave placement with several
  # buffers from the fanout repair. Their loads join the first one's.
  foreach iterm [lrange $drivers 1 end] {
    set inst [$iterm getInst]
    set out [[$inst findITerm X] getNet]
    foreach sink [$out getITerms] {
      if {[$sink getInst] ne $inst} {
        $sink disconnect
        $sink connect $root
      }
    }
    foreach pin [$inst getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  # Old buffers out
  set leaves {}
  set buffers {}
  enable_leaves $root leaves buffers
  set inner {}
  foreach inst $buffers {
    lappend inner [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $leaves {
    $iterm disconnect
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }

  # Levels of buffers until the root can drive them all
  set items [lmap iterm $leaves {concat [list $iterm] [enable_position $iterm]}]
  set level 0
  set created 0
  while {[llength $items] > $limit} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    set next {}
    set index 0
    foreach group [enable_groups $items $limit] {
      set name scan_enable_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $out
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 0] connect $out
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]

      # At the member nearest the centroid, which lies on a row or a lane edge
      set best ""
      foreach item $group {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set place [lrange $item 1 2]
        }
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] {*}$place]
      incr index
      incr created
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  puts "scan_enable: [llength $leaves] pins of $port, [llength $buffers] buffers removed, $created placed in $level levels"
}
