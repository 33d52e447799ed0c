# SPARE CELL GROUPS
# Created after global placement on a staggered grid, each group in one row
# near its grid point, then held (FIRM) so that no later legalisation moves
# them. Inputs are tied low through the group's own tie cells and outputs
# are left open. The flop is clocked from SPARE_CLOCK_NET, since a flop with
# its clock tied fails the sign-off's constrained check, and the tree step
# moves it onto a leaf net (flow/spare_clocks.tcl). Gates and ties are
# dont_touch. The flop is not, because the tree builder stops on a
# dont_touch flop (ODB-0370), and no step of the flow removes a flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set mix {
  inv   sg13g2_inv_2         2
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  aoi21 sg13g2_a21oi_1       1
  oai21 sg13g2_o21ai_1       1
  mux2  sg13g2_mux2_1        1
  xor2  sg13g2_xor2_1        1
  buf   sg13g2_buf_4         1
  dff   sg13g2_sdfrbpq_1     1
  ant   sg13g2_antennanp     2
  dly   sg13g2_dlygate4sd3_1 1
}
set tie_master sg13g2_tielo
set tie_fanout 8
set clock_net [$block findNet $::env(SPARE_CLOCK_NET)]
if { $clock_net eq "NULL" } {
  error "Spares: no clock net $::env(SPARE_CLOCK_NET)"
}

# GROUP CONTENT
set cells {}
set inputs 0
foreach {kind master count} $mix {
  set m [$db findMaster $master]
  if { $m eq "NULL" } {
    error "Spares: no master $master"
  }
  for { set i 0 } { $i < $count } { incr i } {
    lappend cells [list $kind $i $m]
  }
  foreach mterm [$m getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && !($kind eq "dff" && [$mterm getName] eq "CLK") } {
      incr inputs $count
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set tie [$db findMaster $tie_master]
for { set i 0 } { $i < $ties } { incr i } {
  lappend cells [list tie $i $tie]
}
set width 0
foreach cell $cells {
  incr width [[lindex $cell 2] getWidth]
}

# OBSTACLES
# Rows are cut around the macros and their halos, so the rows give the
# placeable area. Fixed cells, blockages and the level's keep-out boxes
# (SPARE_KEEPOUT, in um) are avoided.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [expr {[info exists ::env(SPARE_KEEPOUT)] ? $::env(SPARE_KEEPOUT) : {}}]
if { [llength $keepout] % 4 != 0 } {
  error "Spares: SPARE_KEEPOUT is not a list of boxes: $keepout"
}
foreach {x0 y0 x1 y1} $keepout {
  lappend ::spare_obstacles [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
                     [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}

proc spare_free { x0 y0 x1 y1 } {
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  return 1
}

# GRID
lassign $::env(SPARE_GRID) grid_x grid_y pitch_x pitch_y
set snap [expr {$::env(SPARE_SNAP) * $dbu}]
set step [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]
set groups 0
set dropped {}
set ::spare_kept {}

# Odd rows are shifted half a pitch west, and points beyond the core are
# brought to its edge, so that registers along the edges are reached too.
proc spare_clamp { value low high } {
  return [expr {min(max($value, $low), $high)}]
}
set x_min [expr {[$core xMin] / double($dbu)}]
set x_max [expr {[$core xMax] / double($dbu)}]
set y_min [expr {[$core yMin] / double($dbu)}]
set y_max [expr {[$core yMax] / double($dbu)}]
for { set r 0 } { $grid_y + ($r - 0.5) * $pitch_y < $y_max } { incr r } {
  for { set c 0 } { $grid_x + ($c - 0.5 - ($r % 2) / 2.0) * $pitch_x < $x_max } { incr c } {
    set anchor_x [expr {round([spare_clamp [expr {$grid_x + $c * $pitch_x - ($r % 2) * $pitch_x / 2.0}] $x_min $x_max] * $dbu)}]
    set anchor_y [expr {round([spare_clamp [expr {$grid_y + $r * $pitch_y}] $y_min $y_max] * $dbu)}]

    # Nearest free stretch of a row
    set candidates {}
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1 orient site origin
      set dy [expr {($ry0 + $ry1) / 2.0 - $anchor_y}]
      if { abs($dy) > $snap } {
        continue
      }
      set reach [expr {sqrt($snap * $snap - $dy * $dy)}]
      for { set dx [expr {-$reach}] } { $dx <= $reach } { set dx [expr {$dx + $step}] } {
        set x0 [expr {$anchor_x + $dx - $width / 2}]
        set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
        set x1 [expr {$x0 + $width}]
        if { $x0 < $rx0 || $x1 > $rx1 } {
          continue
        }
        lappend candidates [list [expr {hypot($x0 + $width / 2.0 - $anchor_x, $dy)}] $x0 $x1 $row]
      }
    }
    set found ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x0 x1 row
      if { [spare_free $x0 [lindex $row 1] $x1 [lindex $row 3]] } {
        set found $candidate
        break
      }
    }
    set label [format "spare_%02d_%02d" $r $c]
    if { $found eq "" } {
      lappend dropped $label
      continue
    }

    # Cells abutted in the row, inputs tied
    lassign $found distance x0 x1 row
    lassign $row rx0 ry0 rx1 ry1 orient
    lappend ::spare_obstacles [list $x0 $ry0 $x1 $ry1]
    set x $x0
    set pins {}
    set tie_cells {}
    set kept {}
    foreach cell $cells {
      lassign $cell kind i master
      set inst [odb::dbInst_create $block $master ${label}_${kind}_$i]
      $inst setOrient $orient
      $inst setLocation $x $ry0
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if { $kind eq "tie" } {
        lappend tie_cells $inst
        continue
      }
      if { $kind ne "dff" } {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { $kind eq "dff" && [$mterm getName] eq "CLK" } {
          $iterm connect $clock_net
        } elseif { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
          lappend pins $iterm
        }
      }
    }
    set k 0
    foreach tie_cell $tie_cells {
      set net [odb::dbNet_create $block ${label}_low_$k]
      [$tie_cell findITerm L_LO] connect $net
      foreach iterm [lrange $pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend kept $tie_cell
      incr k
    }
    lappend ::spare_kept {*}$kept
    incr groups
    puts [format "Spares: %s at %.1f, %.1f um, %.1f um from its grid point" $label \
      [expr {$x0 / double($dbu)}] [expr {$ry0 / double($dbu)}] [expr {$distance / $dbu}]]
  }
}
# Supplies before dont_touch, which global_connect skips
global_connect
foreach inst $::spare_kept {
  $inst setDoNotTouch 1
}
puts [format "Spares: %d groups of %d cells (%d ties), %.1f um wide; no free place within %.0f um for: %s" \
  $groups [llength $cells] $ties [expr {$width / double($dbu)}] $::env(SPARE_SNAP) \
  [expr {[llength $dropped] ? [join $dropped {, }] : "none"}]]
