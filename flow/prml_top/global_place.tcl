source $::env(FLOW_DIR)/prml_top/read_registers.tcl
source $::env(FLOW_DIR)/spares.tcl
