source $::env(FLOW_DIR)/spare_clocks.tcl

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

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# BALANCE OF THE TRUNKS
# The structure built before the tree (flow/prml_top/clock_trunk.tcl) is
# balanced here on the built tree, in this order (plan, "Clock trees"):
# - the taps, whose local trees differ in depth with their regions' sinks:
#   buffers between an early tap and its local tree bring its registers'
#   mean to the latest tap's;
# - the top's delay: buffers between the top's clock mux and its trunk,
#   until the latest partition's register mean lies the partitions' early
#   target before the top's register mean;
# - each partition on its own branch: buffers ahead of its last stage, to
#   the early target;
# - the bypass registers: buffers ahead of their branch buffer, to the top's
#   register mean.
# Each buffer is the one of five sizes that brings the slow and the fast
# corner nearest the target together. A partition's register mean is its
# clk pin's arrival plus the mean in the view's clock arrival file, which
# the view's session wrote with the last stage's transition on clk.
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

# The top's register mean at each corner. Once the top's delay is set, the
# partitions' and bypass registers' buffers move 16 of the top's registers
# at most, so the mean is then kept (::top_fixed).
proc top_means {} {
  if { [info exists ::top_fixed] } {
    return $::top_fixed
  }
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
  set top [top_means]
  set offsets {}
  dict for {corner mean} $::partition_means {
    dict set offsets $corner [expr {[dict get $arrivals $corner] + $mean - [sta::time_sta_ui [dict get $top $corner]]}]
  }
  return $offsets
}

proc latest_partition_offsets {} {
  set latest {}
  foreach partition $::partition_insts {
    dict for {corner offset} [partition_offsets $partition] {
      if { ![dict exists $latest $corner] || $offset > [dict get $latest $corner] } {
        dict set latest $corner $offset
      }
    }
  }
  return $latest
}

proc bypass_offsets { registers } {
  set top [top_means]
  set offsets {}
  foreach corner [dict keys $::partition_means] {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [dict get [clock_arrivals "[$register getName]/CLK"] $corner]}]
    }
    dict set offsets $corner [expr {$sum / [llength $registers] - [sta::time_sta_ui [dict get $top $corner]]}]
  }
  return $offsets
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm GCLK]
    if { $out eq "NULL" } {
      set out [$inst findITerm X]
    }
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL" } {
      lappend found "[$inst getName]/CLK"
    } elseif { $out ne "NULL" && [$out getNet] ne "NULL" } {
      lappend found {*}[registers_below [$out getNet]]
    }
  }
  return $found
}

# Mean arrival of a group of register clock pins (timing pins), {corner ns}
proc group_mean { pins {clock clk_sample} } {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + [sta::time_sta_ui $time]}]
    }
  }
  return [dict map {corner sum} $sums { expr {$sum / [llength $pins]} }]
}

proc group_offsets { pins targets {clock clk_sample} } {
  set means [group_mean $pins $clock]
  set offsets {}
  dict for {corner target} $targets {
    dict set offsets $corner [expr {[dict get $means $corner] - $target}]
  }
  return $offsets
}

