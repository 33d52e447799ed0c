source $::env(FLOW_DIR)/spare_clocks.tcl

# The clock muxes, trunks and taps are built before the tree builder runs,
# which then builds the local trees below the taps (plan, "Clock trees").
source $::env(FLOW_DIR)/prml_top/clock_trunk.tcl
