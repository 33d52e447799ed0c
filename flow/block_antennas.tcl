# BLOCK ANTENNAS
# check_antennas sees no metal or gate behind a block's pin: the partition's
# abstract carries no antenna values, and an SRAM's own wire behind an input
# takes up to 41% of the kit's limit. A net that ends on a block input, or on
# a gate that a partition output drives, can then break the rule in the GDS
# while check_antennas passes, so each such pin gets a diode beside it before
# routing. Constant inputs get one too, because global placement can take
# their tie cells far from the pin (329 um at the top's deskew buffers).
# The flow sources this inside a procedure, so the counts are global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::block_diodes 0
set ::block_diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_block_diode { net x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $::block_diode_master "block_antenna_$::block_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::block_diodes
}

# Just outside the block edge nearest the pin; detailed placement then takes
# the diode to the closest free site.
proc edge_point { box x y offset } {
  set height [$::block_diode_master getHeight]
  set distances [list \
    [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { return [list [expr {[$box xMin] - $offset}] $y] }
    1 { return [list [expr {[$box xMax] + $offset}] $y] }
    2 { return [list $x [expr {[$box yMin] - $offset - $height}]] }
    default { return [list $x [expr {[$box yMax] + $offset}]] }
  }
}

set offset [expr {round(2 * $dbu)}]
set block_inputs 0
set partition_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_block_diode $net {*}[edge_point $box $x $y $offset]
      incr block_inputs
    } elseif { [$iterm isOutputSignal] && [$master getName] eq "prml_part" } {
      foreach load [$net getITerms] {
        if { [$load getInst] ne $inst && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lassign [$load getAvgXY] found x y
          add_block_diode $net $x $y
          incr partition_loads
        }
      }
    }
  }
}
puts "Block antenna diodes: $::block_diodes ($block_inputs block inputs, $partition_loads gates on partition outputs)"

source $::env(FLOW_DIR)/port_antennas.tcl

global_connect
detailed_placement
check_placement
