# CLOCK STRUCTURE: MUXES, TRUNKS AND TAPS
# Built before the tree builder runs, as the plan derives it (Dandelion-PRML
# plan, "Clock trees"). Every position comes from the floorplan by query:
# the core, the partitions and their clk pins, the deskew buffers and the
# clk_sample port.
#
# - The five sample clock muxes (the top's and one per partition) sit at the
#   root, beside the clk_sample port, so that a domain clock in test mode
#   takes the same trunk as clk_sample behind its mux.
# - The top's trunk is a binary tree along the open band of the strip
#   between the partitions and the deskew buffers: from the root down to the
#   band and east to the strip's middle (level 1), then to the middles of
#   its halves (level 2), quarters (level 3) and eighths (level 4, the
#   taps). Every tap is reached through the same edges' lengths and the same
#   number of stages. A stage is an sg13g2_buf_16, and an edge gets as many
#   evenly spaced stages as its length needs at the plan's stage pitch.
# - The strip is cut into eight regions of equal width, one per tap, two
#   above each partition. Each of the top's clk_sample sinks (registers,
#   clock gates, deskew buffer clock pins) moves to its region's tap, and
#   the tree builder then builds a local tree on the tap nets alone.
# - Each partition's trunk runs beside the top's, through the same edges to
#   the level-3 node above its partition, and then to its clk pin, where it
#   ends in the named last stage: an sg13g2_buf_16 at the plan's distance
#   north of the pin.
# - The partition's four bypass registers hang on a buffer of their own,
#   fed from the partition's trunk at its level-3 node.
# The trunks are balanced after the tree (flow/prml_top/post_cts.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_block $block
set ::trunk_dbu $dbu

# Stage pitch and cell (plan, "Clock trees"). The kit's clock wire values
# and the buffer's slow Liberty allow at most 400 um for 0.15 ns of
# transition at the slow corner; 300 um keeps every trunk segment within
# the test-mode repair's longest clock wire (flow/test_hold.tcl), which
# would otherwise buffer the trunks again after they are balanced.
set ::trunk_pitch 300.0
set ::trunk_cell sg13g2_buf_16
# Distance of a partition's last stage from its clk pin, in um
set ::last_stage_distance 30.0

proc find_named { name } {
  set inst [$::trunk_block findInst $name]
  if { $inst eq "NULL" } {
    error "Clock structure: no instance $name"
  }
  return $inst
}

proc place_at { inst x y } {
  # x, y in um: the cell's centre
  set master [$inst getMaster]
  set llx [expr {round($x * $::trunk_dbu - [$master getWidth] / 2)}]
  set lly [expr {round($y * $::trunk_dbu - [$master getHeight] / 2)}]
  $inst setLocation $llx $lly
  $inst setPlacementStatus PLACED
}

# Length of a polyline of {x y} points in um, and the point at distance d
proc polyline_length { points } {
  set length 0.0
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along { points distance } {
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $distance <= $segment + 1e-6 || $i == [llength $points] - 1 } {
      set f [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set distance [expr {$distance - $segment}]
  }
}

# Evenly spaced stages along an edge, the last at its end. The first stage
# takes input_net. The stages are named name_1 to name_n, unless last_name
# is given for the last, and drive nets name_1_x to name_n_x. Returns the
# last stage.
set ::trunk_nets {}
proc build_edge { name input_net points {last_name ""} } {
  set length [polyline_length $points]
  set count [expr {max(1, int(ceil($length / $::trunk_pitch - 1e-6)))}]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set net $input_net
  for { set i 1 } { $i <= $count } { incr i } {
    set stage_name ${name}_$i
    if { $i == $count && $last_name ne "" } {
      set stage_name $last_name
    }
    set stage [odb::dbInst_create $::trunk_block $master $stage_name]
    lassign [point_along $points [expr {$length * $i / $count}]] x y
    place_at $stage $x $y
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $::trunk_block ${stage_name}_x]
    $net setSigType CLOCK
    [$stage findITerm X] connect $net
    lappend ::trunk_nets [$net getName]
  }
  puts [format "Clock structure: %s, %.0f um in %d stages" $name $length $count]
  return $stage
}

proc output_net { stage } {
  return [[$stage findITerm X] getNet]
}

# Loads of a net, its driver left out
proc take_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  return $loads
}

