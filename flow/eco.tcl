source $::env(SCRIPTS_DIR)/load.tcl

# A pass in a test mode (ECO_MODE capture or shift) starts from the
# functional pass's database and repairs hold alone under that mode's
# constraints, which are read alone: the flow's would hold clk_scan still.
# It loads one corner (CORNERS slow or fast), as the sign-off times them.
# With both loaded, the test modes' generated clocks took the slow corner's
# latency up to their divider at the fast corner too: on run top-26's ECO
# database that read capture hold of -0.173 ns at the synchronizer's scan
# input u_ahb.u_acknowledge_sync.stage[0]/SCD, where the sign-off and a
# one-corner session read no miss, and the delay cell that repaired it cost
# the functional setup of the same pin 0.786 ns (-0.413 ns slack).
set test_pass [env_var_exists_and_non_empty ECO_MODE]
if { $test_pass } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_4_eco.odb
  set ::env(PRML_MODE) $::env(ECO_MODE)
} else {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
}

# TIMING FROM EXTRACTED PARASITICS
# Setup at the slow corner read 0.6 to 1.4 ns worse on the extracted layout
# than the global-route estimate that the flow repaired against, and hold at
# the fast corner up to 0.03 ns short, so the last misses are repaired here,
# against the extraction of the routed database.
# A test-mode pass reads the extraction of its own input database
# (flow/eco_extract.tcl with ECO_MODE), not the routed database's.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set parasitics [expr {$test_pass ? "5_4_eco_test" : "5_4_eco"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${parasitics}_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# State before the change, to find what it touches
set block [ord::get_db_block]
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# PARTITION CLOCKS
# The tree step trims each partition's clk pin on placement estimates,
# which in run top-22 left the partitions' register means 0.04 to 0.14 ns
# after the top's on the extracted layout at the slow corner and 0.04 to
# 0.07 ns at the fast one. Here the last buffer in front of each pin is
# resized, removed, or joined by one more, while one of these brings the
# slow and the fast corner nearer the top's mean on the extraction.
if { !$test_pass && [env_var_exists_and_non_empty PARTITION_CLOCKS] } {
  set partition_means {}
  foreach file $::env(PARTITION_CLOCKS) {
    set corner [lindex [split [file rootname [file tail $file]] _] end]
    set stream [open $file]
    set found [lsearch -inline -index 0 [split [string trim [read $stream]] \n] clk]
    close $stream
    if { $found eq "" } {
      error "ECO: no clk arrival in $file"
    }
    dict set partition_means $corner [lindex $found 2]
  }
  lassign [::clock_arrival::measure [sta::find_clock clk_sample]] name registers top_means

  # The pin's arrival plus the view file's mean is corrected by what the
  # clock tree script's flat session read on this extraction before any
  # change: the partitions' own registers on their netlist and parasitics,
  # against the top's (5_4_eco_clock_CORNER.tsv, written by
  # scripts/clock_tree.tcl between the extraction and this pass). In 1.1
  # the uncorrected score put the partitions within 0.033 ns of the top at
  # slow where the clock tree script read -0.045 to +0.076 ns.
  set ::flat_offsets {}
  foreach corner [dict keys $partition_means] {
    set table $::env(RESULTS_DIR)/5_4_eco_clock_$corner.tsv
    if { ![file readable $table] } {
      error "ECO: no flat clock table $table"
    }
    set stream [open $table]
    set means {}
    foreach line [split [string trim [read $stream]] \n] {
      set fields [split $line \t]
      if { [llength $fields] != 10 } {
        error "ECO: unparsed line in $table: $line"
      }
      if { [lindex $fields 3] eq "clk_sample" } {
        dict set means [lindex $fields 4] [lindex $fields 7]
      }
    }
    close $stream
    foreach group {top part0 part1 part2 part3} {
      if { ![dict exists $means $group] } {
        error "ECO: no clk_sample mean of $group in $table"
      }
    }
    for { set k 0 } { $k < 4 } { incr k } {
      dict set ::flat_offsets part$k $corner [expr {[dict get $means part$k] - [dict get $means top]}]
    }
  }
  set ::flat_correction {}

  proc model_offsets { partition } {
    upvar #0 partition_means partition_means top_means top_means
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[$partition getName]/clk"]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_sample]
    set offsets {}
    dict for {corner mean} $partition_means {
      dict set offsets $corner [expr {[sta::time_sta_ui [dict get $arrivals $corner]] + $mean
                                      - [sta::time_sta_ui [dict get $top_means $corner]]}]
    }
    return $offsets
  }

  proc partition_score { partition } {
    set score 0.0
    set offsets {}
    dict for {corner offset} [model_offsets $partition] {
      set offset [expr {$offset + [dict get $::flat_correction [$partition getName] $corner]}]
      dict set offsets $corner $offset
      set score [expr {max($score, abs($offset))}]
    }
    return [list $score $offsets]
  }

  # The partition's branch is trimmed by resizing the buffers between its
  # level-3 node and its last stage: the tree step's trim buffers and the
  # branch's own first stage. The last stage keeps its size, since the
  # view's clock arrival file is written with its transition on clk
  # (plan, "Clock trees"). A resize leaves every net as extracted, so the
  # extraction's parasitics stay valid; a buffer added or taken out here
  # left its nets without parasitics, and on run top-27's database the
  # trim then took out and added the same buffer twice on estimates that
  # the net's changed pins made wrong.
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach partition [$block getInsts] {
    if { [[$partition getMaster] getName] ne "prml_part" } {
      continue
    }
    set clock_pin [$partition findITerm clk]
    set label [string trim [regsub -all {[^A-Za-z0-9]+} [$partition getName] _] _]
    if { ![regexp {^part\\\[(\d)\\\]\.u_part$} [$partition getName] -> index] } {
      error "ECO: unexpected partition name [$partition getName]"
    }
    dict for {corner offset} [model_offsets $partition] {
      dict set ::flat_correction [$partition getName] $corner \
        [expr {[dict get $::flat_offsets part$index $corner] - $offset}]
    }
    puts [format "ECO: %s flat offset %+.3f / %+.3f ns (slow / fast), estimate from its pin corrected by %+.3f / %+.3f ns" \
      [$partition getName] [dict get $::flat_offsets part$index slow] [dict get $::flat_offsets part$index fast] \
      [dict get $::flat_correction [$partition getName] slow] [dict get $::flat_correction [$partition getName] fast]]

    # The branch's buffers ahead of the last stage, up to the level-3 node
    set last [$block findInst ${label}_clock_last]
    if { $last eq "NULL" } {
      error "ECO: no last stage ${label}_clock_last"
    }
    set candidates {}
    set stage $last
    while { 1 } {
      set driver ""
      foreach iterm [[[$stage findITerm A] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![regexp "^${label}_(clock_\\d+|trunk_4_\\d+)\$" [$driver getName]] } {
        break
      }
      lappend candidates $driver
      set stage $driver
    }
    if { [llength $candidates] == 0 } {
      error "ECO: no buffer ahead of ${label}_clock_last to trim"
    }
    lassign [partition_score $partition] score offsets
    set start $offsets
    set changes {}
    for { set step 0 } { $step < 4 } { incr step } {
      set best ""
      set best_score [expr {$score - 0.005}]
      foreach candidate $candidates {
        set own [[$candidate getMaster] getName]
        foreach size $sizes {
          if { $size eq $own } {
            continue
          }
          $candidate swapMaster [[ord::get_db] findMaster $size]
          set trial [lindex [partition_score $partition] 0]
          $candidate swapMaster [[ord::get_db] findMaster $own]
          if { $trial < $best_score } {
            set best [list $candidate $size]
            set best_score $trial
          }
        }
      }
      if { $best eq "" } {
        break
      }
      lassign $best candidate size
      lappend changes "[$candidate getName] [[$candidate getMaster] getName] to $size"
      $candidate swapMaster [[ord::get_db] findMaster $size]
      lassign [partition_score $partition] score offsets
    }
    puts [format "ECO: %s clock %+.3f / %+.3f ns (slow / fast) from the top's mean, now %+.3f / %+.3f after %s" \
      [$partition getName] [dict get $start slow] [dict get $start fast] [dict get $offsets slow] [dict get $offsets fast] \
      [expr {[llength $changes] ? [join $changes {, }] : "no change"}]]
  }
}

# BYPASS REGISTER CLOCKS
# The tree step balances each partition's four bypass registers to the
# top's register mean on placement estimates (flow/prml_top/post_cts.tcl).
# On the extraction the top's delay line and trunk came 0.30 ns earlier
# than estimated where the partitions' branches did not (trial
# top-33-nr: the top's mean 4.608 ns on the estimate and 4.306 ns on the
# extraction at slow, the bypass registers +0.023 to +0.095 ns from it on
# the first and +0.130 to +0.402 ns on the second; release 1.3's run had
# -0.105 ns and -0.088 to +0.143 ns). The partitions' branches are
# corrected above; the bypass registers are top registers, so this
# session reads them on its own extraction with no correction, and the
# buffers between the bypass delay line and the registers (the tree
# step's trim buffers and the bypass tap) are resized, one at a time,
# while a resize brings the four registers' mean nearer the top's mean
# at both corners.
proc bypass_offsets { registers top_means } {
  sta::worst_slack_cmd max
  set sums {}
  foreach register $registers {
    set pin [sta::find_pin "[$register getName]/CLK"]
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_sample] {
      if { ![dict exists $sums $corner] } {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + [sta::time_sta_ui $time]}]
    }
  }
  set offsets {}
  dict for {corner sum} $sums {
    dict set offsets $corner [expr {$sum / [llength $registers] - [sta::time_sta_ui [dict get $top_means $corner]]}]
  }
  return $offsets
}
proc bypass_score { registers top_means } {
  set score 0.0
  dict for {corner offset} [bypass_offsets $registers $top_means] {
    set score [expr {max($score, abs($offset))}]
  }
  return $score
}
if { !$test_pass && [env_var_exists_and_non_empty PARTITION_CLOCKS] } {
  lassign [::clock_arrival::measure [sta::find_clock clk_sample]] name registers ::bypass_top_means
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set ::bypass_groups {}
  foreach partition [$block getInsts] {
    if { [[$partition getMaster] getName] ne "prml_part" } {
      continue
    }
    set label [string trim [regsub -all {[^A-Za-z0-9]+} [$partition getName] _] _]
    set tap [$block findInst ${label}_bypass_tap]
    if { $tap eq "NULL" } {
      error "ECO: no bypass tap ${label}_bypass_tap"
    }
    set bypass {}
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend bypass [$iterm getInst]
      }
    }
    if { [llength $bypass] != 4 } {
      error "ECO: ${label}_bypass_tap drives [llength $bypass] pins, not the four bypass registers"
    }
    dict set ::bypass_groups $label $bypass
    set candidates [list $tap]
    set stage $tap
    while { 1 } {
      set driver ""
      foreach iterm [[[$stage findITerm A] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![regexp "^${label}_bypass_clock_\\d+\$" [$driver getName]] } {
        break
      }
      lappend candidates $driver
      set stage $driver
    }
    set start [bypass_offsets $bypass $::bypass_top_means]
    set score [bypass_score $bypass $::bypass_top_means]
    set changes {}
    for { set step 0 } { $step < 8 } { incr step } {
      set best ""
      set best_score [expr {$score - 0.005}]
      foreach candidate $candidates {
        set own [[$candidate getMaster] getName]
        foreach size $sizes {
          if { $size eq $own } {
            continue
          }
          $candidate swapMaster [[ord::get_db] findMaster $size]
          set trial [bypass_score $bypass $::bypass_top_means]
          $candidate swapMaster [[ord::get_db] findMaster $own]
          if { $trial < $best_score } {
            set best [list $candidate $size]
            set best_score $trial
          }
        }
      }
      if { $best eq "" } {
        break
      }
      lassign $best candidate size
      lappend changes "[$candidate getName] [[$candidate getMaster] getName] to $size"
      $candidate swapMaster [[ord::get_db] findMaster $size]
      set score [bypass_score $bypass $::bypass_top_means]
    }
    set offsets [bypass_offsets $bypass $::bypass_top_means]
    puts [format "ECO: %s bypass registers %+.3f / %+.3f ns (slow / fast) from the top's mean, now %+.3f / %+.3f after %s (%d buffers to resize)" \
      $label [dict get $start slow] [dict get $start fast] [dict get $offsets slow] [dict get $offsets fast] \
      [expr {[llength $changes] ? [join $changes {, }] : "no change"}] [llength $candidates]]
  }
}

