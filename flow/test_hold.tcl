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

# The five domain gates drive their clock muxes over long wires. Those nets
# carry no clock in the flow's constraints, so the tree builder leaves them
# bare, with up to 1.8 ns of slew at the top gate's output.
repair_clock_nets -max_wire_length 300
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
