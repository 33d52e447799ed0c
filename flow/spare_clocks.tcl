# SPARE FLOP CLOCKS
# The spare flops sit on SPARE_CLOCK_NET from placement on, so that every
# register is clocked. Left there as sinks, the tree builder hung some of
# them on its upper levels, up to 322 um from a driver, and one clock pin
# broke the slew limit (trial part-20-spare-c). So they are taken off the
# net before the tree builder runs, and after it each goes onto the nearest
# leaf net of that clock that has room for one more sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findNet $::env(SPARE_CLOCK_NET)]
if { $root eq "NULL" } {
  error "Spare clocks: no net $::env(SPARE_CLOCK_NET)"
}
set flops {}
foreach inst [$block getInsts] {
  if { [string match spare_*_dff_* [$inst getName]] } {
    lappend flops [$inst findITerm CLK]
  }
}

# BEFORE THE TREE
set on_root [lmap pin $flops { expr {[$pin getNet] eq $root ? $pin : [continue]} }]
if { [llength $on_root] > 0 } {
  if { [llength $on_root] != [llength $flops] } {
    error "Spare clocks: [llength $on_root] of [llength $flops] spare flops on $::env(SPARE_CLOCK_NET)"
  }
  foreach pin $flops {
    $pin disconnect
  }
  puts "Spare clocks: [llength $flops] spare flops taken off $::env(SPARE_CLOCK_NET) before the tree"
  return
}

# AFTER THE TREE
# The top's tree step sources this again at its end, by then with nothing
# left to do.
if { [llength [lmap pin $flops { expr {[$pin getNet] eq "NULL" ? $pin : [continue]} }]] == 0 } {
  puts "Spare clocks: [llength $flops] spare flops already on leaf nets"
  return
}

# A leaf net is driven by a buffer, reaches flop clock pins and nothing
# else but the tree builder's dummy loads, and traces back through buffers
# to the root net, so gated branches are left out. Clock gates count as
# sequential, and in the clean run of commit 5db3e56 two spare flops went
# onto the nets ahead of the top's gates, about 1 ns before the registers. Each flop takes the leaf with a register or driver
# nearest to it, so that its slew is close to that register's.
proc spare_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc spare_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
set ::spare_roots [dict create]
proc spare_root { net } {
  set trail {}
  while { 1 } {
    if { [dict exists $::spare_roots [$net getName]] } {
      set found [dict get $::spare_roots [$net getName]]
      break
    }
    lappend trail [$net getName]
    set driver [spare_driver $net]
    if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      set found [$net getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach name $trail {
    dict set ::spare_roots $name $found
  }
  return $found
}
set leaves {}
foreach net [$block getNets] {
  set driver [spare_driver $net]
  if { [$net isSpecial] || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set sinks 0
  set flop_sinks 0
  set others 0
  set points [list [spare_center $driver]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      incr flop_sinks
      lappend points [spare_center $inst]
    } elseif { ![string match clkload* [$inst getName]] } {
      incr others
    }
  }
  if { $flop_sinks > 0 && $others == 0 && $sinks < 8 && [spare_root $net] eq $::env(SPARE_CLOCK_NET) } {
    lappend leaves [list $net $sinks $points]
  }
}
if { [llength $leaves] == 0 } {
  error "Spare clocks: no leaf net of $::env(SPARE_CLOCK_NET) with room for a sink"
}

set farthest 0.0
set farthest_flop none
foreach pin $flops {
  if { [$pin getNet] ne "NULL" } {
    error "Spare clocks: [[$pin getInst] getName]/CLK is on [[$pin getNet] getName] after the tree"
  }
  lassign [spare_center [$pin getInst]] x y
  set best -1
  set best_distance 1e30
  for { set k 0 } { $k < [llength $leaves] } { incr k } {
    lassign [lindex $leaves $k] net sinks points
    if { $sinks >= 8 } {
      continue
    }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if { $distance < $best_distance } {
        set best $k
        set best_distance $distance
      }
    }
  }
  if { $best < 0 } {
    error "Spare clocks: no leaf net left for [[$pin getInst] getName]"
  }
  lassign [lindex $leaves $best] net sinks points
  $pin connect $net
  lset leaves $best [list $net [expr {$sinks + 1}] $points]
  if { $best_distance / double($dbu) > $farthest } {
    set farthest [expr {$best_distance / double($dbu)}]
    set farthest_flop "[[$pin getInst] getName] on [$net getName]"
  }
}
puts [format "Spare clocks: %d spare flops on leaf nets of %s, the farthest %.1f um from a register or driver of its net (%s)" \
  [llength $flops] $::env(SPARE_CLOCK_NET) $farthest $farthest_flop]
