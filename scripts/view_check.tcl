set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)

proc require { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

# LIBRARIES
set memory_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [require $kit/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib]
}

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

# DESIGN
# The view is read as the one cell of a wrapper with the level's ports.
# The flat design is the level's netlist with its extraction at the corner,
# the partitions' netlists and extractions inside the top.
if { $kind eq "view" } {
  read_liberty [require $::env(VIEW_LIBERTY)]
  set stream [open $::env(VIEW_LIBERTY)]
  set text [read $stream]
  close $stream
  set widths [dict create]
  foreach {match type from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $type "\[$from:$to\]"
  }
  set ports {}
  set connections {}
  foreach {match name type direction} [regexp -all -inline {bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);} $text] {
    lappend ports "$direction [dict get $widths $type] $name"
    lappend connections ".$name\($name\)"
  }
  foreach {match name direction} [regexp -all -inline {pin\("(\w+)"\) \{\s*direction : (\w+);} $text] {
    lappend ports "$direction $name"
    lappend connections ".$name\($name\)"
  }
  if { [llength $ports] == 0 } {
    error "no ports of $level in $::env(VIEW_LIBERTY)"
  }
  set wrapper $::env(VIEW_OUT)/${level}_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_wrapper ([join [lmap port $ports {lindex $port end}] {, }]);"
  foreach port $ports {
    puts $stream "  $port;"
  }
  puts $stream "  $level view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  read_verilog [require $::env(VIEW_PART_NETLIST)]
  if { $level eq "prml_top" } {
    read_verilog [require $::env(VIEW_TOP_NETLIST)]
  }
  link_design -no_black_boxes $level
  read_parasitics $::env(VIEW_${level}_SPEF)
  if { $level eq "prml_top" } {
    foreach partition [get_cells -filter "ref_name == prml_part" *] {
      read_parasitics $::env(VIEW_prml_part_SPEF) -path [get_full_name $partition]
    }
  }
}

# CONSTRAINTS
# The same bare constraints in both sessions: the functional clock at its
# port, the checked ports at time 0, no uncertainty.
set clock_port [expr {$level eq "prml_part" ? "clk" : "clk_sample"}]
create_clock -name check -period 8.696 [get_ports $clock_port]
set_propagated_clock [all_clocks]
set input [get_ports $::env(VIEW_INPUT)]
set output [get_ports $::env(VIEW_OUTPUT)]
set_input_delay 0 -clock check $input
set_output_delay 0 -clock check $output
set_load 0.020 $output
if { $level eq "prml_top" } {
  foreach port {test_mode scan_en bist_mode} {
    set_case_analysis 0 [get_ports $port]
  }
}
# ARCS
# The input's arc is the setup time that the port asks for against the
# clock at its pin, the period less the slack. The output's arc is the
# clock-to-output time, the period less the slack with an output delay of 0.
# Each is taken without derates, then with the sign-off's 5% derates. In
# the view's session these reach the view's delay arcs, as in the top's own
# timing, but not its setup arcs, which hold the partition's underated paths.
proc arcs { derate } {
  foreach {name port} [list input $::input output $::output] {
    set ends [find_timing_paths -path_delay max -group_path_count 1 \
      {*}[expr {$name eq "input" ? [list -from $port] : [list -to $port]}]]
    if { [llength $ends] != 1 } {
      error "no path for the $name [get_full_name $port]"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts [format "VIEW ARC %s %s %s %s %s %s %.4f" $::level $::corner $::kind $derate $name [get_full_name $port] \
      [expr {8.696 - $slack}]]
  }
}

arcs none
set_timing_derate -early 0.95
set_timing_derate -late 1.05
arcs signoff
