# DESKEW READ REGISTERS
# The deskew read takes about 6.9 ns of the period, so its capture registers
# must sit at the SRAM pins. Left free, placement pulled them over 1 mm
# towards the read logic. After global placement each one is moved under
# the pin that drives it, and legalization settles it there. A fence did the
# same, but check_placement then crashed in detailed placement.
#
# Timing-driven placement had already buffered the long read nets in run
# top-8, and the move then took the buffer to the pin and left the register
# 660 um away. Buffers on these nets are removed first, and the nets are
# marked dont_touch so that later repair leaves them as a pin-to-pin wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]

set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set buffered 1
    while { $buffered } {
      set buffered 0
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        if { ![$load isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
          continue
        }
        set out [[$buffer findITerm X] getNet]
        foreach sink [$out getITerms] {
          if { [$sink getInst] ne $buffer } {
            $sink disconnect
            $sink connect $net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr removed
        set buffered 1
        break
      }
    }
  }
}
puts "Read registers: $removed buffers removed from the read nets"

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
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x
    foreach load [$net getITerms] {
      if { [$load getInst] eq $inst || ![$load isInputSignal] } {
        continue
      }
      if { ![[[$load getInst] getMaster] isSequential] } {
        error "[$net getName] drives [[$load getInst] getName], not a register"
      }
      [$load getInst] setLocation $x $y
      incr moved
    }
    $net setDoNotTouch 1
  }
  puts "Read registers: $moved moved under [$inst getName]"
}
