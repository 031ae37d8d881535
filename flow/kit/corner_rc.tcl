# ----------------------------------------------------------------------------
# corner_rc.tcl    Corner scaling of the extracted unit wire RC
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only, and sign-off times the slow
# corner with their capacitance times 1.12 and the fast corner with it
# times 0.88. The table in flow/kit/layer_rc.tcl holds the nominal figures
# (the ones compared with the extraction), so a stage that has defined the
# corners slow and fast sets each figure of the table again for each corner,
# with its capacitance scaled as sign-off scales it. Resistance is kept.

set corner_capacitance_scale {slow 1.12 fast 0.88}

proc scale_corner_rc {table} {
  set file [open $table]
  set lines [split [read $file] "\n"]
  close $file
  set applied 0
  foreach line $lines {
    set words [string trim $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} continue
    set at [lsearch -exact $words -capacitance]
    if {$at < 0} continue
    set nominal [lindex $words [expr {$at + 1}]]
    dict for {corner scale} $::corner_capacitance_scale {
      set scaled [lreplace $words [expr {$at + 1}] [expr {$at + 1}] \
        [format %.5E [expr {$nominal * $scale}]]]
      {*}[linsert $scaled 1 -corner $corner]
      incr applied
    }
  }
  if {$applied == 0} {
    error "scale_corner_rc: $table holds no capacitance to scale"
  }
  puts "scale_corner_rc: $applied figures of $table set for the slow and fast corners"
}
