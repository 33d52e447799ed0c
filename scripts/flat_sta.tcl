set corner $::env(FLAT_CORNER)
set mode $::env(PRML_MODE)
set root [file normalize [file dirname [info script]]/..]

proc require { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

# LIBRARIES
# The memories have no -40 C view, so the fast corner takes their -55 C one.
set memory_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
if { ![dict exists $memory_corners $corner] } {
  error "corner $corner is not one of [dict keys $memory_corners]"
}
set memory_corner [dict get $memory_corners $corner]
# The cells' views are the flow's, which the sign-off reads too. The copy
# under the kit's libs.ref is another release, whose delays ran 2.7% longer
# on a partition path (-0.212 ns against +0.043 ns).
if { ![info exists ::env(FLOW_HOME)] } {
  error "FLOW_HOME is not set"
}
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [require $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib]
}

# NETLISTS
read_verilog [require $::env(FLAT_PART_NETLIST)]
read_verilog [require $::env(FLAT_TOP_NETLIST)]
link_design -no_black_boxes prml_top

set partitions [get_cells -quiet -filter "ref_name == prml_part" *]
if { [llength $partitions] != 4 } {
  error "[llength $partitions] partitions in prml_top, not 4"
}

# A netlist whose inner net carries an output port's name joins that net to
# the port, and the port then has two drivers.
set shorted {}
foreach port [all_outputs] {
  set drivers {}
  set pins [[sta::find_pin [get_full_name $port]] connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_driver] && ![$pin is_hierarchical] && ![$pin is_top_level_port] } {
      lappend drivers [get_full_name $pin]
    }
  }
  $pins finish
  if { [llength $drivers] > 1 } {
    lappend shorted "[get_full_name $port] ([join $drivers {, }])"
  }
}
if { [llength $shorted] > 0 } {
  error "[llength $shorted] output ports have more than one driver: [join $shorted {; }]"
}

# PARASITICS
# Names are read with the divider that the file declares, which the
# extraction changes where a flat name holds a slash.
proc read_parasitics { path args } {
  set file [open [require $path] r]
  set divider /
  while { [gets $file line] >= 0 && ![string match {\*D_NET*} $line] } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

# A net that crosses a partition boundary takes parasitics from both files,
# so the partitions are read after the top, every time.
proc read_all_parasitics {} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach partition $::partitions {
    read_parasitics $::env(FLAT_PART_SPEF) -path [get_full_name $partition]
  }
}
read_all_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
source [require $root/sdc/prml_top.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port loads that the constraints set reach a net's reduced model only
# once its parasitics are read again.
read_all_parasitics

# BAD INPUTS
# Data cells three times slower for setup and ten times faster for hold, or
# a pin register with its clock held, which leaves its D input unconstrained.
if { $::env(FLAT_INJECT) eq "derate" } {
  set_timing_derate -data -cell_delay -late 3.0
  set_timing_derate -data -cell_delay -early 0.1
  puts "Injected: data cell delays derated 3.0 late and 0.1 early"
} elseif { $::env(FLAT_INJECT) eq "endpoint" } {
  set injected [get_pins {fe_sample_q[0]$_DFF_P_/CLK}]
  set_case_analysis 0 $injected
  puts "Injected: [get_full_name $injected] held at 0"
}

# ANNOTATION
# Only a driver without a load may lack parasitics, such as an unused
# memory output or an unused bus input, or a tie cell, whose net is
# constant and times no path.
proc load_count { pin } {
  set count 0
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_load] && ![$other is_hierarchical] } {
      incr count
    }
  }
  $pins finish
  return $count
}

