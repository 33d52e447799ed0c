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
set memory_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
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
  proc read_all_parasitics {} {
    read_parasitics $::env(VIEW_${::level}_SPEF)
    if { $::level eq "prml_top" } {
      foreach partition [get_cells -filter "ref_name == prml_part" *] {
        read_parasitics $::env(VIEW_prml_part_SPEF) -path [get_full_name $partition]
      }
    }
  }
  if { $kind eq "flat" } {
    read_all_parasitics
  }
}

# CLOCK TREE PATHS
# The flat reading of each clock's earliest and latest arrival at the flops,
# latches and memories, partitions included, for the view's clock tree
# paths. Each clock port is driven by the sign-off's sg13g2_buf_4, whose
# transition the view states, and the parasitics are read after it so that
# the driver reaches the clock nets' reduced models. An arrival is taken
# midway between early and late, with the sign-off's derates, and counted
# from the port's own.
if { $kind eq "clock" } {
  create_clock -name clk_sample -period 8.696 [get_ports clk_sample]
  create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
  set_propagated_clock [all_clocks]
  foreach port {test_mode scan_en bist_mode clk_scan} {
    set_case_analysis 0 [get_ports $port]
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_sample clk_fabric}]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_all_parasitics
  sta::worst_slack_cmd max

  proc midway { pin } {
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
            dict lappend times [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $transition $side] [$path arrival]
          }
        }
        $paths finish
      }
    }
    set found [dict create]
    dict for {key values} $times {
      lassign $key clock edge transition side
      set late [list $clock $edge $transition max]
      if { $side eq "min" && [dict exists $times $late] } {
        set early [::tcl::mathfunc::min {*}$values]
        set latest [::tcl::mathfunc::max {*}[dict get $times $late]]
        dict lappend found [list $clock $edge] [sta::time_sta_ui [expr {($early + $latest) / 2.0}]]
      }
    }
    return $found
  }

  set sinks 0
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [string match {sg13g2_*lgcp*} [get_property [$pin instance] ref_name]] } {
      continue
    }
    incr sinks
    dict for {key times} [midway $pin] {
      dict lappend arrivals $key {*}$times
    }
  }
  foreach clock {clk_sample clk_fabric} {
    set pin [sta::find_pin $clock]
    set origins [midway $pin]
    foreach edge {rise fall} {
      set key [list $clock $edge]
      if { ![dict exists $arrivals $key] || ![dict exists $origins $key] } {
        error "no $edge arrival of $clock"
      }
      set origin [lindex [dict get $origins $key] 0]
      set times [dict get $arrivals $key]
      puts [format "VIEW CLOCK %s %s flat %s min_clock_tree_path %s %.4f %d" $level $corner $clock $edge \
        [expr {[::tcl::mathfunc::min {*}$times] - $origin}] [llength $times]]
      puts [format "VIEW CLOCK %s %s flat %s max_clock_tree_path %s %.4f %d" $level $corner $clock $edge \
        [expr {[::tcl::mathfunc::max {*}$times] - $origin}] [llength $times]]
      puts [format "VIEW SLEW %s %s flat %s %s %.4f" $level $corner $clock $edge [get_property $pin slew_max_$edge]]
    }
  }
  puts "VIEW CLOCK SINKS $level $corner $sinks"
  exit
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
