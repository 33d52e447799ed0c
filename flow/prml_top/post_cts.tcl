set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DESKEW BUFFER CLOCKS
# Each buffer's clock pins get a buffer of their own, fed from its read
# registers' tree a few levels above their leaf. The tap climbs until the
# buffer's clock arrives at least 0.05 ns before the earliest of its read
# registers' at the slow corner, on a tree net that has room for one more
# load under the fanout limit of 8.
proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set macros {}
foreach entry $::deskew_clock_pins {
  set name [lindex $entry 0]
  if { $name ni $macros } {
    lappend macros $name
  }
}
foreach name $macros {
  set macro [$block findInst $name]
  set registers {}
  foreach iterm [$macro getITerms] {
    if { [string match {B_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] ne $macro && [[$load getInst] findITerm CLK] ne "NULL" } {
          lappend registers [$load getInst]
        }
      }
    }
  }
  if { [llength $registers] == 0 } {
    error "Deskew clocks: no read register at the pins of $name"
  }
  set leaves {}
  set earliest 1e9
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
    set earliest [expr {min($earliest, [pin_arrival $register CLK])}]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  lassign [[$macro findITerm B_CLK] getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  $buffer setLocation $x [expr {[[$macro getBBox] yMin] - round(20 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $clock_net
  foreach pin {A_CLK B_CLK} {
    [$macro findITerm $pin] connect $clock_net
  }

  set tap [$block findNet $leaf]
  set level 0
  set arrival 1e9
  while { $arrival > $earliest - 0.05 } {
    set driver [tree_driver $tap]
    if { $driver eq "" || [$driver findITerm A] eq "NULL" } {
      error "Deskew clocks: the tree above $leaf ends before $name is early enough"
    }
    set tap [[$driver findITerm A] getNet]
    incr level
    if { [llength [$tap getITerms]] > 8 } {
      continue
    }
    set input [$buffer findITerm A]
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set arrival [pin_arrival $macro B_CLK]
  }
  puts [format "Deskew clocks: %s tapped %d levels above %s, %.3f ns against %.3f ns at its earliest read register" \
    $name $level $leaf $arrival $earliest]
}

# PORT REGISTER CLOCKS
# The port budgets count from the mean clock arrival, and a port register
# may lie at most 0.5 ns from it. In run top-16 the tree fed the leaf of
# the fmt_channel and fmt_valid registers, between the deskew buffers,
# from a branch east of buffer 1, and the clock nets' repair strung seven
# buffers around the buffer: 5.25 ns against a mean of 4.10 ns at the slow
# corner. A port register more than 0.25 ns after the mean moves to the
# nearest net of its tree that brings it near the mean. Its leaf's other
# registers stay, since moving the whole leaf in run top-17 took the late
# clock from paths that needed it. Port buffers stand between some ports
# and their registers.
proc port_registers { block } {
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set direction [$bterm getIoType]
    for { set level 0 } { $level < 4 && $net ne "NULL" } { incr level } {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || [$iterm isOutputSignal] != ($direction eq "OUTPUT") } {
          continue
        }
        if { [$inst findITerm CLK] ne "NULL" } {
          if { $inst ni $registers } {
            lappend registers $inst
          }
        } elseif { [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" } {
          set next [[$inst findITerm [expr {$direction eq "OUTPUT" ? "A" : "X"}]] getNet]
        }
      }
      set net $next
    }
  }
  return $registers
}

proc tree_root { net } {
  while { 1 } {
    set driver [tree_driver $net]
    if { $driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL" } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

estimate_parasitics -placement
set sample_registers {}
set total 0.0
foreach register [port_registers $block] {
  set pin [get_pins "[$register getName]/CLK"]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk_sample" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e3 } {
    continue
  }
  lappend sample_registers [list $register $arrival]
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $sample_registers]}]

set moved 0
foreach entry $sample_registers {
  lassign $entry register arrival
  if { $arrival <= $mean + 0.25 } {
    continue
  }
  set clock_pin [$register findITerm CLK]
  set leaf [$clock_pin getNet]
  set root [tree_root $leaf]
  set wire_delay [expr {$arrival - [pin_arrival [tree_driver $leaf] X]}]
  lassign [$clock_pin getAvgXY] found register_x register_y
  set tap ""
  set distance 1e12
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || $net eq $leaf || [llength [$net getITerms]] > 7 } {
      continue
    }
    set driver [tree_driver $net]
    if { $driver eq "" || [$driver findITerm X] eq "NULL" || [tree_root $net] ne $root } {
      continue
    }
    if { abs([pin_arrival $driver X] + $wire_delay - $mean) > 0.25 } {
      continue
    }
    lassign [[$driver findITerm X] getAvgXY] found x y
    set gap [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if { $gap < $distance } {
      set distance $gap
      set tap $net
    }
  }
  if { $tap eq "" } {
    error "Port register clocks: no net of the tree of [$register getName] brings it near the mean"
  }
  $clock_pin disconnect
  $clock_pin connect $tap
  incr moved
  puts [format "Port register clocks: %s moved to %s, %.0f um away (at %.3f ns, mean %.3f ns)" \
    [$register getName] [$tap getName] [expr {$distance / double($dbu)}] $arrival $mean]
}
if { $moved > 0 } {
  estimate_parasitics -placement
  set worst 0.0
  foreach entry $sample_registers {
    set worst [expr {max($worst, [get_property [get_pins "[[lindex $entry 0] getName]/CLK"] arrival_max_rise] - $mean)}]
  }
  puts [format "Port register clocks: %d registers moved, latest now %.3f ns after the mean" $moved $worst]
}

