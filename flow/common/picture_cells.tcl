# ----------------------------------------------------------------------------
# picture_cells.tcl    Cell boxes by unit for the layout pictures
# ----------------------------------------------------------------------------

set odb_file $::env(PICTURE_ODB)
if {![file exists $odb_file]} {
  error "picture_cells: $odb_file does not exist"
}
read_db $odb_file
source $::env(PICTURE_UNITS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_text {box} {
  set scale [expr {double($::dbu)}]
  return [format "%.2f\t%.2f\t%.2f\t%.2f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# ============================================================================
# Classes
# ============================================================================

# The units of the level come first, then the neutral classes
set labels  {}
set colours {}
foreach entry $picture_units {
  lappend labels  [lindex $entry 0]
  lappend colours [lindex $entry 1]
}
set clock_class  [llength $labels]
set repair_class [expr {$clock_class + 1}]
set other_class  [expr {$clock_class + 2}]
lappend labels  "Clock tree" "Repair buffers and diodes" "Logic not traced to a unit"
lappend colours #505050 #a0a0a0 #d8d8d8

set buffer_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dly*}

proc unit_of_name {name} {
  set index 0
  foreach entry $::picture_units {
    foreach pattern [lindex $entry 2] {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  return -1
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Buffers are sorted out first, because the resizer's names (hold12, input3)
# can match a unit's register names. Synthesis leaves most gates unnamed
# (_123_), so those are traced below.
set cells    {}
set untraced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name  [$inst getName]
  set class [unit_of_name $name]
  set master_name [$master getName]
  set buffer 0
  foreach pattern $buffer_masters {
    if {[string match $pattern $master_name]} {
      set buffer 1
    }
  }
  if {[string match clk* $name] || ($buffer && [drives_clock $inst])} {
    set class $clock_class
  } elseif {[$master getType] eq "CORE_ANTENNACELL" || ($buffer && ![regexp {^_\d+_$} $name])} {
    set class $repair_class
  } elseif {$class < 0} {
    set class $other_class
    lappend untraced $inst
  }
  set unit($inst) $class
  lappend cells $inst
}

# ============================================================================
# Tracing unnamed logic
# ============================================================================

# An unnamed cell takes the unit of the nearest named cell, searching
# outwards from every named cell at once over signal nets. Clock nets and
# nets of more than 16 pins (reset, scan enable, ties) would join unrelated
# units, so the search does not cross them.
set fanout_limit 16

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![info exists ::net_cells($net)]} {
      set members {}
      set pins [$net getITerms]
      if {[llength $pins] <= $::fanout_limit} {
        foreach pin $pins {
          lappend members [$pin getInst]
        }
      }
      set ::net_cells($net) $members
    }
    lappend found {*}$::net_cells($net)
  }
  return $found
}

foreach inst $untraced {
  set open($inst) 1
}
set queue {}
foreach inst $cells {
  if {$unit($inst) < $clock_class} {
    lappend queue $inst
  }
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  foreach next [neighbours $inst] {
    if {[info exists open($next)]} {
      unset open($next)
      set unit($next) $unit($inst)
      lappend queue $next
    }
  }
}
puts "picture_cells: [llength $untraced] unnamed cells, [array size open] not traced to a unit"

# ============================================================================
# Output
# ============================================================================

set out [open $::env(PICTURE_TSV) w]
puts $out "die\t[box_text [$block getDieArea]]"

foreach row [$block getRows] {
  puts $out "row\t[box_text [$row getBBox]]"
}

# A blockage on the die's origin is the keep-out, if the level has one
set die_box [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set label ""
  if {[info exists picture_keepout] && [$box xMin] == [$die_box xMin] && [$box yMin] == [$die_box yMin]} {
    set label $picture_keepout
  }
  puts $out "blockage\t$label\t[box_text $box]"
}

# Macros and blocks, labelled by their pattern
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set labelled {}
foreach entry $picture_macros {
  lassign $entry pattern format
  set index 0
  foreach name [lsort -dictionary $macros] {
    if {$name in $labelled || ![string match $pattern $name]} continue
    lappend labelled $name
    set label [string map [list %s $name %d $index] $format]
    puts $out "macro\t$label\t[box_text [[$block findInst $name] getBBox]]"
    incr index
  }
}

array set count {}
foreach inst $cells {
  incr count($unit($inst))
}
foreach label $labels colour $colours index [lsearch -all $labels *] {
  set number [expr {[info exists count($index)] ? $count($index) : 0}]
  puts $out "unit\t$index\t$label\t$colour\t$number\t[expr {$index >= $clock_class}]"
  puts [format "picture_cells: %-30s %7d" $label $number]
}

foreach inst $cells {
  puts $out "cell\t$unit($inst)\t[box_text [$inst getBBox]]"
}
close $out
