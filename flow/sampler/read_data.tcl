# ----------------------------------------------------------------------------
# read_data.tcl    Buffers at the macros' far read data pins
# ----------------------------------------------------------------------------

# The macros' read data nets are held from the scan stage, because their
# Liberty limit of 6.4e-14 pF stops the resizer (RSZ-0169). A register
# placed far from its macro then leaves the pin over the SDC's 64 fF, which
# no repair can mend (run top-18: 209 pins, up to 631 fF). Each read data
# net whose loads lie farther than the reach from the pin gets a buffer at
# the pin: the held net from the pin to the buffer stays short, and the
# buffer's own net is free for the repairs.

proc macro_read_pins {macros} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc buffer_far_read_data {pins reach_um buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach iterm $pins {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [[$load getInst] getLocation] lx ly
      set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
    }
    if {$reach <= $reach_um * $dbu} continue
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$count
    incr count
  }
  # The net on each pin is held again, whether or not it was buffered
  foreach iterm $pins {
    [$iterm getNet] setDoNotTouch 1
  }
  puts "read_data: $count of [llength $pins] read data nets buffered at the macro pin"
  return $count
}
