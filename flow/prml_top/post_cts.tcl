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

# Tree buffers that fed only the deskew buffers now drive nothing.
set unloaded 0
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]] } {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if { $out eq "NULL" || [llength [$out getITerms]] == 1 } {
      odb::dbInst_destroy $inst
      if { $out ne "NULL" } {
        odb::dbNet_destroy $out
      }
      set removed 1
      incr unloaded
    }
  }
}
puts "Deskew clocks: $unloaded tree buffers without loads removed"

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

global_connect
source $::env(FLOW_DIR)/post_cts.tcl
