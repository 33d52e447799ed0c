source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# TIMING FROM EXTRACTED PARASITICS
# Setup at the slow corner read 0.6 to 1.4 ns worse on the extracted layout
# than the global-route estimate that the flow repaired against, and hold at
# the fast corner up to 0.03 ns short, so the last misses are repaired here,
# against the extraction of the routed database.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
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
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin 0.0 -hold_margin 0.05 -verbose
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
