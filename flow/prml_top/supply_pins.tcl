# CHANNEL STRAPS
# pdngen adds a 2 um TopMetal2 strap where a channel between partitions
# holds TopMetal1 of a net that no strap of the core grid crosses. In run
# top-11 one stood 4.04 um from a 12 um strap of the other net, under the
# 5 um that TM2.bR asks. Each such strap moves with its vias away from the
# wide strap until the space is 5 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set wide_width [expr {round(5.0 * $dbu)}]
set wide_space [expr {round(5.1 * $dbu)}]
set wide {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDX] > $wide_width } {
        lappend wide [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

proc narrow_shift { net_name x0 x1 y0 y1 wide space } {
  set shift 0
  foreach strap $wide {
    lassign $strap other left right bottom top
    if { $other eq $net_name || $top <= $y0 || $bottom >= $y1 } {
      continue
    }
    if { $left >= $x1 && $left - $x1 < $space } {
      set shift [expr {min($shift, $left - $x1 - $space)}]
    } elseif { $right <= $x0 && $x0 - $right < $space } {
      set shift [expr {max($shift, $space - ($x0 - $right))}]
    }
  }
  return $shift
}

set moved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes [$swire getWires]
    foreach box $boxes {
      if { [$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] > $wide_width } {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set shift [narrow_shift $net_name $x0 $x1 $y0 $y1 $wide $wide_space]
      if { $shift == 0 } {
        continue
      }
      if { [narrow_shift $net_name [expr {$x0 + $shift}] [expr {$x1 + $shift}] $y0 $y1 $wide $wide_space] != 0 } {
        error "the TopMetal2 strap of $net_name at x [expr {$x0 / double($dbu)}] um has no room for 5 um of space"
      }
      foreach via $boxes {
        if { ![$via isVia] || [$via xMin] < $x0 || [$via xMax] > $x1 || [$via yMin] < $y0 || [$via yMax] > $y1 } {
          continue
        }
        lassign [$via getViaXY] via_x via_y
        set master [$via getBlockVia]
        if { $master eq "NULL" } {
          set master [$via getTechVia]
        }
        odb::dbSBox_create $swire $master [expr {$via_x + $shift}] $via_y STRIPE
        odb::dbSBox_destroy $via
      }
      odb::dbSBox_create $swire $tm2 [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 STRIPE
      odb::dbSBox_destroy $box
      puts "Channel strap: $net_name at x [expr {$x0 / double($dbu)}] um moved [expr {$shift / double($dbu)}] um"
      incr moved
    }
  }
}
puts "Channel straps moved: $moved"

source $::env(FLOW_DIR)/layer_directions.tcl

# SUPPLY TAPS
# Five taps a rail, fixed on the south edge, each on one TopMetal2 strap
# spread evenly along the edge. A tap is the strap's width by 60 um, the
# length of a bond pad. Square taps put most of run top-11's drop into the
# spread from the tap into the grid (0.904% on VDD); 60 um taps on the same
# layout read 21% less drop in our own IR script.
set block [ord::get_db_block]
set die_ly [[$block getDieArea] yMin]
set tap_length [expr {60 * [$block getDbUnitsPerMicron]}]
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
    odb::dbBox_create $bpin $layer $x0 $die_ly $x1 [expr {$die_ly + $tap_length}]
    $bpin setPlacementStatus FIRM
  }
  puts "Supply taps: 5 on $net_name"
}