# Tree and wire buffers that fed only the deskew buffers or the moved
# registers now drive nothing.
set unloaded 0
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]] &&
         ![string match wire* [$inst getName]] || [$inst findITerm X] eq "NULL" } {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if { $out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $out ne "NULL" } {
        odb::dbNet_destroy $out
      }
      set removed 1
      incr unloaded
    }
  }
}
puts "Clock tree: $unloaded buffers without loads removed"

# PORT BUFFERS
# buffer_ports skips scan_phase, whose driver is constant under the flow's
# constraints (clk_scan held still), so it gets its buffer here.
set port [[$block findBTerm scan_phase] getBBox]
set die [$block getDieArea]
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_phase \
  -location [list [expr {[$port xMin] / double($dbu)}] [expr {([$die yMax] - 10 * $dbu) / double($dbu)}]] \
  -buffer_name scan_phase_buffer -net_name scan_phase_driver

# TEST MODE NET
# test_mode is held by case analysis in every mode, so design repair passes
# over its net. In run top-10 a buf_1 drove three clock mux selects 1.5 mm
# away with 3 ns of slew. The net is repaired with the case analysis
# lifted, and the constraints are read again below.
unset_case_analysis [get_ports test_mode]
repair_design

# SAMPLE INPUT HOLD
# The sample inputs' budgets count from the mean clock arrival of every
# register in the block. In the top's own session the partitions' registers
# are hidden in their views, so the mean is the top's alone, which the tree
# puts later than the partitions' (0.16 ns at the fast corner in run top-14).
# The flat mean is rebuilt here from the partitions' clock pins and the
# register count and mean arrival that each view's session wrote, and hold
# at the sample inputs is repaired against the earlier of the two.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set sample [sta::find_clock clk_sample]
lassign [::clock_arrival::measure $sample] name top_registers top_means
set partitions [get_cells -filter "ref_name == prml_part" *]
set ::sample_hold_offset 0.0
foreach file $::env(PARTITION_CLOCKS) {
  set corner [lindex [split [file rootname [file tail $file]] _] end]
  set stream [open $file]
  set found [lsearch -inline -index 0 [split [string trim [read $stream]] \n] clk]
  close $stream
  if { $found eq "" || ![dict exists $top_means $corner] } {
    error "Sample input hold: no clk arrival in $file, or no $corner corner in this session"
  }
  lassign $found clock_name partition_registers partition_mean
  set count [dict size $top_registers]
  set sum [expr {[dict get $top_means $corner] * $count}]
  foreach partition $partitions {
    set pin [sta::find_pin "[get_full_name $partition]/clk"]
    set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_sample $corner]
    set sum [expr {$sum + $partition_registers * ($pin_arrival + [sta::time_ui_sta $partition_mean])}]
    incr count $partition_registers
  }
  set top_mean [sta::time_sta_ui [dict get $top_means $corner]]
  set block_mean [sta::time_sta_ui [expr {$sum / $count}]]
  set ::sample_hold_offset [expr {max($::sample_hold_offset, $top_mean - $block_mean)}]
  puts [format "Sample input hold: %s corner, top registers %.3f ns, whole block %.3f ns (%d registers)" \
    $corner $top_mean $block_mean $count]
}
puts [format "Sample input hold: repaired %.3f ns beyond the budget" $::sample_hold_offset]

global_connect
source $::env(FLOW_DIR)/post_cts.tcl
