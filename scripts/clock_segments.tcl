read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set stream [open $::env(CLOCK_SEGMENTS) w]
set count 0
set kinds {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set driver [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if { $driver eq "" } {
    continue
  }
  # The top's designed structure (plan, "Clock trees": port buffer, muxes,
  # top delay, trunks, taps, region and gate delays, partition trunks and
  # last stages, bypass lines) is marked apart from the tree builder's
  # local trees and the test clocks' buffers.
  set kind local
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^(clk_sample_port_buffer|u_sample_clock_mux|part_clock|clk_trunk_|clk_tap_|clk_gate_tap_|clk_region_|clk_top_delay|part_\d_u_part_)} [[$iterm getInst] getName]] } {
      set kind trunk
    }
  }
  # Register clock pins are left out, so that the tree's buffers, gates,
  # muxes and block pins stay readable.
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] || ([$master isSequential] && ![string match *lgcp* [$master getName]]) } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    puts $stream "$driver $x $y $kind"
    incr count
    lappend kinds $kind
  }
}
close $stream
if { $count == 0 } {
  error "no clock net in $::env(CLOCK_ODB)"
}
puts "$count clock flight lines, [llength [lsearch -all $kinds trunk]] of them on the designed structure"

# SPARE GROUPS
# One box a group of spare cells (plan, "Spare cells"), for the picture
if { [info exists ::env(CLOCK_SPARES)] } {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^spare_(\d+_\d+)_} [$inst getName] -> group] } {
      set box [$inst getBBox]
      if { [dict exists $groups $group] } {
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stream [open $::env(CLOCK_SPARES) w]
  dict for {group box} $groups {
    puts $stream "$box $group"
  }
  close $stream
  if { [dict size $groups] == 0 } {
    error "no spare group in $::env(CLOCK_ODB)"
  }
  puts "[dict size $groups] spare groups"
}
