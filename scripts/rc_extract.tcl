# ----------------------------------------------------------------------------
# rc_extract.tcl    Per-layer wire totals from OpenRCX on a routed level
# ----------------------------------------------------------------------------

# Inputs come from RC_LEVEL, RC_ODB (routed database), RC_RULES (extraction
# rules) and RC_FOLDER (output). The flow's own RC settings are written
# beside the extracted totals, so the compare needs no second session.

foreach name {RC_LEVEL RC_ODB RC_RULES RC_FOLDER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "rc_extract: FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(RC_ODB) $::env(RC_RULES)] {
  if {![file exists $path]} {
    puts "rc_extract: FAIL $path is missing"
    exit 1
  }
}
set folder $::env(RC_FOLDER)
file mkdir $folder

# Name of the extracted database for the table's generator line
set digest [string range [lindex [exec sha256sum $::env(RC_ODB)] 0] 0 11]
set out [open $folder/source.txt w]
puts $out "$::env(RC_LEVEL) [file tail $::env(RC_ODB)] (sha256 $digest)"
close $out

# ============================================================================
# Flow settings
# ============================================================================

# The Liberty sets the user units (kohm and pF) in which the flow's values
# are reported.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(RC_ODB)

# Source the RC files that the flow's stage loader sources, so that the
# compare follows any change there.
source flow/common/load.tcl
set sourced 0
foreach line [split [info body open_stage] \n] {
  if {[regexp {^\s*source\s+(.*(setRC|layer_rc)[^ ]*)\s*$} $line -> path]} {
    source [subst $path]
    incr sourced
  }
}
if {$sourced == 0} {
  puts "rc_extract: FAIL the stage loader sources no RC file"
  exit 1
}

# A level's global route stage may source a table of its own after the
# loader, and that table is what its estimates use.
set stage_script flow/$::env(RC_LEVEL)/global_route.tcl
if {![file exists $stage_script]} {
  puts "rc_extract: FAIL $stage_script is missing"
  exit 1
}
set stage_file [open $stage_script]
foreach line [split [read $stage_file] \n] {
  if {[regexp {^\s*source\s+(\S*(setRC|layer_rc)\S*)\s*$} $line -> path]} {
    source [subst $path]
    puts "rc_extract: $::env(RC_LEVEL) global route also sources $path"
  }
}
close $stage_file

tee -file $folder/flow_layer_rc.rpt -quiet {report_layer_rc}

# Placement wire RC, converted from ohm/m and F/m
set scene [sta::cmd_scene]
set out [open $folder/flow_wire_rc.csv w]
puts $out "class,r_ohm_per_um,c_ff_per_um"
puts $out [format "signal,%.6g,%.6g" [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
  [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
puts $out [format "clock,%.6g,%.6g" [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
  [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
close $out

# ============================================================================
# Extraction
# ============================================================================

# One resistor a shape and vias apart, so that every segment lies on one
# layer. The capacitance of a segment then holds its ground and coupling
# parts (coupling taken at a Miller factor of 1), and vias carry none.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES) -max_res 0 -no_merge_via_res
write_spef $folder/extracted.spef

# ============================================================================
# Totals by layer
# ============================================================================

# A net is a clock net if the tree builder marked it or it reaches a clock pin
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cut layer of a via shape
proc cut_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    return unknown
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return unknown
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set total {}
set nets 0
set clock_nets 0
set unrouted 0
set capacitance 0.0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr nets
  set class signal
  if {[clock_net $net]} {
    set class clock
    incr clock_nets
  }
  foreach rseg [$net getRSegs] {
    set id [$rseg getShapeId]
    set shape [$wire getShape $id]
    if {[$shape isVia]} {
      set key "$class,via,[cut_layer $shape]"
      set length 0.0
    } else {
      set key "$class,wire,[[$shape getTechLayer] getName]"
      set length [expr {double([$shape getLength]) / $dbu}]
    }
    if {![info exists total($key)]} {
      set total($key) {0 0.0 0.0 0.0}
    }
    set segment_c [$rseg getCapacitance 0 1.0]
    set capacitance [expr {$capacitance + $segment_c}]
    lassign $total($key) count sum_length sum_r sum_c
    set total($key) [list [incr count] [expr {$sum_length + $length}] \
      [expr {$sum_r + [$rseg getResistance 0]}] [expr {$sum_c + $segment_c}]]
  }
}

set out [open $folder/extracted.csv w]
puts $out "class,kind,layer,count,length_um,r_ohm,c_ff"
foreach key [lsort [array names total]] {
  lassign $total($key) count sum_length sum_r sum_c
  puts $out [format "%s,%d,%.3f,%.6g,%.6g" $key $count $sum_length $sum_r $sum_c]
}
close $out

puts [format "rc_extract: %d routed nets (%d clock), %.3f pF, %d multi-pin nets without wires" \
  $nets $clock_nets [expr {$capacitance * 1e-3}] $unrouted]
if {$nets == 0} {
  puts "rc_extract: FAIL [file tail $::env(RC_ODB)] holds no routed net"
  exit 1
}