# FLOORPLAN
set core [$block getCoreArea]
set x_min [expr {[$core xMin] / double($dbu)}]
set x_max [expr {[$core xMax] / double($dbu)}]
set strip_width [expr {$x_max - $x_min}]
set middle [expr {($x_min + $x_max) / 2}]
set partition_top -1e9
set deskew_bottom 1e9
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "prml_part" } {
    if { ![regexp {^part\\\[(\d+)\\\]\.u_part$} [$inst getName] -> k] } {
      error "Clock structure: unexpected partition name [$inst getName]"
    }
    dict set partitions $k $inst
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
  } elseif { $master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    set deskew_bottom [expr {min($deskew_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
if { [dict size $partitions] != 4 || $deskew_bottom == 1e9 } {
  error "Clock structure: [dict size $partitions] partitions, deskew buffers bottom $deskew_bottom"
}
set band [expr {($partition_top + $deskew_bottom) / 2}]
set port [[$block findBTerm clk_sample] getBBox]
set root_x [expr {max($x_min + 10, ([$port xMin] + [$port xMax]) / 2.0 / $dbu)}]
set root_y [expr {[$core yMax] / double($dbu) - 20}]
puts [format "Clock structure: strip %.1f to %.1f um, band at y = %.1f um (partitions end at %.1f, deskew buffers begin at %.1f), root at %.1f, %.1f um" \
  $x_min $x_max $band $partition_top $deskew_bottom $root_x $root_y]

# MUXES AT THE ROOT
set sample_mux [find_named u_sample_clock_mux.u_cell]
place_at $sample_mux [expr {$root_x + 10}] $root_y
for { set k 0 } { $k < 4 } { incr k } {
  place_at [find_named "part_clock\\\[$k\\\].u_mux.u_cell"] [expr {$root_x + 10 + 8 * ($k + 1)}] $root_y
}
# The port drives the five muxes through one buffer at the root: the
# sign-off wants a buffer between a port and its logic, and in the run of
# the flow of commit e559556 (run top-28-b) the port met the muxes bare.
set port_net [[$block findBTerm clk_sample] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  lappend port_loads $iterm
}
if { [llength $port_loads] == 5 && [lsearch -not [lmap iterm $port_loads { [[$iterm getInst] getMaster] getName }] sg13g2_mux2_*] < 0 } {
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] clk_sample_port_buffer]
  place_at $port_buffer $root_x [expr {$root_y + 8}]
  set root_net [odb::dbNet_create $block clk_sample_root]
  $root_net setSigType CLOCK
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $root_net
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  puts "Clock structure: clk_sample drives the five muxes through clk_sample_port_buffer"
} else {
  error "Clock structure: clk_sample has [llength $port_loads] loads, not the five muxes"
}

# The five scan domain gates sit beside the muxes, so that each domain
# clock reaches its mux over the same short wire, and in capture all five
# domains take the trunks from the same point. clk_scan, a test clock of
# 40 ns, makes the long way from its port instead (flow/prml_top/test_clocks.tcl).
place_at [find_named u_scan_clock.u_top_gate.u_cell] [expr {$root_x + 10}] [expr {$root_y - 8}]
for { set k 0 } { $k < 4 } { incr k } {
  place_at [find_named "u_scan_clock.part\\\[$k\\\].u_gate.u_cell"] [expr {$root_x + 10 + 8 * ($k + 1)}] [expr {$root_y - 8}]
}

# The placement's design repair buffered the domain clocks' long nets from
# the gates, then near the phase counter at the east end, to the muxes:
# moved to the root, gate and mux kept those buffers where they were, and
# in run top-28-b scan_part0 and scan_part1 went 3 mm east and back through
# 30 of them, 3.9 ns after scan_part2 and scan_part3. The buffers below
# each gate's output are taken out; the test-mode hold step buffers what
# is long then (the way to the fabric mux).
proc take_out_buffers { net } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      set out [[$inst findITerm X] getNet]
      set loads {}
      foreach load [$out getITerms] {
        if { ![$load isOutputSignal] } {
          lappend loads $load
        }
      }
      $iterm disconnect
      foreach load $loads {
        $load disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      foreach load $loads {
        $load connect $net
      }
      incr removed
      set again 1
      break
    }
  }
  return $removed
}
set taken 0
foreach gate [list u_scan_clock.u_top_gate.u_cell {*}[lmap k {0 1 2 3} { string cat "u_scan_clock.part\\\[" $k "\\\].u_gate.u_cell" }]] {
  incr taken [take_out_buffers [[[find_named $gate] findITerm GCLK] getNet]]
}
puts "Clock structure: $taken placement buffers taken off the domain clocks' nets"

