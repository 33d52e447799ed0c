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
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  set port [[$block findBTerm clk_scan] getBBox]
  set root [add_buffer sg13g2_buf_8 scan_clock_root $port_net {} [$port xMin] \
    [expr {[[$block getDieArea] yMax] - 10 * $dbu}]]
  set root_net [[$root findITerm X] getNet]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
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
    add_buffer sg13g2_buf_8 scan_clock_leaf_$group $root_net $loads [expr {$sum_x / $count}] [expr {$sum_y / $count}]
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
if { $gap > 0.1 } {
  error "Test clocks: the fabric tree is still [format %.3f $gap] ns early after $added buffers"
}
