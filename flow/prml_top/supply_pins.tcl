source $::env(FLOW_DIR)/layer_directions.tcl

# SUPPLY TAPS
# Five taps a rail, fixed on the south edge, each on one TopMetal2 strap
# spread evenly along the edge.
set block [ord::get_db_block]
set die_ly [[$block getDieArea] yMin]
set layer [[ord::get_db_tech] findLayer TopMetal2]
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] == $die_ly } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if { [llength $straps] < 5 } {
    error "$net_name has [llength $straps] TopMetal2 straps on the south edge, fewer than 5 taps"
  }
  # pdngen leaves a terminal for each supply net, with no pins on it.
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $net setSpecial
  for { set tap 0 } { $tap < 5 } { incr tap } {
    lassign [lindex $straps [expr {int(($tap + 0.5) * [llength $straps] / 5)}]] x0 x1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $die_ly $x1 [expr {$die_ly + ($x1 - $x0)}]
    $bpin setPlacementStatus FIRM
  }
  puts "Supply taps: 5 on $net_name"
}
