# ----------------------------------------------------------------------------
# clock_fanout.tcl    Twin clock buffers beyond the fanout limit
# ----------------------------------------------------------------------------

# The tree builder gives the root buffer of some gated and hclk trees 16
# loads, twice Liberty's fanout limit, which sign-off holds clock nets to as
# well. Each such buffer gets a twin beside it on the same input, and the
# twin takes the sinks of the east half. Antenna diodes count as no load.
# Returns the nets that lost sinks to a twin.
proc clock_loads {net diode} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq $diode} continue
    lappend loads $iterm
  }
  return $loads
}

proc split_clock_fanout {limit diode_cell} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_cell]
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [clock_loads $net $diode]
    if {[llength $loads] <= $limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      puts "clock_fanout: [$net getName] has [llength $loads] loads and no buffer to split"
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
  }
  puts "clock_fanout: [llength $split_nets] clock buffers split"
  return $split_nets
}

# The repairs after the tree put wire buffers on clock nets: run top-19's
# repair_design drove five registers and three leaf buffers of the
# collector's group clock from one sg13g2_buf_16 1 mm away, at 376 ps of
# clock slew. Clock nets are held while the resizer works and released after.
proc hold_clock_nets {held} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch $held
      incr count
    }
  }
  puts "clock_fanout: [expr {$held ? "held" : "released"}] $count clock nets"
  return $count
}

# repair_clock_nets takes the kit's strongest buffer, sg13g2_buf_16, which
# is not on the clock cell list (flow/kit/cells.tcl): run top-22's repair put
# 112 of them on clock nets. Each clock net driver of that master is
# swapped for the list's strongest buffer.
proc swap_clock_buffers {from to} {
  set master [[ord::get_db] findMaster $to]
  set swapped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $from} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "clock_fanout: $swapped clock drivers swapped from $from to $to"
  return $swapped
}
