set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# insert_buffer stops with inconsistent parasitics after the edits below,
# so buffers are put in through the database. A net must not share its
# buffer's name, which the netlist readers take as a clash.
proc add_buffer { master name net loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  return $buffer
}

# SCAN CLOCK TREE
# clk_scan is held still in the flow's constraints, so the tree builder
# leaves its sinks (phase counter, enable and the five domain gates) on the
# buffers of port and design repair. In run top-8 a buf_1 drove eight of
# them, with 177 ps of slew. Those buffers go, and the sinks get one buf_8
# for each group of at most eight, fed from a root buffer at the port.
set port_net [[$block findBTerm clk_scan] getNet]
set built 0
foreach inst [$block getInsts] {
  if { [string match scan_clock_root* [$inst getName]] } {
    set built 1
  }
}
if { !$built } {
  set removed 0
  set buffered 1
  while { $buffered } {
    set buffered 0
    foreach load [net_loads $port_net] {
      set buffer [$load getInst]
      if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        continue
      }
      set out [[$buffer findITerm X] getNet]
      foreach sink [net_loads $out] {
        $sink disconnect
        $sink connect $port_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
      set buffered 1
      break
    }
  }

  set sinks {}
  foreach load [net_loads $port_net] {
    lassign [$load getAvgXY] found x y
    lappend sinks [list $load $x $y]
  }
  # Groups of at most eight sinks, west to east, none wider than 300 um:
  # the five domain gates sit at the root, 3.4 mm from the phase counter,
  # and a group that took both clocked the counter's shift_frame register
  # 1.4 ns after its other registers, whose hold repair then broke shift
  # setup by 2.56 ns (the top's run on trial top-27-cts-d's placement).
  set sinks [lsort -integer -index 1 $sinks]
  set grouped {}
  set current {}
  foreach sink $sinks {
    if { [llength $current] == 8 || ([llength $current] > 0 && [lindex $sink 1] - [lindex $current 0 1] > 300 * $dbu) } {
      lappend grouped $current
      set current {}
    }
    lappend current $sink
  }
  if { [llength $current] > 0 } {
    lappend grouped $current
  }
  set groups [llength $grouped]
  set port [[$block findBTerm clk_scan] getBBox]
  set root [add_buffer sg13g2_buf_8 scan_clock_root $port_net {} [$port xMin] \
    [expr {[[$block getDieArea] yMax] - 10 * $dbu}]]
  set root_net [[$root findITerm X] getNet]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lindex $grouped $group]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member load x y
      lappend loads $load
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set leaf_x [expr {$sum_x / $count}]
    set leaf_y [expr {$sum_y / $count}]
    # A group far from the port (the domain gates at the root, 3.5 mm west)
    # is reached through sg13g2_buf_16 stages at most 300 um apart, down to
    # the band of the clock trunk, along it and up to the group.
    set net $root_net
    lassign [[$root findITerm X] getAvgXY] found root_x root_y
    set band_y [lindex [[$block findInst clk_trunk_1_8] getLocation] 1]
    set band_y [expr {$band_y + 20 * $dbu}]
    set length [expr {abs($root_y - $band_y) + abs($root_x - $leaf_x) + abs($band_y - $leaf_y)}]
    set stages [expr {int(ceil($length / (300.0 * $dbu))) - 1}]
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set d [expr {$length * $stage / ($stages + 1)}]
      set leg1 [expr {abs($root_y - $band_y)}]
      set leg2 [expr {abs($root_x - $leaf_x)}]
      if { $d <= $leg1 } {
        set x $root_x
        set y [expr {$root_y + ($band_y < $root_y ? -1 : 1) * $d}]
      } elseif { $d <= $leg1 + $leg2 } {
        set x [expr {$root_x + ($leaf_x < $root_x ? -1 : 1) * ($d - $leg1)}]
        set y $band_y
      } else {
        set x $leaf_x
        set y [expr {$band_y + ($leaf_y < $band_y ? -1 : 1) * ($d - $leg1 - $leg2)}]
      }
      set line [add_buffer sg13g2_buf_16 scan_clock_line_${group}_$stage $net {} [expr {round($x)}] [expr {round($y)}]]
      set net [[$line findITerm X] getNet]
    }
    add_buffer sg13g2_buf_8 scan_clock_leaf_$group $net $loads $leaf_x $leaf_y
  }
  puts "Scan clock: $removed repair buffers removed, [llength $sinks] sinks in $groups groups under a root buffer"
  estimate_parasitics -placement
}

