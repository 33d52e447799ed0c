source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# PARASITICS
# Extraction drops the router's patches from the database, so this session
# writes only the parasitics, one file a corner. The slow and fast files
# scale the capacitance by 12% either way, as the sign-off's extraction
# corners do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/5_4_eco_nominal.spef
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
  set file [open $::env(RESULTS_DIR)/5_4_eco_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}

# NETLIST
# The ECO's partition trims are corrected by the clock tree script's flat
# reading of this database's netlist with these parasitics.
write_verilog $::env(RESULTS_DIR)/5_4_eco_pre.v
