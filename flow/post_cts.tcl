source $::env(FLOW_DIR)/spare_clocks.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
