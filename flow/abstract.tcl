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

# CLOCK TREE PATHS
# The writer picks the earliest and latest sink counting a partition view's
# own clock tree path, then writes that sink's arrival without it, so the
# top's maximum came out below its minimum. In a block with partitions,
# each clock pin's paths are replaced by a flat reading of the routed
# netlists and scaled extraction, partitions included, from the pin driven
# by the constraints' port driver.
set libraries $::env([string toupper $corner]_LIB_FILES)
set views {}
set blocks {}
foreach library $libraries {
  set folder [file dirname $library]
  if { [file exists $folder/6_final.v] } {
    lappend views $library
    lappend blocks [file rootname [file tail $library]] $folder
  }
}
if { $stage eq "6_final" && [llength $blocks] > 0 } {
  set libraries [lmap library $libraries {
    if { $library in $views } {
      continue
    }
    set library
  }]

  # The partitions' memories come from the kit folder of the block's own,
  # at the same corner.
  set memories [lsearch -all -inline -glob $libraries */RM_IHPSG13_*.lib]
  if { ![regexp {_bm_bist_(\w+)\.lib$} [lindex $memories 0] -> memory_corner] } {
    error "no memory view among the $corner libraries"
  }
  set libraries [lsort -unique [concat $libraries [glob [file dirname [lindex $memories 0]]/RM_IHPSG13_*_$memory_corner.lib]]]

  set netlists {}
  set extractions {}
  foreach {view folder} $blocks {
    regsub "_$corner\$" $view {} cell
    lappend netlists $folder/6_final.v
    lappend extractions $cell $folder/6_final_$corner.spef
  }
  lappend netlists $::env(RESULTS_DIR)/6_final.v

  set stream [open $::env(SDC_FILE)]
  set constraints [read $stream]
  close $stream
  if { ![regexp -line {^set_driving_cell (.+) \[all_inputs\]$} $constraints -> driver] } {
    error "no set_driving_cell for all inputs in $::env(SDC_FILE)"
  }

  set ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set table $out/${name}_${corner}_clock_paths.txt
  exec env CLOCK_PATHS_LIBERTY=$libraries CLOCK_PATHS_NETLISTS=$netlists CLOCK_PATHS_DESIGN=$name \
    CLOCK_PATHS_SDC=$::env(ABSTRACT_SDC) CLOCK_PATHS_PORTS=$ports CLOCK_PATHS_DRIVER=$driver \
    CLOCK_PATHS_SPEF=$spef CLOCK_PATHS_BLOCKS=$extractions CLOCK_PATHS_OUT=$table \
    $::env(OPENSTA_EXE) -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/clock_paths.tcl \
    > $::env(LOG_DIR)/abstract_clock_paths_$corner.log 2>@1

  set stream [open $table]
  set paths [dict create]
  set slews {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line port clock edge earliest latest count first last slew
    dict set paths [list $port min_clock_tree_path $edge] $earliest
    dict set paths [list $port max_clock_tree_path $edge] $latest
    lappend slews "$port $edge $slew"
  }
  close $stream

  # Each path's value line is found by its pin, timing type and edge.
  set stream [open $out/${name}_$corner.lib]
  set lines {}
  set pin ""
  set type ""
  set edge ""
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    }
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge
    set key [list $pin $type $edge]
    if { [dict exists $paths $key] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] } {
      set line $head[format %.5f [dict get $paths $key]]$tail
      dict unset paths $key
    }
    lappend lines $line
  }
  close $stream
  if { [dict size $paths] > 0 } {
    error "no line for [join [dict keys $paths] {, }] in $out/${name}_$corner.lib"
  }
  set note "/* The min_clock_tree_path and max_clock_tree_path of [join $ports {, }] are the earliest and latest\n"
  append note "   clock arrival at the flops, latches and memories behind the pin, the partitions' included,\n"
  append note "   midway between early and late, read flat from the routed netlists and extraction by\n"
  append note "   flow/clock_paths.tcl. They count from the pin driven by set_driving_cell $driver,\n"
  append note "   which gives it these transitions (ns): [join $slews {, }]. */\n"
  set stream [open $out/${name}_$corner.lib w]
  puts -nonewline $stream $note[join $lines \n]
  close $stream
}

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