# scan_top's gate also drives the fabric clock mux, 2.7 mm east at the
# strip's end. On the gate's own net that wire, and the first repeater that
# the test-mode repair puts 300 um along it, load the gate: in run top-28-b
# the gate took 0.512 ns and the top's mux 0.403 ns at slow in capture,
# against 0.147 and 0.280 ns for scan_part2's, and the partitions' register
# means came 0.56 ns before the top's. A buffer beside the gate takes the
# fabric mux's way, so that the gate drives the top's mux and one buffer
# at the root, as each partition gate drives its mux alone.
set top_gate [find_named u_scan_clock.u_top_gate.u_cell]
set scan_top_net [[$top_gate findITerm GCLK] getNet]
set fabric_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_top_fabric_buffer]
place_at $fabric_buffer [expr {$root_x + 10}] [expr {$root_y - 16}]
set fabric_way [odb::dbNet_create $block scan_top_fabric]
$fabric_way setSigType CLOCK
set moved 0
foreach iterm [$scan_top_net getITerms] {
  if { [$iterm isOutputSignal] || [[$iterm getInst] getName] eq "u_sample_clock_mux.u_cell" } {
    continue
  }
  $iterm disconnect
  $iterm connect $fabric_way
  incr moved
}
[$fabric_buffer findITerm A] connect $scan_top_net
[$fabric_buffer findITerm X] connect $fabric_way
if { $moved == 0 } {
  error "Clock structure: scan_top drives nothing but the top's mux"
}
puts "Clock structure: scan_top reaches $moved load(s) beyond the top's mux through scan_top_fabric_buffer"

# TOP TRUNK
# Level-n nodes lie at the middles of the strip's 2^(n-1) equal parts.
set ::strip_x_min $x_min
set ::strip_width $strip_width
proc node_x { level index } {
  set parts [expr {1 << ($level - 1)}]
  return [expr {$::strip_x_min + $::strip_width * (2 * $index + 1) / (2.0 * $parts)}]
}
set sample_net [output_net $sample_mux]
set sample_loads [take_loads $sample_net]
set mux_x [expr {$root_x + 10}]
set level_stage(1,0) [build_edge clk_trunk_1 $sample_net \
  [list [list $mux_x $root_y] [list $mux_x $band] [list [node_x 1 0] $band]]]
for { set level 2 } { $level <= 4 } { incr level } {
  for { set index 0 } { $index < (1 << ($level - 1)) } { incr index } {
    set parent $level_stage([expr {$level - 1}],[expr {$index / 2}])
    set parent_x [node_x [expr {$level - 1}] [expr {$index / 2}]]
    set name [expr {$level == 4 ? "clk_tap_$index" : "clk_trunk_${level}_$index"}]
    set level_stage($level,$index) [build_edge $name [output_net $parent] \
      [list [list $parent_x $band] [list [node_x $level $index] $band]]]
  }
}

