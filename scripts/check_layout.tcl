set odb_file $::env(LAYOUT_ODB)
if { ![file readable $odb_file] } {
  puts "CHECK LAYOUT FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if { $design ni {prml_part prml_top} } {
  puts "CHECK LAYOUT FAIL: $design is neither prml_part nor prml_top"
  exit 1
}
set inject [expr {[info exists ::env(LAYOUT_INJECT)] && $::env(LAYOUT_INJECT) eq "1"}]
set failures 0

# LIMITS
# The band around the utilization target is ours.
set utilization_target 52.0
set utilization_band 1.0
set channel_limit 30.0
set chain_count 4
set hold_area_limit 10.0

proc verdict { ok } {
  if { $ok } {
    return PASS
  }
  incr ::failures
  return FAIL
}
proc um { value } {
  return [expr {$value / double($::dbu)}]
}
proc area_um2 { box } {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}
proc is_standard_cell { master } {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} &&
    ![string match ENDCAP* [$master getType]]}]
}
proc master_area { master } {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# BAD INPUT
# The database is changed in memory only and never written. Hold buffers of
# a fifth of the cell area go in, the last partition moves 15 um east, the
# shortest chain loses its last two flops and chain 1 has two flops swapped.
if { $inject } {
  set added_area 0.0
  set cells_area 0.0
  foreach inst [$block getInsts] {
    if { [is_standard_cell [$inst getMaster]] } {
      set cells_area [expr {$cells_area + [master_area [$inst getMaster]]}]
    }
  }
  set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set count 0
  for { set index 900000 } { $added_area < 0.2 * $cells_area } { incr index } {
    if { [odb::dbInst_create $block $delay_cell hold$index] eq "NULL" } {
      continue
    }
    set added_area [expr {$added_area + [master_area $delay_cell]}]
    incr count
  }
  puts [format "Injected: %d delay cells of %.0f um2, named as hold repair names them" $count $added_area]
}

# CELLS
# Filler and decap are spacers in the kit's LEF, and IHP has no taps.
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [is_standard_cell $master] } {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
  }
}
if { $cell_count == 0 } {
  puts "Cells: none in $design: [verdict 0]"
}

# UTILIZATION
set core [$block getCoreArea]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
}
set free_area [expr {[area_um2 $core] - $macro_area}]
if { $free_area <= 0.0 } {
  puts [format "Utilization: no free core area (core %.0f um2, macros %.0f um2): %s" \
    [area_um2 $core] $macro_area [verdict 0]]
} elseif { $design eq "prml_part" } {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set ok [expr {abs($utilization - $utilization_target) <= $utilization_band}]
  puts [format "Utilization: %.1f%% (%d cells, %.0f um2, in %.0f um2 of core less %.0f um2 of macros; target %.0f%%, within %.0f points): %s" \
    $utilization $cell_count $cell_area $free_area $macro_area $utilization_target $utilization_band [verdict $ok]]
} else {
  puts [format "Utilization: %.1f%% (%d cells, %.0f um2, in %.0f um2 of core less %.0f um2 of macros; no target at the top)" \
    [expr {100.0 * $cell_area / $free_area}] $cell_count $cell_area $free_area $macro_area]

  # Top strip density, for the record
  set strip_bottom [$core yMin]
  set strip_macros 0.0
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "prml_part" } {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  foreach inst $macros {
    if { [[$inst getBBox] yMin] >= $strip_bottom } {
      set strip_macros [expr {$strip_macros + [area_um2 [$inst getBBox]]}]
    }
  }
  set strip_cells 0.0
  foreach inst [$block getInsts] {
    if { [is_standard_cell [$inst getMaster]] && [[$inst getBBox] yMin] >= $strip_bottom } {
      set strip_cells [expr {$strip_cells + [master_area [$inst getMaster]]}]
    }
  }
  set strip_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - $strip_bottom}]]}]
  puts [format "Top strip: %.2f um high, %.0f um2 of cells in %.0f um2 less %.0f um2 of macros, density %.1f%% (no target)" \
    [um [expr {[$core yMax] - $strip_bottom}]] $strip_cells $strip_area $strip_macros \
    [expr {100.0 * $strip_cells / ($strip_area - $strip_macros)}]]
}

