# SCAN CHAINS
# Stitched after the first global placement, so that the order follows the
# flops' places and the real placement sees the chain nets. Each chain takes
# an equal share of the flops from west to east. It runs south over the west
# half of its share and back north over the east half, since both of its
# ports sit on the north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band [expr {round(20 * $dbu)}]

proc scan_net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_connect { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Names in the database escape their brackets.
proc scan_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop without a reset has its reset pin tied high.
proc scan_has_reset { inst } {
  set pin [$inst findITerm RESET_B]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Serpentine order over bands of rows, south or north.
proc scan_serpentine { units direction band } {
  set keyed {}
  foreach unit $units {
    lassign [dict get $unit place] x y
    set row [expr {$y / $band}]
    if { $direction eq "south" } {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $unit]
  }
  set ordered {}
  set flip 0
  set last_row {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item row x unit
    if { $row ne $last_row } {
      if { $last_row ne {} } {
        lappend ordered {*}[expr {$flip ? [lreverse $current] : $current}]
        set flip [expr {!$flip}]
      }
      set current {}
      set last_row $row
    }
    lappend current $unit
  }
  if { $last_row ne {} } {
    lappend ordered {*}[expr {$flip ? [lreverse $current] : $current}]
  }
  return $ordered
}

# FLOPS
# Flops that must stay off the chains (the scan clock's own counter and
# the bypass registers, which the RTL already puts in the chains) keep their
# scan inputs tied low. A synchronizer's two stages travel together, first
# stage first, so no chain ends on a first stage.
set excluded [env_var_or_empty SCAN_EXCLUDE]
set first_stage [env_var_or_empty SCAN_SYNC_FIRST_STAGE]
set flops {}
set off_chain {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_slgcp* $master] } {
    lappend gates $inst
    continue
  }
  if { ![string match sg13g2_sdf* $master] } {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern [scan_name $inst]] } {
      set skip 1
    }
  }
  if { $skip } {
    lappend off_chain $inst
  } else {
    lappend flops $inst
  }
}

set units {}
set paired {}
foreach inst $flops {
  set name [scan_name $inst]
  if { $first_stage eq {} || ![string match $first_stage $name] } {
    continue
  }
  set prefix "[string range $name 0 [string first {stage[0]} $name]-1]stage\[1\]"
  set second {}
  foreach other $flops {
    if { [string equal -length [string length $prefix] $prefix [scan_name $other]] } {
      set second $other
    }
  }
  if { $second eq {} } {
    error "synchronizer $name has no second stage"
  }
  lappend units [dict create place [scan_center $inst] flops [list $inst $second]]
  lappend paired $inst $second
}
set synchronizers [expr {[llength $paired] / 2}]
foreach inst $flops {
  if { $inst ni $paired } {
    lappend units [dict create place [scan_center $inst] flops [list $inst]]
  }
}

set total [llength $flops]
if { $total < $chain_count } {
  error "only $total scan flops to stitch"
}
puts "Scan flops: $total on chains ($synchronizers synchronizers), [llength $off_chain] off chains"

# SHARES
# Chain sizes differ by one flop at most. Where a synchronizer would push a
# chain over its size, the next single flop is taken first.
set keyed {}
foreach unit $units {
  lappend keyed [list [lindex [dict get $unit place] 0] $unit]
}
set remaining {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend remaining [lindex $item 1]
}
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set shares {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set share {}
  set count 0
  while { $count < $size } {
    set index 0
    if { [llength [dict get [lindex $remaining 0] flops]] > $size - $count } {
      set index -1
      for {set i 1} {$i < [llength $remaining]} {incr i} {
        if { [llength [dict get [lindex $remaining $i] flops]] == 1 } {
          set index $i
          break
        }
      }
      if { $index < 0 } {
        error "chain $chain cannot be filled to $size flops"
      }
    }
    set unit [lindex $remaining $index]
    set remaining [lreplace $remaining $index $index]
    lappend share $unit
    incr count [llength [dict get $unit flops]]
  }
  lappend shares $share
}