# TEST CLOCK BALANCE
# In test mode scan_top reaches the AHB registers through the fabric tree,
# which is about 2 ns shorter than the sample tree (1.98 ns of port skew in
# run top-8). Buffers ahead of the fabric mux's test input make up the
# difference at the slow corner and leave the functional clocks as they are.
proc tree_sinks { net } {
  set sinks {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set master [$inst getMaster]
    set out [$inst findITerm GCLK]
    if { $out eq "NULL" } {
      set out [$inst findITerm X]
    }
    if { [$master isSequential] && [[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL" } {
      if { [string match sg13g2_* [$master getName]] } {
        lappend sinks [pin_name $load]
      }
    } elseif { $out ne "NULL" && [$out getNet] ne "NULL" } {
      lappend sinks {*}[tree_sinks [$out getNet]]
    }
  }
  return $sinks
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set fabric_mux [$block findInst u_fabric_clock_mux.u_cell]
set sample_mux [$block findInst u_sample_clock_mux.u_cell]
set fabric_sinks [tree_sinks [[$fabric_mux findITerm X] getNet]]
set sample_sinks [tree_sinks [[$sample_mux findITerm X] getNet]]
set gap [expr {[mean_arrival $sample_sinks] - [mean_arrival $fabric_sinks]}]
puts [format "Test clocks: %d fabric and %d sample registers, fabric %.3f ns early" \
  [llength $fabric_sinks] [llength $sample_sinks] $gap]
lassign [[$fabric_mux findITerm A1] getAvgXY] found x y
set added 0
set step 0.15
while { $gap > 0.1 && $added < 80 } {
  set count [expr {max(1, int(($gap - 0.05) / $step))}]
  for { set buffer 0 } { $buffer < $count } { incr buffer } {
    set input [$fabric_mux findITerm A1]
    set delay [add_buffer sg13g2_buf_2 test_clock_delay_[expr {$added + $buffer}] [$input getNet] [list $input] $x $y]
  }
  incr added $count
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_arrival $sample_sinks] - [mean_arrival $fabric_sinks]}]
  set step [expr {max(0.02, ($before - $gap) / $count)}]
}
puts [format "Test clocks: %d delay buffers ahead of the fabric mux, fabric %.3f ns early" $added $gap]

# The delay buffers go in at one point, and legalization then spreads
# them over some 30 um: in run top-28's placement the 18 buffers that met
# the gap at 0.017 ns at insertion left the fabric registers 0.497 ns late
# once legalized (fresh sessions in shift and capture agreed, and so did
# the sign-off's clock tree reading, +0.52 ns for the AHB request
# registers). Once legalized, and in each later session at the slow
# corner, the corner that the balance is made for, the last buffers are
# taken out again while the fabric is late.
if { [lsearch -exact $::env(CORNERS) slow] >= 0 } {
  if { $added > 0 } {
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $sample_sinks] - [mean_arrival $fabric_sinks]}]
  }
  set input [$fabric_mux findITerm A1]
  set taken 0
  while { $gap < -0.05 } {
    set delay ""
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match test_clock_delay_* [[$iterm getInst] getName]] } {
        set delay [$iterm getInst]
      }
    }
    if { $delay eq "" } {
      break
    }
    set delay_input [[$delay findITerm A] getNet]
    set delay_output [[$delay findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_output
    $input connect $delay_input
    incr taken
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_arrival $sample_sinks] - [mean_arrival $fabric_sinks]}]
    if { abs($gap) > abs($before) } {
      break
    }
  }
  puts [format "Test clocks: %d delay buffers taken out again, fabric %.3f ns early" $taken $gap]
}
if { $gap > 0.1 } {
  error "Test clocks: the fabric tree is still [format %.3f $gap] ns early after $added buffers"
}
