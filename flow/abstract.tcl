source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Views come from the routed block, with the tree's latency in every arc
# and the budgets counted from the registers' mean clock arrival. A placed
# partition gives early views with ideal clocks, for the early runs of the top.
set stage [env_var_or_empty ABSTRACT_STAGE]
if { $stage eq "" } {
  set stage 6_final
}
read_db $::env(RESULTS_DIR)/$stage.odb
if { $stage eq "6_final" } {
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set out [env_var_or_empty ABSTRACT_OUT]
if { $out eq "" } {
  set out $::env(RESULTS_DIR)
}
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# CLOCK ARRIVAL AT THE REGISTERS
# The block's port budgets count from the mean clock arrival of all its
# registers, the partitions' among them, which the top's session cannot see
# through the views. Each clock's register count and mean arrival go beside
# the view for the top's hold repair.
if { $stage eq "6_final" } {
  set arrivals [open $out/${name}_$corner.clock w]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] clock_name registers means
    if { [dict size $registers] == 0 } {
      continue
    }
    puts $arrivals [list $clock_name [dict size $registers] [mean_clock_arrival $clock_name]]
  }
  close $arrivals
}
