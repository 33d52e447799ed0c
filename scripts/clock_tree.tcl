set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(PRML_MODE)
set root [file normalize [file dirname [info script]]/..]

proc require { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

# LIBRARIES
# The cell views are the flow's, as in the flat timing script. The memories
# have no -40 C view, so the fast corner takes their -55 C one.
set memory_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
if { ![dict exists $memory_corners $corner] } {
  error "corner $corner is not one of [dict keys $memory_corners]"
}
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [require $kit/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib]
}

# NETLISTS AND PARASITICS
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

read_verilog [require $::env(CLOCK_PART_NETLIST)]
if { $level eq "prml_part" } {
  link_design -no_black_boxes prml_part
  proc read_all_parasitics {} {
    read_parasitics $::env(CLOCK_PART_SPEF)
  }
  set sdc $root/sdc/prml_part.sdc
} elseif { $level eq "flat" } {
  read_verilog [require $::env(CLOCK_TOP_NETLIST)]
  link_design -no_black_boxes prml_top
  set partitions [get_cells -quiet -filter "ref_name == prml_part" *]
  if { [llength $partitions] != 4 } {
    error "[llength $partitions] partitions in prml_top, not 4"
  }
  # The top first, then each partition, since a net that crosses a boundary
  # takes parasitics from both files.
  proc read_all_parasitics {} {
    read_parasitics $::env(CLOCK_TOP_SPEF)
    foreach partition $::partitions {
      read_parasitics $::env(CLOCK_PART_SPEF) -path [get_full_name $partition]
    }
  }
  set sdc $root/sdc/prml_top.sdc
} else {
  error "level $level is not prml_part or flat"
}
read_all_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
source [require $sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The constraints' port drivers and loads reach a net's reduced model only
# once its parasitics are read again.
read_all_parasitics

# The arrivals are found once, for every pin.
sta::worst_slack_cmd max

# REGISTERS
# Clock gates are not sinks of the tree. The memories' clock pins are kept
# apart from the flops, because they hang on a tree of their own.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if { ![string match {sg13g2_*lgcp*} [get_property [$pin instance] ref_name]] } {
    lappend sinks $pin
  }
}
if { [llength $sinks] == 0 } {
  error "no register clock pins in $level"
}

# The active edge is the one that launches the register's output.
proc active_transition { pin } {
  set transition rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# Latency of the active edge for each clock at the pin, midway between the
# earliest early and the latest late arrival, so the derates cancel.
proc latencies { pin } {
  set vertex [lindex [$pin vertices] 0]
  set transition [active_transition $pin]
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if { ![dict exists $bounds $clock $side] } {
        dict set bounds $clock $side $time
      } else {
        dict set bounds $clock $side [::tcl::mathfunc::$side $time [dict get $bounds $clock $side]]
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock times} $bounds {
    if { [dict exists $times min] && [dict exists $times max] } {
      dict set found $clock [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    }
  }
  return $found
}

# PIN REGISTERS
# The registers that the sample, servo and formatter inputs reach without
# passing another register, found by walking the logic from each port.
set registers [dict create]
foreach pin $sinks {
  dict set registers [get_full_name [$pin instance]] 1
}
set pin_registers [dict create]
if { $level eq "flat" } {
  set queue {}
  foreach port [get_ports {fe_sample* servo_bin* servo_valid fmt_ready}] {
    lappend queue [sta::find_pin [get_full_name $port]]
  }
  set visited [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue driver]
    set pins [$driver connected_pin_iterator]
    while { [$pins has_next] } {
      set load [$pins next]
      if { ![$load is_load] || [$load is_hierarchical] || [$load is_top_level_port] } {
        continue
      }
      set instance [$load instance]
      set name [get_full_name $instance]
      if { [dict exists $registers $name] } {
        dict set pin_registers $name 1
        continue
      }
      if { [dict exists $visited $name] || [string match {sg13g2_*lgcp*} [get_property $instance ref_name]] } {
        continue
      }
      dict set visited $name 1
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        lappend queue $output
      }
    }
    $pins finish
  }
  if { [dict size $pin_registers] == 0 } {
    error "the sample, servo and formatter inputs reach no register"
  }
}

