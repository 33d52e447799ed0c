source $::env(FLOW_DIR)/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set site 0.48
set row 3.78

proc instances_of { master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SURVIVOR MEMORIES
# Both lie flat and centred on the south edge. The lower one is mirrored so
# that its pin edge faces the upper one's across the traceback channel.
lassign [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist 2] lower upper
set width [expr {[[$lower getMaster] getWidth] / double($dbu)}]
set height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
set x [expr {$core_lx + round(($core_ux - $core_lx - $width) / 2 / $site) * $site}]
set upper_y [expr {$core_ly + ceil(($height + $::env(SURVIVOR_CHANNEL)) / $row) * $row}]
place_fixed $lower $x $core_ly MX
place_fixed $upper $x $upper_y R0

# TARGET TABLE
# North-east corner, with its pins down towards the branch-metric logic.
set table [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist 1]
set width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set table_x [expr {$core_lx + floor(($core_ux - $core_lx - $width) / $site) * $site}]
set table_y [expr {$core_ly + floor(($core_uy - $core_ly - $height) / $row) * $row}]
place_fixed $table $table_x $table_y R0

foreach inst [list $lower $upper $table] {
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# NORTH EDGE PINS
# In interface order from the west, over the edge west of the target table.
set pins [ordered_block_pins $::env(INTERFACE_DOC) "Partition ports (``prml_part``)"]
set first_x [expr {$core_lx + 5 * $site}]
set last_x [expr {$table_x - $::env(MACRO_ROW_HALO)}]
set pitch [expr {floor(($last_x - $first_x) / ([llength $pins] - 1) / $site) * $site}]
if { $pitch < 2 * $site } {
  error "[llength $pins] pins do not fit between $first_x and $last_x um"
}
puts "Placing [llength $pins] pins on the north edge at a pitch of $pitch um"

set x $first_x
foreach pin $pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_uy] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