proc timing_pins { names } {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "Clock balance: no timing pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

# Clock gates below a net, through buffers
proc gates_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst findITerm GCLK] ne "NULL" } {
      lappend found $inst
    } elseif { [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL" } {
      lappend found {*}[gates_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# The latest of several groups at the slow corner, {corner ns}
proc latest_of { means } {
  set latest ""
  foreach mean $means {
    if { $latest eq "" || [dict get $mean slow] > [dict get $latest slow] } {
      set latest $mean
    }
  }
  return $latest
}

proc corner_score_of { target measure args } {
  set offsets [$measure {*}$args]
  return [expr {max(abs([dict get $offsets slow] - $target), abs([dict get $offsets fast] - $target))}]
}

# One buffer in front of the given loads, on their net. insert_buffer
# estimates the wires of the two nets that it touches, so no global
# estimate is needed after it; a buffer taken out through the database
# leaves its input net's wires stale until the next insertion on that net
# or a global estimate.
proc clock_buffer { label cell loads location } {
  set pins [lmap load $loads { sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
  set inserted [insert_buffer -buffer_cell $cell -net [[[lindex $loads 0] getNet] getName] -load_pins $pins \
    -location $location -buffer_name "${label}_[incr ::clock_buffers]" -net_name $label]
  set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
  if { $buffer eq "NULL" } {
    error "Clock balance: no buffer after insert_buffer for $label"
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
}

# Buffers, one at a time, while one of five sizes improves the score
proc trim { label loads location score {limit 12} } {
  set added 0
  while { $added < $limit } {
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
      estimate_parasitics -placement
      break
    }
    clock_buffer $label $best $loads $location
    incr added
  }
  return $added
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location_of { inst } {
  lassign [[$inst findITerm X] getAvgXY] found x y
  return [list [expr {$x / double($::dbu_per_um)}] [expr {$y / double($::dbu_per_um)}]]
}
set ::dbu_per_um $dbu

# The platform's wire values are the same at every corner, while the
# sign-off scales capacitance by 12% either way. The balance estimates its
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
set ::clock_buffers 0
estimate_parasitics -placement

# Regions: in each, the registers' branch and each gate's registers are
# brought to the latest of them, then each region to the latest region.
set ::region_pins {}
set region_summary {}
for { set r 0 } { $r < 8 } { incr r } {
  set tap [$block findInst clk_tap_${r}_1]
  set tap_net [[$tap findITerm X] getNet]
  set groups [list [list clk_tap_${r}_delay [net_loads $tap_net] [location_of $tap] \
    [timing_pins [registers_below $tap_net]]]]
  set gate_tap [$block findInst clk_gate_tap_$r]
  if { $gate_tap ne "NULL" } {
    set index 0
    foreach gate [gates_below [[$gate_tap findITerm X] getNet]] {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      lappend groups [list clk_gate_${r}_[incr index]_delay [list [$gate findITerm CLK]] \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        [timing_pins [registers_below [[$gate findITerm GCLK] getNet]]]]
    }
  }
  set means [lmap group $groups { group_mean [lindex $group 3] }]
  set target [latest_of $means]
  set spread_before [expr {[dict get $target slow] - [tcl::mathfunc::min {*}[lmap mean $means { dict get $mean slow }]]}]
  set added 0
  foreach group $groups mean $means {
    lassign $group label loads location pins
    if { $mean eq $target } {
      continue
    }
    incr added [trim $label $loads $location [list corner_score_of 0.0 group_offsets $pins $target] 6]
  }
  set all {}
  foreach group $groups {
    lappend all {*}[lindex $group 3]
  }
  dict set ::region_pins $r $all
  set means [lmap group $groups { group_mean [lindex $group 3] }]
  set low [tcl::mathfunc::min {*}[lmap mean $means { dict get $mean slow }]]
  set high [tcl::mathfunc::max {*}[lmap mean $means { dict get $mean slow }]]
  puts [format "Clock balance: region %d, %d registers in %d groups (the registers' branch and %d gates), group means %.3f ns apart at slow before, %d buffers, %.3f ns after" \
    $r [llength $all] [llength $groups] [expr {[llength $groups] - 1}] $spread_before $added [expr {$high - $low}]]
}
set means {}
for { set r 0 } { $r < 8 } { incr r } {
  lappend means [group_mean [dict get $::region_pins $r]]
}
set target [latest_of $means]
for { set r 0 } { $r < 8 } { incr r } {
  set tap [$block findInst clk_tap_${r}_1]
  set loads [list [$tap findITerm A]]
  set gate_tap [$block findInst clk_gate_tap_$r]
  if { $gate_tap ne "NULL" } {
    lappend loads [$gate_tap findITerm A]
  }
  set before [lindex $means $r]
  set added 0
  if { [lindex $means $r] ne $target } {
    set added [trim clk_region_${r}_delay $loads [location_of $tap] \
      [list corner_score_of 0.0 group_offsets [dict get $::region_pins $r] $target] 8]
  }
  set after [group_mean [dict get $::region_pins $r]]
  puts [format "Clock balance: region %d, %.3f / %.3f ns (slow / fast) before, %d buffers, %.3f / %.3f ns after" \
    $r [dict get $before slow] [dict get $before fast] $added [dict get $after slow] [dict get $after fast]]
}

# FABRIC TREE
# The tree builder builds the fabric mux's net and each fabric gate's net
# apart, and nothing balances them: in run top-31 the ungated registers
# (bus response, settle count, request and acknowledge synchronizers) came
# 0.52 ns (slow) before the gated ones, and in test mode they were
# scan_top's earliest registers. As in the regions, the ungated registers
# on each leaf net and each gate's registers are brought to the latest
# group, with buffers ahead of the group and never ahead of the mux.
proc ungated_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst findITerm GCLK] ne "NULL" } {
      continue
    }
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend found $iterm
    } elseif { [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL" } {
      lappend found {*}[ungated_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set fabric_net [[[$block findInst u_fabric_clock_mux.u_cell] findITerm X] getNet]
set leaf_loads {}
foreach load [ungated_loads $fabric_net] {
  dict lappend leaf_loads [[$load getNet] getName] $load
}
set groups {}
set index 0
dict for {net_name loads} $leaf_loads {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  lappend groups [list fabric_ungated_[incr index]_delay $loads \
    [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    [timing_pins [lmap load $loads { string cat [[$load getInst] getName] /CLK }]]]
}
set index 0
foreach gate [gates_below $fabric_net] {
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  lappend groups [list fabric_gate_[incr index]_delay [list [$gate findITerm CLK]] \
    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    [timing_pins [registers_below [[$gate findITerm GCLK] getNet]]]]
}
set means [lmap group $groups { group_mean [lindex $group 3] clk_fabric }]
set target [latest_of $means]
set low [tcl::mathfunc::min {*}[lmap mean $means { dict get $mean slow }]]
set added 0
foreach group $groups mean $means {
  lassign $group label loads location pins
  if { $mean ne $target } {
    incr added [trim $label $loads $location [list corner_score_of 0.0 group_offsets $pins $target clk_fabric] 10]
  }
}
set fabric_pins {}
foreach group $groups {
  lappend fabric_pins {*}[lindex $group 3]
}
set after [lmap group $groups { group_mean [lindex $group 3] clk_fabric }]
puts [format "Clock balance: fabric, %d registers in %d groups (%d ungated leaves and %d gates), group means %.3f ns apart at slow before, %d buffers, %.3f / %.3f ns (slow / fast) after" \
  [llength $fabric_pins] [llength $groups] [dict size $leaf_loads] [expr {[llength $groups] - [dict size $leaf_loads]}] \
  [expr {[dict get $target slow] - $low}] $added \
  [expr {[tcl::mathfunc::max {*}[lmap mean $after { dict get $mean slow }]] - [tcl::mathfunc::min {*}[lmap mean $after { dict get $mean slow }]]}] \
  [expr {[tcl::mathfunc::max {*}[lmap mean $after { dict get $mean fast }]] - [tcl::mathfunc::min {*}[lmap mean $after { dict get $mean fast }]]}]]

# The top's delay
set ::partition_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "prml_part" } {
    lappend ::partition_insts $inst
  }
}
# Early target of the partitions' register means against the top's. On
# trial top-27-cts-d, the extraction of the routed layout put the
# partitions 0.16 to 0.19 ns (slow) and 0.14 to 0.15 ns (fast) later
# against the top than this step's placement estimate (the ECO's flat
# reading against this step's log), where the ECO, which can only resize,
# brought them no nearer than +0.040 to +0.063 ns. The target is that much
# early, so that the extraction finds them a little early and the ECO
# resizes them later.
set partition_target -0.19
# The partitions' registers lie 1.4 ns (slow) after their clk pin, the top's
# about 0.7 ns after their tap, so the top needs a delay ahead of its trunk
# that the partitions' branches do not take. It is made of trunk stages, an
# sg13g2_buf_16 driving a stage pitch of wire, placed back and forth
# between two points a stage pitch apart beside the root, so that it
# scales from the slow to the fast corner as the trunk does: buffers
# without that wire are relatively 30% slower at the slow corner, and in
# the first trial on run top-27's placement five of them left the latest
# partition 0.160 ns early at the slow corner and 0.016 ns late at the fast
# one. Stages are added while the latest partition's register mean lies
# after the early target at the slow corner; the partitions' own trims
# then add what is left.
set first_stage [$block findInst clk_trunk_1_1]
set mux [$block findInst u_sample_clock_mux.u_cell]
lassign [location_of $mux] mux_x mux_y
set line_y [expr {$mux_y - 30}]
set line_points [list [list [expr {$mux_x + 10}] $line_y] [list [expr {$mux_x + 10 + $::trunk_pitch}] $line_y]]
set before [latest_partition_offsets]
set stages 0
set offsets $before
while { [dict get $offsets slow] > $partition_target && $stages < 16 } {
  clock_buffer clk_top_delay $::trunk_cell [list [$first_stage findITerm A]] [lindex $line_points [expr {$stages % 2}]]
  incr stages
  set offsets [latest_partition_offsets]
}
estimate_parasitics -placement
set after [latest_partition_offsets]
set top_delay_stages $stages
puts [format "Clock balance: top delay, %d trunk stages; latest partition %+.3f / %+.3f ns before, %+.3f / %+.3f ns after" \
  $stages [dict get $before slow] [dict get $before fast] [dict get $after slow] [dict get $after fast]]

# Partitions and their bypass registers
set ::top_fixed [top_means]
foreach partition $::partition_insts {
  set name [$partition getName]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set last [$block findInst ${label}_clock_last]
  if { $last eq "NULL" } {
    error "Clock balance: no last stage ${label}_clock_last"
  }
  set before [partition_offsets $partition]
  set added [trim "${label}_clock" [list [$last findITerm A]] [location_of $last] \
    [list corner_score_of $partition_target partition_offsets $partition] 16]
  set offsets [partition_offsets $partition]

  # The bypass registers need the top's delay and a tap stage beyond the
  # partition's level-3 node, and a local tree's worth of buffers: trunk
  # stages for the first, placed back and forth over a stage pitch beside
  # the registers, since buffers alone scale from slow to fast unlike the
  # top's trunk (13 buffers left them +0.104 ns at slow and -0.091 ns at
  # fast in trial top-27-cts-b), and the trim for the rest.
  set bypass_tap [$block findInst ${label}_bypass_tap]
  set bypass [lmap iterm [net_loads [[$bypass_tap findITerm X] getNet]] { $iterm getInst }]
  set bypass_before [bypass_offsets $bypass]
  lassign [location_of $bypass_tap] tap_x tap_y
  set toward [expr {$tap_x < $::strip_x_min + $::strip_width / 2 ? 1 : -1}]
  set line [list [list $tap_x [expr {$tap_y + 10}]] [list [expr {$tap_x + $toward * $::trunk_pitch}] [expr {$tap_y + 10}]]]
  for { set stage 0 } { $stage <= $top_delay_stages } { incr stage } {
    clock_buffer ${label}_bypass_delay $::trunk_cell [list [$bypass_tap findITerm A]] [lindex $line [expr {($stage + 1) % 2}]]
  }
  set bypass_added [trim "${label}_bypass_clock" [list [$bypass_tap findITerm A]] [location_of $bypass_tap] \
    [list corner_score_of 0.0 bypass_offsets $bypass] 16]
  set bypass_after [bypass_offsets $bypass]
  puts [format "Clock balance: %s, register mean %+.3f / %+.3f ns from the top's before, %d buffers, %+.3f / %+.3f ns after; %d bypass registers %+.3f / %+.3f ns before, %d trunk stages and %d buffers, %+.3f / %+.3f ns after" \
    $name [dict get $before slow] [dict get $before fast] $added [dict get $offsets slow] [dict get $offsets fast] \
    [llength $bypass] [dict get $bypass_before slow] [dict get $bypass_before fast] [expr {$top_delay_stages + 1}] $bypass_added \
    [dict get $bypass_after slow] [dict get $bypass_after fast]]
}

# TRUNK ROUTING
# The trunks stay on the default rule. Twice the spacing on Metal3 to
# Metal5, on the trunks and the delay lines of trunk stages, took their
# coupling off on the extraction, but the balance above works on placement
# estimates, which see no coupling, and the paths left off the rule came
# late: the fabric 0.301 ns behind the other top registers in capture and
# a bypass register 0.259 ns after the top's mean (release 1.4's clean run
# and trial top-33-fix-a; bounds 0.10 and 0.25 ns).

# The trunks' stages, legalised with the tree and balanced, are fixed from
# here on, so that no later legalisation moves them.
set fixed 0
foreach net_name $::trunk_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "Clock structure: $fixed trunk stages fixed"

# DESKEW BUFFER CLOCKS
# The deskew buffers' clock pins are sinks of their region's local tree.
# The log gives each one's arrival against its earliest read register.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  set earliest 1e9
  foreach iterm [$inst getITerms] {
    if { [string match {B_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] ne $inst && [[$load getInst] findITerm CLK] ne "NULL" } {
          set earliest [expr {min($earliest, [pin_arrival [$load getInst] CLK])}]
        }
      }
    }
  }
  puts [format "Deskew clocks: %s A_CLK %.3f ns, B_CLK %.3f ns, earliest read register %.3f ns (slow, latest edge)" \
    [$inst getName] [pin_arrival $inst A_CLK] [pin_arrival $inst B_CLK] $earliest]
}

unset ::top_fixed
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
