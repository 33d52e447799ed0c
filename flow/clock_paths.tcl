proc require { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

# LIBRARIES AND NETLISTS
foreach liberty $::env(CLOCK_PATHS_LIBERTY) {
  read_liberty [require $liberty]
}
foreach netlist $::env(CLOCK_PATHS_NETLISTS) {
  read_verilog [require $netlist]
}
link_design -no_black_boxes $::env(CLOCK_PATHS_DESIGN)

# CONSTRAINTS
# The clock ports are driven by the constraints' port driver, and every
# arrival below is counted from the port's own, so the figures start at the
# pin with the transition that this driver gives it.
set ::clock_tree_built 1
read_sdc [require $::env(CLOCK_PATHS_SDC)]
set_propagated_clock [all_clocks]
set ports [get_ports $::env(CLOCK_PATHS_PORTS)]
set_driving_cell {*}$::env(CLOCK_PATHS_DRIVER) $ports

# PARASITICS
# The block's own first, then each partition's under its instance. They
# are read after the constraints, so that the port driver reaches the
# reduced models of the clock nets.
proc read_parasitics { path args } {
  set stream [open [require $path]]
  set divider /
  while { [gets $stream line] >= 0 && ![string match {\*D_NET*} $line] } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

read_parasitics $::env(CLOCK_PATHS_SPEF)
foreach {cell spef} $::env(CLOCK_PATHS_BLOCKS) {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]
  if { [llength $instances] == 0 } {
    error "no instance of $cell in $::env(CLOCK_PATHS_DESIGN)"
  }
  foreach instance $instances {
    read_parasitics $spef -path [get_full_name $instance]
  }
}
sta::worst_slack_cmd max

# ARRIVALS
# Each pin's arrival of a clock edge, midway between the earliest early and
# the latest late path so that the derates cancel, as {clock edge} time.
proc arrivals { pin } {
  set vertex [lindex [$pin vertices] 0]
  set bounds [dict create]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
          continue
        }
        set key [list $clock $transition [expr {$mark eq "^" ? "rise" : "fall"}] $side]
        set time [$path arrival]
        if { [dict exists $bounds $key] } {
          set time [::tcl::mathfunc::$side $time [dict get $bounds $key]]
        }
        dict set bounds $key $time
      }
      $paths finish
    }
  }
  set found [dict create]
  dict for {key time} $bounds {
    lassign $key clock transition edge side
    if { $side eq "min" && [dict exists $bounds [list $clock $transition $edge max]] } {
      set late [dict get $bounds [list $clock $transition $edge max]]
      dict lappend found [list $clock $edge] [expr {($time + $late) / 2.0}]
    }
  }
  return $found
}

# Arrivals count from the port's own, where the view's pin begins.
set origins [dict create]
foreach port $ports {
  set found [arrivals [sta::find_pin [get_full_name $port]]]
  if { [dict size $found] == 0 } {
    error "no clock at [get_full_name $port]"
  }
  dict for {key times} $found {
    dict set origins $key [list [get_full_name $port] [lindex $times 0]]
  }
}

# SINKS
# Flops, latches and memories, the partitions' among them. Clock gates are
# not sinks of the tree.
set figures [dict create]
foreach pin [all_registers -clock_pins] {
  if { [string match {sg13g2_*lgcp*} [get_property [$pin instance] ref_name]] } {
    continue
  }
  dict for {key times} [arrivals $pin] {
    if { ![dict exists $origins $key] } {
      continue
    }
    foreach time $times {
      set delay [expr {$time - [lindex [dict get $origins $key] 1]}]
      if { ![dict exists $figures $key] } {
        dict set figures $key [list $delay [get_full_name $pin] $delay [get_full_name $pin] 1]
        continue
      }
      lassign [dict get $figures $key] low low_pin high high_pin count
      if { $delay < $low } {
        set low $delay
        set low_pin [get_full_name $pin]
      }
      if { $delay > $high } {
        set high $delay
        set high_pin [get_full_name $pin]
      }
      dict set figures $key [list $low $low_pin $high $high_pin [incr count]]
    }
  }
}

# TABLE
# port, clock, edge at the pin, earliest and latest arrival in ns, the count of
# arrivals, the earliest and latest sink, and the pin's transition in ns.
set stream [open $::env(CLOCK_PATHS_OUT) w]
dict for {key origin} $origins {
  lassign $key clock edge
  lassign $origin port
  if { ![dict exists $figures $key] } {
    error "clock $clock reaches no register on its $edge edge"
  }
  lassign [dict get $figures $key] low low_pin high high_pin count
  set slew [get_property [sta::find_pin $port] slew_max_$edge]
  puts $stream [format "%s %s %s %.5f %.5f %d %s %s %.4f" $port $clock $edge [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
    $count $low_pin $high_pin $slew]
}
close $stream
