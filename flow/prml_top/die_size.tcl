# DIE SIZE FROM THE PARTITION
# Four partitions in a row with their channels set the width, and the die
# is twice as wide as it is high. The strip above the partitions takes the
# rest of the height.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition [$db findMaster prml_part]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

set margin_x 10.56
set margin_y 7.56
set die_width [expr {4 * $partition_width + 3 * $::env(PARTITION_SPACING) + 2 * $margin_x}]
set die_width [expr {ceil($die_width / 0.96) * 0.96}]
set die_height [expr {$die_width / 2}]
set strip_height [expr {$die_height - 2 * $margin_y - $partition_height}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Die size: partitions %.2f x %.2f um, die %.2f x %.2f um, strip %.2f um high" \
  $partition_width $partition_height $die_width $die_height $strip_height]
