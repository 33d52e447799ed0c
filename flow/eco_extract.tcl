source $::env(SCRIPTS_DIR)/load.tcl

# A test-mode pass (ECO_MODE set) repairs the database that the passes
# before it rerouted, so its parasitics are extracted from that database
# right before it. On the extraction of the routed database alone, the
# capture pass of run top-32 at the fast corner read +0.063 ns of hold at
# the top domain gate's enable, u_scan_clock.u_top_gate.u_cell/GATE, where
# the sign-off read +0.042 ns on the same layout: the shift passes had
# routed four nets of that path again, one of them split by a hold buffer.
set test_pass [env_var_exists_and_non_empty ECO_MODE]
if { $test_pass } {
  read_db $::env(RESULTS_DIR)/5_4_eco.odb
  set stem 5_4_eco_test
} else {
  read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  set stem 5_4_eco
}

# PARASITICS
# Extraction drops the router's patches from the database, so this session
# writes only the parasitics, one file a corner. The slow and fast files
# scale the capacitance by 12% either way, as the sign-off's extraction
# corners do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/${stem}_nominal.spef
write_spef $nominal
file delete $::env(DESIGN_NAME).totCap

set source [open $nominal r]
set text [read $source]
close $source
foreach {corner unit} {slow 1.12 fast 0.88} {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
  if { $scaled eq $text } {
    error "no C_UNIT line of 1 PF in $nominal"
  }
  set file [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}

# NETLIST
# The ECO's partition trims are corrected by the clock tree script's flat
# reading of this database's netlist with these parasitics.
if { !$test_pass } {
  write_verilog $::env(RESULTS_DIR)/5_4_eco_pre.v
}