# FABRIC REGISTERS
# The top's registers behind the fabric clock mux, through buffers and
# clock gates. In test mode scan_top reaches them through the mux.
set fabric_registers [dict create]
if { $level eq "flat" } {
  set mux ""
  foreach cell [get_cells *] {
    if { [string map {\\ {}} [get_full_name $cell]] eq "u_fabric_clock_mux.u_cell" } {
      set mux $cell
    }
  }
  if { $mux eq "" } {
    error "no fabric clock mux u_fabric_clock_mux.u_cell"
  }
  set queue [list [sta::find_pin "[get_full_name $mux]/X"]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue driver]
    set pins [$driver connected_pin_iterator]
    while { [$pins has_next] } {
      set load [$pins next]
      if { ![$load is_load] || [$load is_hierarchical] || [$load is_top_level_port] } {
        continue
      }
      set instance [$load instance]
      set name [get_full_name $instance]
      set master [get_property $instance ref_name]
      set port [get_property [$load port] name]
      if { [dict exists $registers $name] } {
        dict set fabric_registers $name 1
      } elseif { [regexp {^sg13g2_(buf|dly|dlygate)} $master] && $port eq "A" } {
        lappend queue [sta::find_pin "$name/X"]
      } elseif { [string match {sg13g2_*lgcp*} $master] && $port eq "CLK" } {
        lappend queue [sta::find_pin "$name/GCLK"]
      }
    }
    $pins finish
  }
  if { [dict size $fabric_registers] == 0 } {
    error "the fabric clock mux reaches no register"
  }
}

# GROUPS
proc group_of { name } {
  if { [regexp {^part\[(\d)\]\.u_part/} $name -> index] } {
    return part$index
  }
  return [expr {$::level eq "flat" ? "top" : "all"}]
}

# The top's bypass register of each partition and chain
proc is_bypass { name } {
  return [regexp {^part\[\d\]\.bypass} [string map {\\ {}} $name]]
}

set arrivals [dict create]
foreach pin $sinks {
  set name [get_full_name [$pin instance]]
  dict for {clock time} [latencies $pin] {
    if { [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] } {
      dict lappend arrivals [list $clock memories] $time
      continue
    }
    set groups [list all]
    if { $level eq "flat" } {
      lappend groups [group_of $name]
      if { [dict exists $pin_registers $name] } {
        lappend groups pin_registers
      }
      if { [is_bypass $name] } {
        lappend groups bypass
      }
      if { [dict exists $::fabric_registers $name] } {
        lappend groups fabric
      }
    }
    foreach group [lsort -unique $groups] {
      dict lappend arrivals [list $clock $group] $time
    }
  }
}

