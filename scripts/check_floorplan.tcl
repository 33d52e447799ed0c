source $::env(FLOW_DIR)/pin_order.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc box_um { box } {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
proc macros_of { pattern } {
  set found {}
  foreach inst $::macros {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# ROUTING LAYERS
if { $::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5" } {
  fail "signal routing is $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
}
set supply_layers [dict create prml_part {TopMetal1} prml_top {TopMetal1 TopMetal2}]
set top_metal [lindex [dict get $supply_layers $design] end]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# PINS
# Every signal pin on the north edge, west to east in interface order, and
# supply pins on the top supply layer only.
set section [dict get {prml_part "Partition ports (``prml_part``)" prml_top "Top ports (``prml_top``)"} $design]
set expected [ordered_block_pins $::env(INTERFACE_DOC) $section]
set placed {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $supply && $layer ne $top_metal } {
        fail "supply pin [$bterm getName] on $layer, not $top_metal"
      }
      if { !$supply } {
        if { $layer ni $signal_layers } {
          fail "signal pin [$bterm getName] on $layer"
        }
        if { [$box yMax] != [$die yMax] } {
          fail "pin [$bterm getName] at [box_um $box] is not on the north edge"
        }
        lappend placed [list [$bterm getName] [$box xMin]]
      }
    }
  }
}
set west_to_east {}
foreach entry [lsort -integer -index 1 $placed] {
  lappend west_to_east [lindex $entry 0]
}
if { $west_to_east ne $expected } {
  fail "north edge pins are not in interface order"
}
puts "Pins: [llength $placed] on the north edge"

# MACROS AND KEEP-OUTS
# No row, and so no cell, comes within the halo of a macro.
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax] } {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  puts "Macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [box_um $box]"
}

if { $design eq "prml_part" } {
  # Survivors flat on the south edge, pin edges facing across the channel.
  set survivors [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]]
  if { [llength $survivors] != 2 } {
    fail "[llength $survivors] survivor memories, not 2"
  } else {
    lassign $survivors lower upper
    if { [$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" } {
      fail "survivor pin edges do not face each other ([$lower getOrient], [$upper getOrient])"
    }
    if { [[$lower getBBox] yMin] != [$core yMin] } {
      fail "lower survivor is not on the south edge"
    }
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if { abs($channel - $::env(SURVIVOR_CHANNEL)) > 5 } {
      fail "survivor channel is $channel um"
    }
    puts "Survivor channel: $channel um"
  }
  set tables [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
  if { [llength $tables] != 1 } {
    fail "[llength $tables] target tables, not 1"
  } else {
    set table [lindex $tables 0]
    set box [$table getBBox]
    if { [$table getOrient] ne "R0" } {
      fail "target table pins face away from the logic ([$table getOrient])"
    }
    if { [um [expr {[$core yMax] - [$box yMax]}]] > 3.78 ||
         ([um [expr {[$core xMax] - [$box xMax]}]] > 0.48 && [$box xMin] != [$core xMin]) } {
      fail "target table is not in a north corner"
    }
  }

  # Utilization: cell area over the core less the macros, which sizing set
  # for the end of the flow, so a placed level lies at or a little under it.
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "Utilization: %.1f%% (%.0f um2 of cells in %.0f um2)" $utilization $cell_area $free_area]
  if { $utilization > $::env(PARTITION_UTILIZATION) + 1.0 ||
       $utilization < $::env(PARTITION_UTILIZATION) / $::env(CELL_AREA_GROWTH) - 5.0 } {
    fail [format "utilization %.1f%% is off the %s%% target" $utilization $::env(PARTITION_UTILIZATION)]
  }
}

if { $design eq "prml_top" } {
  # Partitions in a row, all R0, with narrow channels between them.
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [macros_of prml_part]]
  if { [llength $partitions] != 4 } {
    fail "[llength $partitions] partitions, not 4"
  }
  set previous ""
  foreach inst $partitions {
    if { [$inst getOrient] ne "R0" } {
      fail "partition [$inst getName] is [$inst getOrient], not R0"
    }
    if { $previous ne "" } {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if { $channel > $::env(PARTITION_SPACING) || $channel < 0 } {
        fail "channel of $channel um between [$previous getName] and [$inst getName]"
      }
    }
    set previous $inst
  }
  foreach inst [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
    if { [$inst getOrient] ne "R0" } {
      fail "deskew buffer [$inst getName] pins face away from the logic ([$inst getOrient])"
    }
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if { abs($ratio - 2.0) > 0.01 } {
    fail [format "die is %.3f:1, not 2:1" $ratio]
  }
}

# SCAN
# Every flop is a scan flop. Each scan output is traced back through the
# chain, across buffers, to the point where the chain enters the level: the
# scan input at a partition, the bypass select at the top. The four chains
# differ by one flop at most, none ends on a synchronizer's first stage, and
# a flop on no chain has its scan enable tied low.
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    lappend scan_flops $inst
  } elseif { [string match sg13g2_df* $name] } {
    fail "flop [$inst getName] ($name) has no scan input"
  }
}
if { [llength $scan_flops] == 0 } {
  fail "no scan flops"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fail "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last {}
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT" } {
      break
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      fail "chain $chain: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      if { [dict exists $on_chain $inst] } {
        fail "chain $chain: flop [$inst getName] is on a chain twice"
        break
      }
      dict set on_chain $inst $chain
      if { $last eq {} } {
        set last [string map {\\ {}} [$inst getName]]
      }
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif { [string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if { $net eq "NULL" } {
      fail "chain $chain: [$inst getName] has an open input"
      break
    }
  }
  if { [string match {*sync.stage?0?*} $last] } {
    fail "chain $chain ends on the synchronizer first stage $last"
  }
  lappend lengths $length
}
if { [llength $lengths] == 4 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if { $shortest == 0 || $longest - $shortest > 1 } {
    fail "chain lengths $lengths are not within one flop"
  }
}
set off_chain 0
foreach inst $scan_flops {
  if { [dict exists $on_chain $inst] } {
    continue
  }
  incr off_chain
  set enable [[$inst findITerm SCE] getNet]
  set driver [expr {$enable eq "NULL" ? "NULL" : [driver_of $enable]}]
  if { $driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]] } {
    fail "flop [$inst getName] is on no chain and its scan enable is not tied low"
  }
}
puts "Scan flops: [llength $scan_flops], chains $lengths, off the chains $off_chain"

if { [llength $failures] > 0 } {
  puts "CHECK FLOORPLAN FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
