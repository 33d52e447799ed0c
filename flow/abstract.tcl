source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The clocks are still ideal, so the arcs carry no tree latency yet.
set corner $::env(CORNERS)
write_timing_model -library_name prml_part_$corner $::env(RESULTS_DIR)/prml_part_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/prml_part.lef
