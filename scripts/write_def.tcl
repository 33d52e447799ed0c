read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(DEF_OUT)
