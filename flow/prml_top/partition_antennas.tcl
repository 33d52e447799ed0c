# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so a top net that ends
# on a partition input, or on a gate that a partition output drives, can
# break the antenna rule in the GDS while check_antennas passes. Each such
# pin gets a diode beside it before routing.
# The flow sources this inside a procedure, so the diode count is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(2 * $dbu)}]
set ::partition_diodes 0

proc add_partition_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master "partition_antenna_$::partition_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::partition_diodes
}

foreach part [$block getInsts] {
  if { [[$part getMaster] getName] ne "prml_part" } {
    continue
  }
  set top_edge [[$part getBBox] yMax]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_partition_diode $net $x [expr {$top_edge + $offset}]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load getInst] ne $part && [$load isInputSignal] } {
          lassign [$load getAvgXY] found x y
          add_partition_diode $net $x $y
        }
      }
    }
  }
}
puts "Partition antenna diodes: $::partition_diodes"

global_connect
detailed_placement
check_placement
