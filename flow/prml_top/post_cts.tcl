set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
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

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# LEAF PARENTS
# Next to the deskew buffers the tree builder fed leaves from a branch
# buffer on the far side of the buffer: clkbuf_5_25_1 at the north-west
# corner of deskew buffer 1 fed five leaves east of it, 800 um away, 0.63 ns
# late at the slow corner in run top-21. It also feeds the clock gates from
# a sparse tree of their own, and the clock nets' repair then strings wire
# buffers to the far ones: in run top-22 the formatter word gate hung on
# nine of them, and its registers were 0.98 ns late on the routed layout,
# where the placement estimate had them on time. A leaf buffer or clock gate
# more than 300 um from its driver, or fed through such a wire buffer, is
# fed instead by the tree buffer within 300 um, of the same tree, whose
# output arrives nearest that of its driver, or of the tree buffer ahead of
# the wire buffers, at most 0.1 ns apart, on a net with room for one more
# load under the fanout limit of 8. A clock gate keeps the arrival at its
# own input instead, since the tree builder balanced the gate's registers
# with it: given its driver's, run top-22's entry[8] gate lay 0.3 ns early.
proc repair_buffer { inst } {
  return [expr {[string match wire* [$inst getName]] || [string match max_length* [$inst getName]]}]
}

set feeders {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ([string match clkbuf* $name] || [string match delaybuf* $name]) && [$inst findITerm X] ne "NULL" } {
    set net [[$inst findITerm X] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      lappend feeders [list $inst [tree_root $net] [pin_arrival $inst X]]
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_leaf_* $name] } {
    set input [$inst findITerm A]
  } elseif { [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]] } {
    set input [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$input getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [tree_driver $net]
  if { $driver eq "" || [$driver findITerm X] eq "NULL" } {
    continue
  }
  lassign [$input getAvgXY] found x y
  lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
  set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if { $gap <= 300 * $dbu && ![repair_buffer $driver] } {
    continue
  }
  set root [tree_root $net]
  if { [$inst findITerm GCLK] ne "NULL" } {
    set arrival [get_property [get_pins "$name/[[$input getMTerm] getName]"] arrival_max_rise]
  } else {
    set source $driver
    while { [repair_buffer $source] } {
      set upstream [tree_driver [[$source findITerm A] getNet]]
      if { $upstream eq "" || [$upstream findITerm X] eq "NULL" } {
        break
      }
      set source $upstream
    }
    set arrival [pin_arrival $source X]
  }
  set best ""
  set best_gap 1e12
  set best_offset 0.1
  foreach feeder $feeders {
    lassign $feeder other other_root other_arrival
    set other_net [[$other findITerm X] getNet]
    if { $other eq $driver || $other eq $inst || $other_root ne $root || [llength [$other_net getITerms]] > 8 } {
      continue
    }
    set offset [expr {abs($other_arrival - $arrival)}]
    lassign [[$other findITerm X] getAvgXY] found other_x other_y
    set other_gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if { $offset <= $best_offset && $other_gap <= 300 * $dbu } {
      set best $other
      set best_gap $other_gap
      set best_offset $offset
    }
  }
  if { $best eq "" } {
    puts [format "Leaf parents: %s, %.0f um from %s, no tree buffer within 300 um arrives in time" $name \
      [expr {$gap / double($dbu)}] [$driver getName]]
    continue
  }
  $input disconnect
  $input connect [[$best findITerm X] getNet]
  incr moved
  puts [format "Leaf parents: %s moved from %s (%.0f um) to %s (%.0f um)" $name [$driver getName] \
    [expr {$gap / double($dbu)}] [$best getName] [expr {$best_gap / double($dbu)}]]
}
estimate_parasitics -placement
puts "Leaf parents: $moved leaves and gates moved"

# DESKEW BUFFER CLOCKS
# Each buffer's clock pins get a buffer of their own, fed from its read
# registers' tree a few levels above their leaf. The tap climbs until the
# buffer's clock arrives at least 0.05 ns before the earliest of its read
# registers' at the slow corner, on a tree net that has room for one more
# load under the fanout limit of 8.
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

# PARTITION CLOCKS
# The tree builder balances a partition's clk pin to the clock tree path of
# its view, about 0.25 ns after the mean of the partition's registers, and
# the bypass registers on the partition's mux with it. Each pin is trimmed
# here so that the partition's register mean, the pin's arrival plus the
# mean that the view's session wrote, meets the top's register mean: the
# pin moves up its tree where it is late, and gets buffers where it is
# early. Each buffer is the one of five sizes that brings the slow and the
# fast corner nearest the top's mean together, since a chain of small
# buffers is relatively faster at the fast corner than the top's tree. The
# bypass registers then get buffers where they lie over 0.1 ns before the
# top's mean at the slow corner.
source /opt/signoff/sdc.tcl
set ::partition_means {}
foreach file $::env(PARTITION_CLOCKS) {
  set corner [lindex [split [file rootname [file tail $file]] _] end]
  set stream [open $file]
  set found [lsearch -inline -index 0 [split [string trim [read $stream]] \n] clk]
  close $stream
  if { $found eq "" } {
    error "Partition clocks: no clk arrival in $file"
  }
  dict set ::partition_means $corner [lindex $found 2]
}

proc top_means {} {
  lassign [::clock_arrival::measure [sta::find_clock clk_sample]] name registers means
  return $means
}

# Arrival of the active edge at a pin for each corner, in ns
proc clock_arrivals { pin_name } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_sample] {
    dict set arrivals $corner [sta::time_sta_ui $time]
  }
  return $arrivals
}