# TEST CLOCKS
if { $test_pass && $::env(CORNERS) eq "slow" && [env_var_exists_and_non_empty ECO_TEST_CLOCKS_TCL] } {
  source $::env(ECO_TEST_CLOCKS_TCL)
}

# SLEW
# Design repair at placement works to 40% of each limit on estimated wires.
# On the extraction at the slow corner, with the sign-off's 12% more
# capacitance, a pin can still exceed its limit: in run top-26 an SRAM's
# B_BIST_MEN read 0.6035 ns against its 0.5952, behind a buf_2 381 um
# away. Design repair here buffered that net, but the pass then ended with
# a net unrouted, so each such pin's driver is resized instead, to the
# smallest larger drive of its kind that brings its pins within their
# limits. Only the driver's footprint changes; its nets are routed again.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin] } {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if { $count > 0 && [llength $pins] == 0 } {
    error "ECO: $count slew violations counted, none read from the report:\n$text"
  }
  return [lsort -unique $pins]
}
proc larger_drives { master } {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> kind drive] } {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if { [regexp "^[string map {. \\.} $kind]_(\[0-9\]+)\$" [$other getName] -> size]
           && $size > $drive && [lsearch -exact $::env(DONT_USE_CELLS) [$other getName]] < 0 } {
        lappend sizes [list $size [$other getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $sizes] { lindex $entry 1 }]
}
if { !$test_pass } {
  foreach pin_name [slew_violators] {
    set pin [sta::find_pin $pin_name]
    set driver ""
    foreach iterm [[[$block findITerm $pin_name] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      puts "ECO: slew at $pin_name, no cell drives its net"
      continue
    }
    set own [[$driver getMaster] getName]
    set chosen ""
    foreach size [larger_drives $own] {
      $driver swapMaster [[ord::get_db] findMaster $size]
      if { [lsearch -exact [slew_violators] $pin_name] < 0 } {
        set chosen $size
        break
      }
    }
    if { $chosen eq "" } {
      $driver swapMaster [[ord::get_db] findMaster $own]
      puts "ECO: slew at $pin_name left, no larger drive than $own of [$driver getName] meets it"
    } else {
      puts "ECO: slew at $pin_name met by resizing [$driver getName] from $own to $chosen"
    }
  }
  puts "ECO: [sta::max_slew_violation_count] slew violations left"
}

# Setup is repaired by sizing alone. A move that changes a net's pins (pin
# swap, buffering, cloning, load split, buffer removal) leaves that net
# without its extracted parasitics until it is routed and extracted again,
# and the repair then reads it short: in runs top-29 and top-30 one pin
# swap on u_deskew.write[0]'s horizon update read +0.27 and +0.07 ns of
# gain, and the routed layout lost 0.013 and 0.115 ns on it instead
# (-0.127 to -0.140 and +0.062 to -0.053 ns at slow). A resized cell keeps
# its nets and their parasitics.
if { !$test_pass } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -verbose
}
repair_timing -hold -setup_margin 0.0 -hold_margin 0.05 -verbose
source $::env(FLOW_DIR)/port_antennas.tcl

# Legalisation may move any cell: a cell locked around it, as new and
# resized cells alone should move, fires the incremental global router's
# callbacks for every cell whose status changes, and in the shift pass of
# trial top-27-cts-d the router then lost the guides of the trunks' nets
# ("pin not visited") and no wire was left to remove.
detailed_placement
check_placement

# Every net whose pins changed, or which reaches a cell that was resized or
# moved, loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
    dict set touched $name 1
  }
}
set count 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "ECO: [dict size $touched] nets touched, $count wires removed"
global_route -end_incremental

