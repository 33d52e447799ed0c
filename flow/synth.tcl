source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE SYNTHESIS
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Registers that share an enable get one gate in place of a hold mux each.
# The gate's test enable is tied low here and connected to scan_en once the
# chains are stitched.
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo $::env(CLOCK_GATE_TEST_PIN) \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:[lindex $::env(CLOCK_GATE_CELL) 0]

# CELL MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# BLACK BOXES
# Netlist readers after synthesis take no parameters on a cell, so the
# black-box instances lose theirs.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set listing [tee -q -s result.string dump t:$box]
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} $listing] {
    setparam -unset $name t:$box
  }
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
