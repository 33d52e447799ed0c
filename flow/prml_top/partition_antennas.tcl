# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so a top net that ends
# on a partition input, or on a gate that a partition output drives, can
# break the antenna rule in the GDS while check_antennas passes. Each such
# pin gets a diode beside it before routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(2 * $dbu)}]
set diodes 0

proc add_partition_diode { net x y } {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "partition_antenna_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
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
puts "Partition antenna diodes: $diodes"

global_connect
detailed_placement
check_placement