# Offsets from the top's register mean at each corner
proc partition_offsets { partition } {
  set arrivals [clock_arrivals "[$partition getName]/clk"]
  set offsets {}
  dict for {corner mean} $::partition_means {
    dict set offsets $corner [expr {[dict get $arrivals $corner] + $mean - [sta::time_sta_ui [dict get $::top $corner]]}]
  }
  return $offsets
}

proc bypass_offsets { registers } {
  set offsets {}
  foreach corner [dict keys $::partition_means] {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [dict get [clock_arrivals "[$register getName]/CLK"] $corner]}]
    }
    dict set offsets $corner [expr {$sum / [llength $registers] - [sta::time_sta_ui [dict get $::top $corner]]}]
  }
  return $offsets
}

proc corner_score_of { target measure args } {
  set offsets [$measure {*}$args]
  return [expr {max(abs([dict get $offsets slow] - $target), abs([dict get $offsets fast] - $target))}]
}

# One buffer in front of the given loads, on their net
proc clock_buffer { label cell loads location } {
  set pins [lmap load $loads { sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
  set inserted [insert_buffer -buffer_cell $cell -net [[[lindex $loads 0] getNet] getName] -load_pins $pins \
    -location $location -buffer_name "${label}_[incr ::clock_buffers]" -net_name $label]
  estimate_parasitics -placement
  set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
  if { $buffer eq "NULL" } {
    error "Partition clocks: no buffer after insert_buffer for $label"
  }
  return $buffer
}

proc remove_clock_buffer { buffer loads } {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  foreach load $loads {
    $load connect $input_net
  }
  estimate_parasitics -placement
}

# Buffers, one at a time, while one of five sizes improves the score
proc trim { label loads location score } {
  set added 0
  while { $added < 12 } {
    set best ""
    set best_score [{*}$score]
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      set buffer [clock_buffer $label $cell $loads $location]
      set trial [{*}$score]
      remove_clock_buffer $buffer $loads
      if { $trial < $best_score - 0.002 } {
        set best $cell
        set best_score $trial
      }
    }
    if { $best eq "" } {
      break
    }
    clock_buffer $label $best $loads $location
    incr added
  }
  return $added
}

# The platform's wire values are the same at every corner, while the
# sign-off scales capacitance by 12% either way. The trim estimates its
# wires so, and the platform's values are restored after it.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $stream]
close $stream
foreach kind {signal clock} {
  if { ![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $platform_rc -> ohms farads] } {
    error "no $kind wire values in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
}

# The estimate put run top-22's partitions 0.09 ns (slow) and 0.10 ns
# (fast) earlier against the top than its extraction did. The pins are
# trimmed 0.09 ns early here, and the ECO trims them again on the routed
# layout's extraction.
set partition_target -0.09

set ::clock_buffers 0
estimate_parasitics -placement
set ::top [top_means]
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "prml_part" } {
    continue
  }
  set name [$partition getName]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set clock_pin [$partition findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 8}]]

  # Up the tree while late
  set climbed 0
  while { [dict get [partition_offsets $partition] slow] > $partition_target + 0.03 } {
    set driver [tree_driver [$clock_pin getNet]]
    if { $driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL" } {
      error "Partition clocks: $name is late and its net has no buffer to climb"
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    incr climbed
  }
  set added [trim "${label}_clock" [list $clock_pin] $location [list corner_score_of $partition_target partition_offsets $partition]]
  set offsets [partition_offsets $partition]

  # Bypass registers, the other sinks of the partition's mux
  set queue [list [tree_root [$clock_pin getNet]]]
  set bypass {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || $inst eq $partition } {
        continue
      }
      if { [$inst findITerm CLK] ne "NULL" } {
        lappend bypass $inst
      } elseif { [$inst findITerm X] ne "NULL" } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  set bypass_added 0
  set bypass_offsets {slow 0.0 fast 0.0}
  if { [llength $bypass] > 0 } {
    set loads [lmap register $bypass { $register findITerm CLK }]
    lassign [[lindex $loads 0] getAvgXY] found x y
    if { [dict get [bypass_offsets $bypass] slow] < -0.1 } {
      set bypass_added [trim "${label}_bypass_clock" $loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        [list corner_score_of 0.0 bypass_offsets $bypass]]
    }
    set bypass_offsets [bypass_offsets $bypass]
  }
  puts [format "Partition clocks: %s climbed %d, %d pin buffers, register mean %+.3f ns (slow) and %+.3f ns (fast) from the top's; %d bypass registers with %d buffers at %+.3f and %+.3f ns" \
    $name $climbed $added [dict get $offsets slow] [dict get $offsets fast] [llength $bypass] $bypass_added \
    [dict get $bypass_offsets slow] [dict get $bypass_offsets fast]]
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# REGISTER SPREAD
# The log gives how many of the top's sample registers lie more than
# 0.25 ns from their mean at each corner, and the latest and earliest.
lassign [::clock_arrival::measure [sta::find_clock clk_sample]] name registers means
dict for {corner mean} $means {
  set outside 0
  set latest -1e9
  set earliest 1e9
  dict for {pin corners} $registers {
    set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
    if { abs($offset) > 0.25 } {
      incr outside
    }
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
  }
  puts [format "Register spread: %s corner, %d registers, mean %.3f ns, %+.3f to %+.3f ns, %d beyond 0.25 ns" \
    $corner [dict size $registers] [sta::time_sta_ui $mean] $earliest $latest $outside]
}

# Tree buffers that fed only moved leaves, the deskew buffers or the
# partition pins now drive nothing.
set unloaded 0
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]] &&
         ![repair_buffer $inst] || [$inst findITerm X] eq "NULL" } {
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
estimate_parasitics -placement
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
