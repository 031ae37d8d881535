# ----------------------------------------------------------------------------
# views.tcl    Lane abstract and timing views, one corner a session
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler_lane/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_DIR)/views
file mkdir $views

# ============================================================================
# Abstract
# ============================================================================

# The lane routes signals on Metal1 to Metal5 and uses TopMetal1 only for
# its supply straps, which are its supply pins. The abstract therefore
# blocks TopMetal1 only there, so that the top can route north to south
# over a lane between the straps.
if {$corner eq "abstract"} {
  read_db $::env(FLOW_DIR)/6_final.odb
  set lef $views/sampler_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set dropping 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set dropping 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set dropping [expr {[lindex [string trim $line] 1] eq "TopMetal1"}]
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  exit
}

# ============================================================================
# Timing model
# ============================================================================

# Only the named corner is loaded. With several corners in the session,
# every model takes the slow corner's clock to output.
set lib $::env(PLATFORM_DIR)/lib
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib  _typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
lassign [dict get $corner_libs $corner] cells macro_suffix
read_liberty $lib/$cells
foreach macro $lane_macros {
  read_liberty $lib/$macro$macro_suffix
}
read_db $::env(FLOW_DIR)/6_final.odb

# The extraction rules are nominal, and sign-off times the slow and fast
# corners at 1.12 and 0.88 times their capacitance, so each corner's model
# is written on the routed wires scaled as sign-off scales them.
source flow/kit/corner_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[dict exists $corner_capacitance_scale $corner]} {
  set scale [dict get $corner_capacitance_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $views/sampler_lane_$corner.spef
read_spef $views/sampler_lane_$corner.spef

# The lane SDC is read without set_driving_cell, because the model would
# otherwise count the top's driver into every input arc.
set source [open $lane_sdc]
set view_sdc $views/sampler_lane_$corner.sdc
set target [open $view_sdc w]
puts $target "# Written by flow/sampler_lane/views.tcl from $lane_sdc"
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc

# ============================================================================
# Input slew and on-chip variation
# ============================================================================

# write_timing_model writes each input check as a scalar at the slew set
# here, so the checks are taken at the kit's max transition (2.5074 ns in
# every corner), which the top must meet at the lane pin, and that limit is
# written into the view. At zero slew the view was 0.42 ns optimistic on
# u_lane1/scan_in[6], driven at 2.39 ns (run top-33). Hold is taken at
# zero slew, its own worst case.
set lane_input_slew 2.5074
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition -max $lane_input_slew $data_inputs
set_input_transition -min 0.0 $data_inputs

# The model is characterised without the SDC derates, which left 0.22 ns of
# the lane's late data and early clock out of the rst_n setup check (run
# top-33). The slack of each input with and without the derates gives the
# share that is added back to its checks below.
set ocv_setup [dict create]
set ocv_hold  [dict create]
foreach port $data_inputs {
  dict set ocv_setup [get_full_name $port] [get_property $port slack_max]
  dict set ocv_hold  [get_full_name $port] [get_property $port slack_min]
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach table {ocv_setup ocv_hold} property {slack_max slack_min} {
    set derated [dict get [set $table] $name]
    set nominal [get_property $port $property]
    if {$derated eq "INF" || $nominal eq "INF"} {
      dict set $table $name 0.0
    } else {
      dict set $table $name [expr {max(0.0, $nominal - $derated)}]
    }
  }
}

set model $views/sampler_lane_${corner}_model.lib
write_timing_model -library_name sampler_lane_$corner -cell_name sampler_lane $model

# Each input pin gets the slew limit, and its scalar setup and hold checks
# the derate share
set source [open $model]
set target [open $views/sampler_lane_$corner.lib w]
set pin ""
set check ""
set adjusted 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set check ""
  } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^(\s*)values\("([-0-9.eE]+)"\);$} $line -> indent value] && $check in {setup_rising hold_rising}} {
    set table [expr {$check eq "setup_rising" ? "ocv_setup" : "ocv_hold"}]
    if {![dict exists [set $table] $pin]} {
      error "views: $check on $pin, which is not a data input"
    }
    set line [format {%svalues("%.5f");} $indent [expr {$value + [dict get [set $table] $pin]}]]
    incr adjusted
  } elseif {[regexp {values\(} $line] && $check in {setup_rising hold_rising}} {
    error "views: $check on $pin is not a scalar"
  }
  puts $target $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $ocv_setup $pin]} {
    puts $target "${indent}max_transition : $lane_input_slew;"
  }
}
close $source
close $target
puts "views: $adjusted input checks given their derate share, largest setup\
  [format %.3f [tcl::mathfunc::max {*}[dict values $ocv_setup]]] ns,\
  hold [format %.3f [tcl::mathfunc::max {*}[dict values $ocv_hold]]] ns"
