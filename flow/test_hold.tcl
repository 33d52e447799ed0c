source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# TEST-MODE HOLD
# The flow repairs the functional clocks only. In test mode the top's flops
# take the scan domain clocks through the clock muxes, so chain hops and
# capture paths see other branches of the tree. Hold is repaired once more
# under each test mode's own constraints, in a session for each corner
# (CORNERS slow or fast), as the sign-off times them. With both corners
# loaded, the test modes' generated clocks took the slow corner's latency
# at the fast one too, and on run top-27's placement the repair inserted
# 755 hold buffers where one corner a session inserted 397 (study
# top-27-hold).
set ::env(PRML_MODE) $::env(TEST_HOLD_MODE)
set ::test_input_hold_margin 0.15
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 3

# The test clocks' own nets (clk_scan's, and scan_top's to the fabric mux)
# carry no clock in the flow's constraints, so the tree builder leaves them
# bare: in run top-8 the top gate's output had up to 1.8 ns of slew. Their
# long wires get buffers here. The repair also buffers the nets of the
# clock structure (trunks, taps, delay lines), whose nodes feed stages up
# to 565 um apart: in trial top-27-cts-d it put 24 buffers on them after
# they had been balanced. Those buffers are taken out again, since the
# structure's stage pitch already keeps its transitions low (plan, "Clock
# trees"). A structure net is one driven by a stage of the structure, by
# its name, or by a buffer of the tree builder's local trees under a
# register tap or gate tap: the balance puts a gate's delay buffers at the
# gate, so that the net from the gate tap's local tree to them can be long.
# In run top-28-b the repair put two buffers (0.38 ns at slow) on such a
# net after the balance, and the ten registers behind that gate were
# 0.44 ns late on the extraction. The repair runs in the first session
# alone, before the scan clock's tree is built (flow/prml_top/test_clocks.tcl):
# run in every session, it put 10, 6 and 4 more buffers on scan_top's way
# to the fabric mux in the first three sessions of trial top-27-cts-d,
# after the first session had balanced that way, and left the AHB
# registers 1.11 ns after the sample registers in test mode.
set block [ord::get_db_block]
set first_session [expr {[$block findInst scan_clock_root] eq "NULL"}]
if { $first_session } {
  repair_clock_nets -max_wire_length 300
}
proc on_structure_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [regexp {^(clk_trunk_|clk_tap_|clk_gate_|clk_region_|clk_top_delay|part_\d_u_part_(trunk_|bypass_delay|bypass_tap|clock_)|clkbuf_\S*_clk_(gate_)?tap_\d)} \
        [[$iterm getInst] getName]]
    }
  }
  return 0
}
set taken 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match wire* $name] && ![string match max_length* $name] } {
      continue
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || ![on_structure_net [$input getNet]] } {
      continue
    }
    set input_net [$input getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach load $loads {
      $load connect $input_net
    }
    incr taken
    set changed 1
  }
}
puts "Test clocks: $taken repair buffers taken off the trunks"
estimate_parasitics -placement
if { [env_var_exists_and_non_empty TEST_CLOCKS_TCL] } {
  source $::env(TEST_CLOCKS_TCL)
}
report_worst_slack -min -digits 3

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/4_1_cts.odb
