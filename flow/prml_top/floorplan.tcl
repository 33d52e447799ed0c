source $::env(FLOW_DIR)/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set site 0.48
set row 3.78

proc instances_of { master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc place_fixed { name x y } {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %s at (%.2f, %.2f) to (%.2f, %.2f)" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  return $inst
}

# PARTITIONS
# In a row on the south edge, partition 0 to the west, all R0.
set partition_width [expr {[[[ord::get_db] findMaster prml_part] getWidth] / double($dbu)}]
set x $core_lx
foreach name [instances_of prml_part 4] {
  place_fixed $name $x $core_ly
  set x [expr {$x + $partition_width + $::env(PARTITION_SPACING)}]
}

# DESKEW BUFFERS
# At the top of the strip, either side of the die's centre line with the
# decision pins between them, and pins down towards the link and packing
# logic. Buffer 0 serves the western partitions.
set deskew [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set width [expr {[$deskew getWidth] / double($dbu)}]
set height [expr {[$deskew getHeight] / double($dbu)}]
set centre [expr {($core_lx + $core_ux) / 2}]
set y [expr {$core_ly + floor(($core_uy - $core_ly - $height) / $row) * $row}]
lassign [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist 2] west_name east_name
set west_x [expr {$core_lx + floor(($centre - $::env(DESKEW_GAP) / 2 - $width - $core_lx) / $site) * $site}]
set east_x [expr {$core_lx + ceil(($centre + $::env(DESKEW_GAP) / 2 - $core_lx) / $site) * $site}]
set west [place_fixed $west_name $west_x $y]
set east [place_fixed $east_name $east_x $y]

# NORTH EDGE PINS
# In interface order from the west. The decision pins sit between the
# deskew buffers, and the pins before and after them beside the buffers.
proc place_group { pins first_x last_x edge_y } {
  set count [llength $pins]
  set pitch [expr {$count > 1 ? floor(($last_x - $first_x) / ($count - 1) / 0.48) * 0.48 : 0}]
  if { $count > 1 && $pitch < 0.96 } {
    error "$count pins do not fit between $first_x and $last_x um"
  }
  puts [format "Placing %d pins from %.2f um at a pitch of %.2f um" $count $first_x $pitch]
  set x $first_x
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $x $edge_y] -pin_size {0.2 1.0} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set pins [ordered_block_pins $::env(INTERFACE_DOC) "Top ports (``prml_top``)"]
set first [lsearch -glob $pins fmt_*]
set last [lindex [lsearch -all -glob $pins fmt_*] end]
set halo $::env(MACRO_ROW_HALO)
set west_box [$west getBBox]
set east_box [$east getBBox]
place_group [lrange $pins 0 [expr {$first - 1}]] [expr {$core_lx + 5 * $site}] \
  [expr {[$west_box xMin] / double($dbu) - $halo}] $die_uy
place_group [lrange $pins $first $last] [expr {ceil(([$west_box xMax] / double($dbu) + $halo) / $site) * $site}] \
  [expr {[$east_box xMin] / double($dbu) - $halo}] $die_uy
place_group [lrange $pins [expr {$last + 1}] end] \
  [expr {ceil(([$east_box xMax] / double($dbu) + $halo) / $site) * $site}] [expr {$core_ux - 5 * $site}] \
  $die_uy