# A partially annotated driver always has a load without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set section unannotated
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partial] } {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if { ![regexp {^ (\S.*)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "unannotated driver $name not found"
  }
  if { ![$pin is_top_level_port] && [string match sg13g2_tie* [get_property [$pin instance] ref_name]] } {
    continue
  }
  if { $section eq "partial" || [load_count $pin] > 0 } {
    if { $unannotated < 10 } {
      puts "Unannotated driver: $name"
    }
    incr unannotated
  }
}
if { $unannotated > 0 } {
  error "$unannotated loaded drivers have no parasitics"
}

# REPORTS
set report $::env(FLAT_REPORT)
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report

# UNCONSTRAINED ENDPOINTS
# Every endpoint without a timed path must match an entry of the list for
# this mode. In a pattern, * stands for a decimal index and nothing else.
with_output_to_variable check { check_setup -verbose -unconstrained_endpoints }
set file [open $report a]
puts $file $check
close $file

set endpoints {}
set unconstrained 0
foreach line [split $check "\n"] {
  if { [regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> unconstrained] } {
    continue
  }
  if { [regexp {^  (\S+)$} $line -> name] } {
    lappend endpoints $name
  } elseif { [string trim $line] ne "" } {
    error "unparsed check_setup line: $line"
  }
}
if { [llength $endpoints] != $unconstrained } {
  error "check_setup counts $unconstrained unconstrained endpoints and lists [llength $endpoints]"
}

set file [open [require $::env(FLAT_ALLOWED)] r]
set entries {}
set number 0
while { [gets $file line] >= 0 } {
  incr number
  if { $number == 1 } {
    if { $line ne "modes\tendpoint\tmost\treason" } {
      error "$::env(FLAT_ALLOWED) line 1 is not the header modes, endpoint, most, reason"
    }
    continue
  }
  set fields [split $line "\t"]
  lassign $fields modes pattern most reason
  set known [expr {[llength [split $modes ,]] > 0}]
  foreach listed [split $modes ,] {
    if { $listed ni {func bist capture shift} } {
      set known 0
    }
  }
  if { [llength $fields] != 4 || !$known || ![regexp {^[1-9]\d*$} $most] || [regexp -all {\S+} $reason] < 5 } {
    error "$::env(FLAT_ALLOWED) line $number is not modes, endpoint, at most how many, reason: $line"
  }
  set expression "^[string map {\\* {[0-9]+}} [regsub -all {[][\\$.^(){}|+?*]} $pattern {\\&}]]\$"
  lappend entries [list $number [split $modes ,] $expression $most]
}
close $file

# Each endpoint goes to the report folder with the list line that takes it.
set matched [dict create]
set unlisted {}
set file [open $::env(FLAT_UNCONSTRAINED) w]
foreach name $endpoints {
  set found "not listed"
  foreach entry $entries {
    lassign $entry number modes expression most
    if { $mode in $modes && [regexp $expression $name] } {
      dict incr matched $number
      set found "line $number"
      break
    }
  }
  if { $found eq "not listed" } {
    lappend unlisted $name
  }
  puts $file "$name\t$found"
}
close $file
foreach name [lrange $unlisted 0 19] {
  puts "Not listed: $name"
}

set over 0
set file [open $::env(FLAT_ENTRIES) w]
foreach entry $entries {
  lassign $entry number modes expression most
  if { $mode in $modes } {
    set count [expr {[dict exists $matched $number] ? [dict get $matched $number] : 0}]
    puts $file "$number $count"
    if { $count > $most } {
      puts "Entry on line $number matches $count endpoints, at most $most"
      incr over [expr {$count - $most}]
    }
  }
}
close $file

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# A session with no timed path has infinite slack, which is no pass.
set verdict PASS
foreach slack [list $setup $hold] {
  if { $slack < 0.0 || $slack > 1e6 } {
    set verdict FAIL
  }
}
if { [llength $unlisted] + $over > 0 } {
  set verdict FAIL
}
puts [format "FLAT TIMING %s %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns, TNS %.3f ns, unconstrained endpoints %d, not listed %d: %s" \
  $mode $corner $setup $setup_tns $hold $hold_tns $unconstrained [expr {[llength $unlisted] + $over}] $verdict]
if { $verdict ne "PASS" } {
  exit 1
}