# TABLE
set file [open $::env(CLOCK_TABLE) w]
set missing {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if { ![dict exists $arrivals [list $clock all]] } {
    lappend missing $clock
    continue
  }
  foreach group {all top part0 part1 part2 part3 pin_registers bypass fabric memories} {
    if { ![dict exists $arrivals [list $clock $group]] } {
      continue
    }
    set times [dict get $arrivals [list $clock $group]]
    set low [::tcl::mathfunc::min {*}$times]
    set high [::tcl::mathfunc::max {*}$times]
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $level $mode $corner $clock $group [llength $times] \
      [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
  }
}
close $file

# CLOCK NETWORK
# The top's own clock cells, found by walking each clock of the mode from
# its source through the clock pins of buffers, inverters, delay cells,
# clock gates and muxes, up to registers, memories and the partitions'
# pins. Each cell's power is the sign-off's, in its workload window at the
# typical corner. The registers' own clock pin power is part of their
# internal power and is not counted here.
if { $level eq "flat" && [info exists ::env(CLOCK_NETWORK)] } {
  set power [dict create]
  set stream [open [require $::env(CLOCK_POWER_TABLE)]]
  gets $stream header
  if { [lindex [split $header \t] end] ne "total_w" } {
    error "$::env(CLOCK_POWER_TABLE) has no total_w column"
  }
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $stream

  set sources [dict create]
  if { $mode in {func bist} } {
    foreach port {clk_sample clk_fabric} {
      dict set sources $port [sta::find_pin $port]
    }
  } else {
    dict set sources clk_scan [sta::find_pin clk_scan]
    foreach cell [get_cells *] {
      set name [string map {\\ {}} [get_full_name $cell]]
      if { [regexp {^u_scan_clock\.u_top_gate\.u_cell$} $name] } {
        dict set sources scan_top [sta::find_pin "[get_full_name $cell]/GCLK"]
      } elseif { [regexp {^u_scan_clock\.part\[(\d)\]\.u_gate\.u_cell$} $name -> index] } {
        dict set sources scan_part$index [sta::find_pin "[get_full_name $cell]/GCLK"]
      }
    }
    if { [dict size $sources] != 6 } {
      error "test clock sources found: [dict keys $sources]"
    }
  }

  set network [open $::env(CLOCK_NETWORK) w]
  set all_cells [dict create]
  dict for {clock source} $sources {
    set cells [dict create]
    set sinks 0
    set queue [list $source]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue driver]
      set pins [$driver connected_pin_iterator]
      while { [$pins has_next] } {
        set load [$pins next]
        if { ![$load is_load] || [$load is_hierarchical] || [$load is_top_level_port] || ![sta::is_clock $load] } {
          continue
        }
        set instance [$load instance]
        set name [get_full_name $instance]
        set master [get_property $instance ref_name]
        set port [get_property [$load port] name]
        set output ""
        if { [string first / $name] >= 0 } {
        } elseif { [regexp {^sg13g2_(buf|inv|dly|dlygate)} $master] && $port eq "A" } {
          set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
        } elseif { [string match {sg13g2_*lgcp*} $master] && $port eq "CLK" } {
          set output GCLK
        } elseif { [string match sg13g2_mux2* $master] && $port in {A0 A1} } {
          set output X
        }
        if { $output eq "" } {
          incr sinks
          continue
        }
        if { [dict exists $cells $name] } {
          continue
        }
        dict set cells $name $master
        lappend queue [sta::find_pin "$name/$output"]
      }
      $pins finish
    }
    set counts [dict create buf 0 inv 0 dly 0 gate 0 mux 0]
    set watts 0.0
    dict for {name master} $cells {
      regexp {^sg13g2_(buf|inv|dly|dlygate|\w*lgcp|mux2)} $master -> kind
      set kind [string map {dlygate dly mux2 mux} $kind]
      if { [string match *lgcp $kind] } {
        set kind gate
      }
      dict incr counts $kind
      set key [string map {\\ {}} $name]
      if { ![dict exists $power $key] } {
        error "no power for $key in $::env(CLOCK_POWER_TABLE)"
      }
      set watts [expr {$watts + [dict get $power $key]}]
      dict set all_cells $key [dict get $power $key]
    }
    puts $network [format "clock\t%s\t%d\t%d\t%d\t%d\t%d\t%d\t%.3f" $clock [dict get $counts buf] [dict get $counts inv] \
      [dict get $counts dly] [dict get $counts gate] [dict get $counts mux] $sinks [expr {$watts * 1e3}]]
  }
  dict for {name value} $all_cells {
    puts $network [format "cell\t%s\t%s" $name $value]
  }
  close $network
}

if { [llength $missing] > 0 } {
  puts "Clocks that reach no register in $level $mode $corner: [join $missing {, }]"
  exit 1
}
puts "CLOCK TREE DONE $level $mode $corner"
