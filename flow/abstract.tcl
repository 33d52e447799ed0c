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

  # The flow's extraction is the typical corner. The sign-off times slow
  # and fast with its capacitance scaled by 12% either way, so each view is
  # written from that corner's copy.
  set scales {slow 1.12 typ 1 fast 0.88}
  set corner $::env(CORNERS)
  if { ![dict exists $scales $corner] } {
    error "no capacitance scale for corner $corner"
  }
  set stream [open $::env(RESULTS_DIR)/6_final.spef]
  set text [read $stream]
  close $stream
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF"]
  if { $scaled eq $text && [dict get $scales $corner] != 1 } {
    error "no C_UNIT line of 1 PF in $::env(RESULTS_DIR)/6_final.spef"
  }
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  set stream [open $spef w]
  puts -nonewline $stream $scaled
  close $stream
  read_spef $spef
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
# A partition's clock arrival file is written with the transition that the
# top's designed last stage gives its clk pin at this corner
# (CLOCK_PIN_TRANSITION, ns a corner), since the partition's own delay
# moves by up to 0.27 ns with the slew at its pin. The view above was
# written before, and carries that dependence in its tables.
if { $stage eq "6_final" && [env_var_exists_and_non_empty CLOCK_PIN_TRANSITION] } {
  if { ![dict exists $::env(CLOCK_PIN_TRANSITION) $corner] } {
    error "CLOCK_PIN_TRANSITION names no transition for corner $corner"
  }
  set_input_transition [dict get $::env(CLOCK_PIN_TRANSITION) $corner] [get_ports $::env(CLOCK_PIN)]
}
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