# ROUTING
# The rerouted nets can break antenna rules again, so diodes are added and
# the touched nets routed once more, up to three rounds.
proc route_eco {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
route_eco
set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas
  route_eco
  incr round
}
set left [check_antennas]
if { $left } {
  puts "ECO: $left antenna violations left after $round rounds of repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# PARTITION CLOCKS AFTER ROUTING
# On the extraction that they read, the trims' estimates agree with the
# clock tree script's flat reading of the same resizes within 0.003 ns. But
# every net of a resized buffer is routed again above, and in run top-32
# the new routes of part[1]'s trunk nets had 39% and 43% more capacitance
# behind its buf_2: the clock tree script read that partition at +0.011 ns
# (slow) where the trim had left it at -0.061 ns. The routed result is
# therefore extracted once the database is written, since extraction drops
# the router's patches, and each partition is read again on it against
# the top's mean read again, with the same flat correction.
if { !$test_pass && [env_var_exists_and_non_empty PARTITION_CLOCKS] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/5_4_eco_routed_nominal.spef
  write_spef $nominal
  file delete $::env(DESIGN_NAME).totCap
  set stream [open $nominal r]
  set text [read $stream]
  close $stream
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    if { $scaled eq $text } {
      error "no C_UNIT line of 1 PF in $nominal"
    }
    set stream [open $::env(RESULTS_DIR)/5_4_eco_routed_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed_$corner.spef
  }
  lassign [::clock_arrival::measure [sta::find_clock clk_sample]] name registers top_means
  foreach partition [$block getInsts] {
    if { [[$partition getMaster] getName] eq "prml_part" } {
      set offsets [lindex [partition_score $partition] 1]
      puts [format "ECO: %s clock %+.3f / %+.3f ns (slow / fast) from the top's mean after routing" \
        [$partition getName] [dict get $offsets slow] [dict get $offsets fast]]
    }
  }
  dict for {label bypass} $::bypass_groups {
    set offsets [bypass_offsets $bypass $top_means]
    puts [format "ECO: %s bypass registers %+.3f / %+.3f ns (slow / fast) from the top's mean after routing" \
      $label [dict get $offsets slow] [dict get $offsets fast]]
  }
}
