# ----------------------------------------------------------------------------
# upsize.tcl    Stronger drivers for nets over their slew or capacitance limit
# ----------------------------------------------------------------------------

# The pins over their max slew limit, and those whose max capacitance
# slack is below margin times their limit, are traced to their nets'
# drivers. Each driver that is a kit
# cell outside the clock trees and the held nets is swapped for the
# strongest cell of its family (the name up to the last '_' and a drive
# number), so the net and its wires stay as they are. A driver that has no
# stronger cell, such as a hold delay cell or a lane output, gets the
# buffer_cell beside it when one is given and the pin is over its limit,
# which takes over the net's loads (insert_buffer works on the netlist, so
# it serves where the resizer cannot buffer on sign-off's parasitics).
# Returns the number of cells swapped or added; the report goes to the file
# given.
#
# The pins are read from the worst upsize_report_count of each check, never
# from report_check_types -violators: that filter counts a capacitance
# slack under 1 fF as zero, and left place41788/X at 300.1 fF against 300
# on run top-33 while sign-off failed it. Slew takes no margin, because its
# reading has no such tolerance and a swapped driver's net is routed again:
# on run top-eco-1, buf_8 to buf_16 on net18242 (3.1 mm into
# u_lane1/scan_in[6]) came back with 3.4 times the resistance, and the pin's
# slew rose from 2.39 to 5.29 ns.
set upsize_report_count 3000

proc upsize_violating_drivers {report {margin 0.0} {buffer_cell ""}} {
  set_cmd_units -digits 4
  tee -file $report -quiet [list report_check_types -max_slew -max_capacitance -max_count $::upsize_report_count]
  set_cmd_units -digits 2
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  # Every listed pin must be parsed, and the last one of each check must
  # lie outside the margin, else the list was cut short
  set selected {}
  set check ""
  set listed 0
  set last_inside 0
  set unparsed_lines 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      if {[string match "max *" $line]} {
        if {$listed >= $::upsize_report_count && $last_inside} {
          error "upsize: more than $::upsize_report_count pins within the margin in one check"
        }
        set check $line
        set listed 0
        set last_inside 0
      }
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> name limit value slack]} {
      puts "upsize: unparsed line '$line'"
      incr unparsed_lines
      continue
    }
    incr listed
    if {$check eq "max slew"} {
      set last_inside [expr {$slack < 0.0}]
    } elseif {$check eq "max capacitance"} {
      set last_inside [expr {$slack < $margin * $limit}]
    } else {
      error "upsize: pin $name under an unknown check '$check'"
    }
    if {$last_inside} {
      lappend selected $name [expr {$slack < 0.0}]
    }
  }
  if {$listed >= $::upsize_report_count && $last_inside} {
    error "upsize: more than $::upsize_report_count pins within the margin in one check"
  }
  if {$unparsed_lines > 0} {
    error "upsize: $unparsed_lines report lines could not be parsed"
  }
  puts "upsize: [expr {[llength $selected] / 2}] pins over their slew limit or within [expr {$margin * 100}]% of their capacitance limit"

  set block [ord::get_db_block]
  set db [ord::get_db]
  set drivers [dict create]
  set unparsed 0
  foreach {name over} $selected {
    set k [string last / $name]
    if {$k < 0} {
      # A port over its limit has no cell to swap
      continue
    }
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$k - 1}]]]
    set pin_name [string range $name [expr {$k + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      puts "upsize: no instance for $name"
      incr unparsed
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "upsize: no net on $name"
      incr unparsed
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set over_before 0
        if {[dict exists $drivers [$net getName]]} {
          set over_before [lindex [dict get $drivers [$net getName]] 3]
        }
        dict set drivers [$net getName] [list [$candidate getInst] $net $candidate [expr {$over || $over_before}]]
      }
    }
  }
  if {$unparsed > 0} {
    error "upsize: $unparsed violating pins could not be traced"
  }

  set dont_use {}
  source flow/kit/cells.tcl
  foreach {cell reason} $kit_dont_use {
    lappend dont_use $cell
  }
  set swapped 0
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {net_name entry} $drivers {
    lassign $entry inst net driver_pin over
    set name [$inst getName]
    set master [$inst getMaster]
    set best ""
    if {![$master isBlock] && [regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
      set best [stronger_cell $db $family $drive $dont_use]
    }
    if {$best ne ""} {
      puts "upsize: $name [$master getName] -> [$best getName]"
      $inst swapMaster $best
      incr swapped
    } elseif {$buffer_cell ne "" && $over} {
      lassign [$driver_pin getAvgXY] found x y
      # A driver that is already its family's strongest buffer drives a
      # net too long for any cell (run top-25's first ECO round: a
      # sg13g2_buf_16 on a 3.1 mm scan input net of a lane, 3.35 ns): the
      # new buffer goes halfway to the loads' centre, as a repeater.
      if {[string match sg13g2_buf_* [$master getName]]} {
        set lx 0
        set ly 0
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
          lassign [$iterm getAvgXY] load_found load_x load_y
          incr lx $load_x
          incr ly $load_y
          incr loads
        }
        if {$loads > 0} {
          set x [expr {($x + $lx / $loads) / 2}]
          set y [expr {($y + $ly / $loads) / 2}]
        }
      }
      set buffer_name upsize_buffer_$::upsize_buffers
      incr ::upsize_buffers
      puts [format "upsize: %s (%s) keeps its net, %s at %.1f %.1f drives %s" $name [$master getName] \
        $buffer_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name
      incr added
    }
  }
  return [expr {$swapped + $added}]
}

set upsize_buffers 0

# The strongest cell of a family with a drive above the one given, or ""
proc stronger_cell {db family drive dont_use} {
    set best ""
    set best_drive $drive
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        if {![regexp {^(.*)_([0-9]+)$} [$other getName] -> other_family other_drive]} continue
        if {$other_family ne $family || [$other getName] in $dont_use} continue
        if {$other_drive > $best_drive} {
          set best $other
          set best_drive $other_drive
        }
      }
    }
    return $best
}