# ENDS
# A chain starts on the net of its scan input, or of the scan output at the
# top, where the partitions' segments arrive there, and ends on its scan
# output port.
set head_ports [env_var_or_empty SCAN_HEAD_PORT]
if { $head_ports eq {} } {
  set head_ports scan_in
}
set enable_pin [env_var_or_empty SCAN_ENABLE_PIN]
if { $enable_pin eq {} } {
  set enable_net [[$block findBTerm scan_en] getNet]
} else {
  set enable_iterm [$block findITerm [string map {[ \\[ ] \\]} $enable_pin]]
  if { $enable_iterm eq "NULL" } {
    error "no pin $enable_pin"
  }
  set enable_net [$enable_iterm getNet]
}
if { $enable_net eq "NULL" } {
  error "no scan enable net"
}

# A constant that only drove a scan output is removed with the cells that
# carried it there.
proc scan_sweep { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master] } {
      return
    }
    $driver disconnect
    odb::dbNet_destroy $net
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        $iterm disconnect
      }
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
    if { $used } {
      return
    }
    odb::dbInst_destroy $inst
  }
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [$block findBTerm "${head_ports}\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if { $head eq "NULL" || $tail eq "NULL" } {
    error "chain $chain has no ${head_ports} or scan_out port"
  }
  set head_net [$head getNet]
  if { $head_net eq "NULL" } {
    set head_net [odb::dbNet_create $block [$head getName]]
    $head connect $head_net
  }
  lappend heads $head_net
  lappend tails $tail
  set old [$tail getNet]
  $tail disconnect
  if { $old ne $head_net } {
    scan_sweep $old
  }

  # Where the chain enters on the net that left scan_out, that net keeps
  # the port's name, and the netlist writer would then join it to the port.
  if { [$head_net getName] eq [$tail getName] } {
    $head_net rename "scan_head_$chain"
  }
}

# STITCH
set description [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME).chains w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lindex $shares $chain]
  set keyed {}
  foreach unit $share {
    lappend keyed [list [lindex [dict get $unit place] 0] $unit]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  set order [concat \
    [scan_serpentine [lrange $sorted 0 $half-1] south $band] \
    [scan_serpentine [lrange $sorted $half end] north $band]]

  # Where the chain's last flop drives a block output, it is one with a
  # reset, so that the output is known after a functional reset. The
  # nearest such flop from the chain's end is moved there.
  if { [env_var_or_empty SCAN_END_RESET] eq "1" } {
    set last [expr {[llength $order] - 1}]
    set index $last
    while { $index >= 0 && ![scan_has_reset [lindex [dict get [lindex $order $index] flops] end]] } {
      incr index -1
    }
    if { $index < 0 } {
      error "chain $chain has no flop with a reset to end on"
    }
    if { $index != $last } {
      set unit [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $unit]
      puts "Chain $chain: [scan_name [lindex [dict get $unit flops] end]] moved to the end, [expr {$last - $index}] places"
    }
  }

  set net [lindex $heads $chain]
  set position 0
  foreach unit $order {
    foreach inst [dict get $unit flops] {
      scan_connect [$inst findITerm SCD] $net
      scan_connect [$inst findITerm SCE] $enable_net
      set net [scan_net_of [$inst findITerm Q] "[$inst getName]_scan"]
      puts $description "$chain $position [scan_name $inst]"
      incr position
    }
  }
  [lindex $tails $chain] connect $net
  puts "Chain $chain: $position flops, ${head_ports}\[$chain\] to scan_out\[$chain\]"
}
close $description

# CLOCK GATES AND FLOPS OFF THE CHAINS
# The functional clock gates open on the scan enable, so every chain flop
# shifts. The five scan domain gates are a different cell with no test pin.
foreach gate $gates {
  scan_connect [$gate findITerm SCE] $enable_net
}
puts "Clock gates on the scan enable: [llength $gates]"

if { [llength $off_chain] > 0 } {
  set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
  set low_net [odb::dbNet_create $block scan_low]
  [$low findITerm L_LO] connect $low_net
  foreach inst $off_chain {
    scan_connect [$inst findITerm SCD] $low_net
    scan_connect [$inst findITerm SCE] $low_net
  }
  set place [scan_center [lindex $off_chain 0]]
  $low setLocation {*}$place
  $low setPlacementStatus PLACED
}