# SINKS TO THEIR REGION'S TAPS
# Each region has two taps side by side, fed from the same level-3 node:
# one for its registers and deskew buffer clock pins, one for its clock
# gates. The tree builder builds each gate's tree on its own, and does not
# balance it against the registers beside the gate: in trial top-27-cts-b,
# with the gates on the registers' tap, the ungated registers of a region
# came 0.2 to 0.4 ns before the gated ones. With a tap of their own, the
# gates' branch and the registers' branch of a region are balanced after
# the tree, and each gate on its own.
set region_width [expr {$strip_width / 8}]
set ::tap_nets {}
set ::gate_tap_nets {}
set region_loads {}
foreach iterm $sample_loads {
  lassign [$iterm getAvgXY] found x y
  set r [expr {min(7, max(0, int(($x / double($dbu) - $x_min) / $region_width)))}]
  dict lappend region_loads $r $iterm
}
set gated_nets {}
set counts {}
for { set r 0 } { $r < 8 } { incr r } {
  set tap $level_stage(4,$r)
  lappend ::tap_nets [[output_net $tap] getName]
  set gates {}
  set others {}
  foreach iterm [expr {[dict exists $region_loads $r] ? [dict get $region_loads $r] : {}}] {
    set gate_out [[$iterm getInst] findITerm GCLK]
    if { $gate_out ne "NULL" } {
      lappend gates $iterm
      if { [$gate_out getNet] ne "NULL" } {
        lappend gated_nets [[$gate_out getNet] getName]
      }
    } else {
      lappend others $iterm
    }
  }
  foreach iterm $others {
    $iterm connect [output_net $tap]
  }
  if { [llength $gates] > 0 } {
    set gate_tap [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] clk_gate_tap_$r]
    lassign [[$tap findITerm X] getAvgXY] found x y
    place_at $gate_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 6}]
    [$gate_tap findITerm A] connect [[$tap findITerm A] getNet]
    set gate_net [odb::dbNet_create $block clk_gate_tap_${r}_x]
    $gate_net setSigType CLOCK
    [$gate_tap findITerm X] connect $gate_net
    lappend ::trunk_nets [$gate_net getName]
    lappend ::gate_tap_nets [$gate_net getName]
    foreach iterm $gates {
      $iterm connect $gate_net
    }
  }
  lappend counts "[llength $others]+[llength $gates]"
}
puts "Clock structure: sinks (registers and deskew buffer pins + clock gates) per region, west to east: $counts"

# PARTITION TRUNKS
set ::partition_last {}
set ::bypass_taps {}
dict for {k partition} $partitions {
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [$partition getName] _] _]
  set mux [find_named "part_clock\\\[$k\\\].u_mux.u_cell"]
  set net [output_net $mux]
  set loads [take_loads $net]
  set mux_x [expr {$root_x + 10 + 8 * ($k + 1)}]
  set y [expr {$band + 4 * ($k + 1)}]
  set stage [build_edge ${label}_trunk_1 $net [list [list $mux_x $root_y] [list $mux_x $y] [list [node_x 1 0] $y]]]
  set stage [build_edge ${label}_trunk_2 [output_net $stage] \
    [list [list [node_x 1 0] $y] [list [node_x 2 [expr {$k / 2}]] $y]]]
  set stage [build_edge ${label}_trunk_3 [output_net $stage] \
    [list [list [node_x 2 [expr {$k / 2}]] $y] [list [node_x 3 $k] $y]]]
  set node_net [output_net $stage]
  set clock_pin ""
  set bypass {}
  foreach iterm $loads {
    if { [$iterm getInst] eq $partition } {
      set clock_pin $iterm
    } else {
      lappend bypass $iterm
    }
  }
  if { $clock_pin eq "" || [llength $bypass] != 4 } {
    error "Clock structure: $label mux drives [llength $loads] loads, not its clk pin and four bypass registers"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set last [build_edge ${label}_trunk_4 $node_net \
    [list [list [node_x 3 $k] $y] [list $pin_x $y] [list $pin_x [expr {$pin_y + $::last_stage_distance}]]] \
    ${label}_clock_last]
  $clock_pin connect [output_net $last]
  dict set ::partition_last $k [$last getName]

  # Bypass registers
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $bypass {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${label}_bypass_tap]
  place_at $tap [expr {$sum_x / 4}] [expr {$sum_y / 4}]
  [$tap findITerm A] connect $node_net
  set tap_net [odb::dbNet_create $block ${label}_bypass_tap_x]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach iterm $bypass {
    $iterm connect $tap_net
  }
  dict set ::bypass_taps $k [$tap getName]
}

# THE TREE BUILDER ON THE TAP NETS
# With -clk_nets the builder builds only below the nets listed: the taps,
# the clock gates behind them, and the fabric clock with its gates. The
# trunks above the taps and the partition branches are left as built here.
set fabric_mux [find_named u_fabric_clock_mux.u_cell]
set fabric_nets [list [[output_net $fabric_mux] getName]]
foreach iterm [[output_net $fabric_mux] getITerms] {
  set gate_out [[$iterm getInst] findITerm GCLK]
  if { $gate_out ne "NULL" && [$gate_out getNet] ne "NULL" } {
    lappend fabric_nets [[$gate_out getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join [concat $::tap_nets $::gate_tap_nets $gated_nets $fabric_nets] " "]]
puts "Clock structure: the tree builder runs on [llength $::tap_nets] register taps, [llength $::gate_tap_nets] gate taps, [llength $gated_nets] gated nets and [llength $fabric_nets] fabric nets"
