# ----------------------------------------------------------------------------
# macro_diodes.tcl    Antenna diodes beside the SRAM inputs
# ----------------------------------------------------------------------------

# check_antennas sees an SRAM input as its LEF gate area alone. The wire
# inside the macro takes up to 41% of the ratio limit on the GDS, and
# repair_antennas left nets over the limit there even with a ratio margin
# of 45. Each input that a logic cell drives therefore gets a diode beside
# its pin before the first route. Tie cells stand beside the pin they hold
# (repair_tie_fanout), so their diffusion already joins on Metal1.

proc add_macro_diodes {diode_cell diode_pin} {
  set block  [ord::get_db_block]
  set diode  [[ord::get_db] findMaster $diode_cell]
  set added  0
  set tied   0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] in {POWER GROUND}} continue

      set tie_driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tie_driven 1
        }
      }
      if {$tie_driven} {
        incr tied
        continue
      }

      # A held net takes no new pin (ODB-0373)
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set box  [$iterm getBBox]
      set cell [odb::dbInst_create $block $diode sram_diode_$added]
      $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $cell setPlacementStatus PLACED
      [$cell findITerm $diode_pin] connect $net
      $net setDoNotTouch $held
      incr added
    }
  }

  puts "macro_diodes: $added diodes beside SRAM inputs, $tied tied inputs left to their tie cells"
  if {$added == 0} {
    error "macro_diodes: no SRAM input found"
  }
  return $added
}
