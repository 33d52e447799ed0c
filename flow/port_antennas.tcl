# PORT ANTENNAS
# In a level's own GDS an input port has no driver, so the wire from the
# pin to each gate it feeds is protected only by a diode beside that gate.
# Every such gate without a diode within 40 um gets one: before global
# routing for the whole level, and again in the ECO for the delay cells
# that hold repair puts on a port net. Legalisation among the delay cells
# at the pins moved such diodes up to 33 um from their gates (partition,
# from run part-28's tree database), which still protects the net. Nets into a block input already have
# a diode at the block edge. The flow sources this inside a procedure, so
# the counts are global.
set ::port_antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::port_antenna_reach [expr {round(40 * [[ord::get_db_block] getDbUnitsPerMicron])}]

proc port_antenna_diodes { net } {
  set diodes {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      lappend diodes [$iterm getAvgXY]
    }
  }
  return $diodes
}

proc port_antenna_near { diodes x y } {
  foreach diode $diodes {
    lassign $diode found dx dy
    if { $found && abs($dx - $x) + abs($dy - $y) <= $::port_antenna_reach } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set ::port_antennas 0
set ::port_antenna_index 0
set port_gates 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set diodes [port_antenna_diodes $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    incr port_gates
    lassign [$iterm getAvgXY] found x y
    if { [port_antenna_near $diodes $x $y] } {
      continue
    }
    while { [$block findInst "port_antenna_$::port_antenna_index"] ne "NULL" } {
      incr ::port_antenna_index
    }
    set name "port_antenna_$::port_antenna_index"
    set diode [odb::dbInst_create $block $::port_antenna_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list 1 $x $y]
    incr ::port_antennas
  }
}
puts "Port antenna diodes: $::port_antennas new, beside $port_gates gates on input ports"
