# CORE SIZE FROM THE SYNTHESIZED NETLIST
# The cell area is taken without the mapper's buffers, which the floorplan
# removes, plus the scan flops that replace the plain ones, plus an allowance
# for the clock tree and timing repair. The free core area holds that at the
# target utilization, and the macros come on top.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif { [string match sg13g2_buf_* $name] } {
    continue
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if { [string match sg13g2_df* $name] } {
      set scan_master [$db findMaster sg13g2_s[string range $name 7 end]]
      set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
      incr flops
    }
  }
}
set placed_area [expr {($cell_area + $scan_area) * $::env(CELL_AREA_GROWTH)}]
set core_area [expr {$placed_area / ($::env(PARTITION_UTILIZATION) / 100.0) + $macro_area}]

# Four partitions side by side under the top strip fill the die's locked
# width, so the partition takes its width from the die and its height from
# its area. The strip above them keeps the rest of the 2:1 die.
set margin_x 10.56
set margin_y 7.56
set partition_width [expr {($::env(DIE_WIDTH) - 2 * $margin_x - 3 * $::env(PARTITION_SPACING)) / 4}]
set core_width [expr {floor(($partition_width - 2 * $margin_x) / 0.48) * 0.48}]
set survivor [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set least_width [expr {[$survivor getWidth] / double($dbu) + 2 * $::env(SURVIVOR_SIDE_GAP)}]
if { $core_width < $least_width } {
  error [format "Core size: %.2f um is narrower than the survivor memories need (%.2f um)" $core_width $least_width]
}
set core_height [expr {ceil($core_area / $core_width / 3.78) * 3.78}]
set strip_height [expr {$::env(DIE_WIDTH) / 2 - 4 * $margin_y - $core_height}]
if { $strip_height < $::env(TOP_STRIP_MIN_HEIGHT) } {
  error [format "Core size: the top strip would be %.2f um high, under %s um" $strip_height $::env(TOP_STRIP_MIN_HEIGHT)]
}

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] \
  [expr {$core_height + 2 * $margin_y}]]

puts [format "Core size: cells %.0f um2 without buffers, %d flops adding %.0f um2 as scan flops" \
  $cell_area $flops $scan_area]
puts [format "Core size: %.0f um2 expected when placed and repaired, macros %.0f um2" $placed_area $macro_area]
puts [format "Core size: %.2f x %.2f um at %s%%, die %s, top strip %.2f um" $core_width $core_height \
  $::env(PARTITION_UTILIZATION) $::env(DIE_AREA) $strip_height]
