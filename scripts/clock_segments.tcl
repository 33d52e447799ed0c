read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set stream [open $::env(CLOCK_SEGMENTS) w]
set count 0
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
  # Register clock pins are left out, so that the tree's buffers, gates,
  # muxes and block pins stay readable.
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] || ([$master isSequential] && ![string match *lgcp* [$master getName]]) } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    puts $stream "$driver $x $y"
    incr count
  }
}
close $stream
if { $count == 0 } {
  error "no clock net in $::env(CLOCK_ODB)"
}
puts "$count clock flight lines"
