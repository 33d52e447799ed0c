# DESKEW READ REGISTERS
# The deskew read takes about 6.9 ns of the period, so its capture registers
# must sit at the SRAM pins. Left free, placement pulled them over 1 mm
# towards the read logic. After global placement each one is moved under
# the pin that drives it, and legalization settles it there. A fence did the
# same, but check_placement then crashed in detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  set y [expr {[[$inst getBBox] yMin] - $halo - $row}]
  set moved 0
  foreach iterm [$inst getITerms] {
    if { ![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] ne $inst && [$load isInputSignal] } {
        [$load getInst] setLocation $x $y
        incr moved
      }
    }
  }
  puts "Read registers: $moved moved under [$inst getName]"
}