# CHANNELS
# The channel between two neighbours is the gap between their outlines in x,
# and their extents in y must overlap.
if { $design eq "prml_top" } {
  set partitions {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "prml_part" } {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  if { [llength $partitions] != 4 } {
    puts "Channels: [llength $partitions] partitions, not 4: [verdict 0]"
  }
  if { $inject && [llength $partitions] > 0 } {
    set last [lindex $partitions end 1]
    $last setPlacementStatus PLACED
    $last setLocation [expr {[lindex [$last getLocation] 0] + 15 * $dbu}] [lindex [$last getLocation] 1]
    puts "Injected: [plain_name $last] 15 um east"
  }
  set previous {}
  foreach entry $partitions {
    set inst [lindex $entry 1]
    if { $previous ne {} } {
      set left [$previous getBBox]
      set right [$inst getBBox]
      set channel [um [expr {[$right xMin] - [$left xMax]}]]
      set beside [expr {[$left yMin] < [$right yMax] && [$right yMin] < [$left yMax]}]
      set ok [expr {$beside && $channel >= 0.0 && $channel <= $channel_limit}]
      set note [expr {$beside ? "" : ", not side by side"}]
      puts [format "Channel %s to %s: %.2f um (at most %.0f um%s): %s" \
        [plain_name $previous] [plain_name $inst] $channel $channel_limit $note [verdict $ok]]
    }
    set previous $inst
  }
}

# CHAINS
# Each line of the chain file is "chain position instance", positions from
# 0. Every flop must be a scan flop whose scan input is driven, through
# buffers only, by the flop one position before it.
proc chain_source { inst } {
  set net [[$inst findITerm SCD] getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return "[$net getName] (no cell driver)"
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      return [plain_name $driver]
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      return "[plain_name $driver] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "an open input"
}

set chain_file [expr {[info exists ::env(LAYOUT_CHAINS)] ? $::env(LAYOUT_CHAINS) :
  "[file dirname $odb_file]/$design.chains"}]
if { ![file readable $chain_file] } {
  puts "Chains: no file $chain_file: [verdict 0]"
} else {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [plain_name $inst] $inst
  }
  set stream [open $chain_file r]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set errors {}
  set chains [dict create]
  foreach line $lines {
    if { [llength $line] != 3 || ![string is integer -strict [lindex $line 0]] ||
         ![string is integer -strict [lindex $line 1]] } {
      lappend errors "line \"$line\" is not chain, position, instance"
      continue
    }
    lassign $line chain position name
    if { $chain < 0 || $chain >= $chain_count } {
      lappend errors "chain $chain is beyond $chain_count chains"
      continue
    }
    dict lappend chains $chain [list $position $name]
  }
  if { $inject && [dict size $chains] == $chain_count } {
    set shortest 0
    dict for {chain entries} $chains {
      if { [llength $entries] < [llength [dict get $chains $shortest]] } {
        set shortest $chain
      }
    }
    dict set chains $shortest [lrange [lsort -integer -index 0 [dict get $chains $shortest]] 0 end-2]
    set swapped [lsort -integer -index 0 [dict get $chains 1]]
    lassign [lindex $swapped 10] position10 name10
    lassign [lindex $swapped 11] position11 name11
    dict set chains 1 [lreplace $swapped 10 11 [list $position10 $name11] [list $position11 $name10]]
    puts "Injected: chain $shortest without its last two flops, chain 1 with positions 10 and 11 swapped"
  }

  set lengths {}
  set links 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set entries [expr {[dict exists $chains $chain] ? [lsort -integer -index 0 [dict get $chains $chain]] : {}}]
    set previous {}
    for { set index 0 } { $index < [llength $entries] } { incr index } {
      lassign [lindex $entries $index] position name
      if { $position != $index } {
        lappend errors "chain $chain has no position $index or repeats one"
        break
      }
      if { ![dict exists $by_name $name] } {
        lappend errors "chain $chain position $position: no instance $name"
        set previous {}
        continue
      }
      set inst [dict get $by_name $name]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_sdf* $master] } {
        lappend errors "chain $chain position $position: $name is $master, not a scan flop"
        set previous {}
        continue
      }
      if { $previous ne {} } {
        set source [chain_source $inst]
        if { $source ne $previous } {
          lappend errors "chain $chain position $position: $name takes its scan input from $source, not $previous"
        }
        incr links
      }
      set previous $name
    }
    lappend lengths [llength $entries]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set ok [expr {[llength $errors] == 0 && $spread <= 1 && [tcl::mathfunc::min {*}$lengths] > 0}]
  puts "Chains: [join $lengths {, }] flops, spread $spread (at most 1), $links links traced in the layout, [llength $errors] errors: [verdict $ok]"
  foreach error [lrange $errors 0 9] {
    puts "  $error"
  }
  if { [llength $errors] > 10 } {
    puts "  and [expr {[llength $errors] - 10}] more"
  }
}

# HOLD BUFFERS
# repair_timing -hold names each buffer that it inserts hold<N>. The other
# repair steps name theirs wire, place, max_cap, load_slew, fanout, input,
# output or clkload, so the name alone tells a hold buffer.
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [plain_name $inst]] } {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [master_area $master]}]
    dict incr hold_masters [$master getName]
  }
}
set other_masters [lsearch -all -inline -not -regexp [dict keys $hold_masters] {^sg13g2_(buf|dlygate)}]
if { $cell_area > 0.0 } {
  set percent [expr {100.0 * $hold_area / $cell_area}]
  set ok [expr {$percent < $hold_area_limit && [llength $other_masters] == 0}]
  set note [expr {[llength $other_masters] ? ", not buffers: $other_masters" : ""}]
  puts [format "Hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells (under %.0f%%%s): %s" \
    $hold_count $hold_area $percent $cell_area $hold_area_limit $note [verdict $ok]]
  if { $hold_count > 0 } {
    puts "  by cell: [lsort -stride 2 -index 0 $hold_masters]"
  }
}

if { $failures > 0 } {
  puts "CHECK LAYOUT $design FAIL: $failures items"
  exit 1
}
puts "CHECK LAYOUT $design PASS"
