proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "$name is not set"
  }
  return $default
}

set mode [setting IR_MODE]
if { $mode ni {func shift} } {
  error "IR_MODE is $mode, not func or shift"
}
set out [setting IR_OUT]
set supply 1.2
file mkdir $out

read_db [setting IR_ODB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]

# INSTANCES BY NAME
# The timer and the database escape brackets differently, so names are
# compared without backslashes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
if { [dict size $by_name] != [llength [$block getInsts]] } {
  error "instance names of the database collide once backslashes are dropped"
}

# TIMER POWER
# Power is found in a session of its own, because the parasitic estimate's
# set_layer_rc would otherwise replace the kit's resistances in the solver.
if { [setting IR_STEP drop] eq "power" } {
  foreach lib [setting IR_LIBS] {
    read_liberty $lib
  }
  read_sdc [setting IR_SDC]
  set spef [setting IR_SPEF none]
  if { $spef ne "none" } {
    read_spef $spef
    set parasitics "extracted, $spef"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Register outputs carry the activity and the timer propagates it through
  # the logic. Data inputs toggle as random data.
  set outputs [all_registers -edge_triggered -output_pins]
  if { [llength $outputs] == 0 } {
    error "the timer finds no flop"
  }
  if { $mode eq "func" } {
    set_power_activity -input -activity 0.5 -duty 0.5
    set_power_activity -pins $outputs -activity 0.5 -duty 0.5
    set activity "vectorless, every flop output and data input at 0.5 transitions per cycle of its clock"
  } else {
    # Every flop toggles on each edge of its 40 ns domain clock, and so does
    # the phase counter on its 8 ns clock, to stay on the safe side.
    set_power_activity -input -density 0.025 -duty 0.5
    set_power_activity -pins $outputs -density 0.025 -duty 0.5
    set activity "shift, every flop output and data input toggling once per 40 ns"
  }

  set table [open $out/power_$mode.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if { ![dict exists $by_name $name] } {
      error "the timer names $name, which the database does not hold"
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
  set stream [open $out/activity_$mode.txt w]
  puts $stream "$activity; parasitics $parasitics"
  close $stream
  puts "IR POWER $design $mode written"
  exit
}

# INSTANCE POWER
# Watts per instance from a power table, the sign-off run's or the power
# step's. Columns are found by name, and the unit by the total's suffix.
set watts [dict create]
set tsv [setting IR_POWER_TSV]
set stream [open $tsv]
set columns [split [string tolower [string trim [gets $stream]]] \t]
set name_column -1
foreach candidate {instance inst name} {
  if { [set name_column [lsearch -exact $columns $candidate]] >= 0 } {
    break
  }
}
set total_column -1
foreach {candidate unit} {total_w 1.0 total_mw 1e-3 total_uw 1e-6 total_power_w 1.0 total_power_mw 1e-3 power_w 1.0 power_mw 1e-3} {
  if { [set total_column [lsearch -exact $columns $candidate]] >= 0 } {
    break
  }
}
if { $name_column < 0 || $total_column < 0 } {
  error "$tsv has no instance column or no total power column with a unit: $columns"
}
while { [gets $stream line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  set row [split $line \t]
  set name [string map {\\ {}} [lindex $row $name_column]]
  set total [lindex $row $total_column]
  if { ![string is double -strict $total] } {
    error "$tsv has no total power for $name"
  }
  if { ![dict exists $by_name $name] } {
    error "$tsv names $name, which the database does not hold"
  }
  if { [dict exists $watts $name] } {
    error "$tsv names $name twice"
  }
  dict set watts $name [expr {$total * $unit}]
}
close $stream

# Physical cells draw nothing and may be left out of a table.
set missing 0
dict for {name inst} $by_name {
  if { ![dict exists $watts $name] } {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      incr missing
    }
    dict set watts $name 0.0
  }
}
if { $missing > 0 } {
  error "$tsv has no power for $missing logic cells or macros of the database"
}
set source "$tsv ([setting IR_ACTIVITY])"

# HARDENED BLOCKS
# A partition's Liberty carries no power of its own, so each copy draws the
# total of the partition's own run, unless the table gives it one.
set own_total 0.0
set block_watts 0.0
set block_notes {}
foreach {master milliwatts} [setting IR_MACRO_MW none] {
  if { $master eq "none" } {
    break
  }
  if { ![string is double -strict $milliwatts] || $milliwatts <= 0 } {
    error "IR_MACRO_MW gives $master no power above zero"
  }
  set copies 0
  set from_table 0
  dict for {name inst} $by_name {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    incr copies
    if { [dict get $watts $name] > 1e-3 * $milliwatts / 1e3 } {
      incr from_table
    } else {
      dict set watts $name [expr {$milliwatts / 1e3}]
    }
    set block_watts [expr {$block_watts + [dict get $watts $name]}]
  }
  if { $copies == 0 } {
    error "IR_MACRO_MW names $master, which has no instance here"
  }
  lappend block_notes "$copies x $master, [expr {$copies - $from_table}] at $milliwatts mW from its own run, $from_table from the table"
}
set total [tcl::mathop::+ 0.0 {*}[dict values $watts]]
set own_total [expr {$total - $block_watts}]
if { $total <= 0 } {
  error "the instances draw no power"
}

# The level above reads this level's unscaled total from here.
set stream [open $out/total_$mode.txt w]
puts $stream [format "%.6g" [expr {$total * 1e3}]]
close $stream

# LOOSE SUPPLY PINS
# The solver drops an instance whose supply pins are on no net, and cells
# added after the grid need global_connect to get theirs.
set loose [dict create]
dict for {name inst} $by_name {
  if { [dict get $watts $name] <= 0 } {
    continue
  }
  set supplies 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
      set supplies -1
      break
    }
  }
  if { $supplies <= 0 } {
    dict incr loose [[$inst getMaster] getName]
  }
}
if { [dict size $loose] > 0 } {
  error "instances with power have supply pins off VDD and VSS: $loose"
}

# KIT RESISTANCES
# Sheet and cut resistances are taken from the kit's technology LEF, not
# from whatever the flow left in the database.
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set stream [open $kit_lef]
set layer ""
set restored {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { $layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line] } {
    set layer ""
  } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set tech_layer [$tech findLayer $layer]
    if { $tech_layer ne "NULL" } {
      $tech_layer setResistance $ohms
      lappend restored $layer
    }
  }
}
close $stream
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if { $layer ni $restored } {
    error "$kit_lef gave no resistance for $layer"
  }
}

# SOLVER LOADS
# The bad-input run multiplies every instance's power by 20.
set scale [setting IR_SCALE 1.25]
set inject [expr {[setting IR_INJECT 0] eq "1"}]
set load_scale [expr {$inject ? 20.0 * $scale : $scale}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
dict for {name inst} $by_name {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$load_scale * [dict get $watts $name]}]
}

# FEEDS
# A partition is fed over its TopMetal1 pins. The top is fed at exactly five
# TopMetal2 taps per rail on the south edge, which are its only supply pins.
set die_ly [[$block getDieArea] yMin]
set feeds {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    error "the database has no $net_name net"
  }
  set pins 0
  set layers {}
  set south 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        lappend layers [[$box getTechLayer] getName]
        if { [$box yMin] == $die_ly } {
          incr south
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if { $pins == 0 } {
    error "$net_name has no supply pins to feed it"
  }
  if { $design eq "prml_top" && ($pins != 5 || $south != 5 || $layers ne "TopMetal2") } {
    error "$net_name has $pins pins on $layers, $south on the south edge, not 5 TopMetal2 taps there"
  }
  if { $design eq "prml_part" && $layers ne "TopMetal1" } {
    error "$net_name has pins on $layers, not on TopMetal1 only"
  }
  if { $design eq "prml_top" } {
    lappend feeds "$net_name $pins pins on [join $layers {, }], all on the south edge"
  } else {
    lappend feeds "$net_name $pins pins on [join $layers {, }]"
  }
}

# ANALYSIS
set budget_pct [setting IR_BUDGET_PCT]
set limit_mv [expr {10.0 * $budget_pct * $supply}]
set failed 0
set lines {}
foreach net_name {VDD VSS} nominal [list $supply 0.0] {
  set file $out/${mode}_$net_name.voltage.csv
  file delete $file
  analyze_power_grid -net $net_name -source_type FULL -voltage_file $file
  if { ![file exists $file] } {
    error "analyze_power_grid wrote no voltages for $net_name"
  }

  set stream [open $file]
  set columns [split [string map {" " ""} [gets $stream]] ,]
  set name_column [lsearch $columns Instance]
  set volt_column [lsearch $columns Voltage]
  if { $name_column < 0 || $volt_column < 0 } {
    error "$file has no Instance and Voltage columns"
  }
  set worst -1.0
  set worst_name ""
  set count 0
  while { [gets $stream line] >= 0 } {
    set row [split $line ,]
    set volts [string trim [lindex $row $volt_column]]
    if { ![string is double -strict $volts] } {
      error "$file has no voltage in: $line"
    }
    set drop [expr {abs($volts - $nominal)}]
    incr count
    if { $drop > $worst } {
      set worst $drop
      set worst_name [string trim [lindex $row $name_column]]
    }
  }
  close $stream
  if { $count == 0 } {
    error "$file holds no instance"
  }

  set drop_mv [expr {1e3 * $worst}]
  set drop_pct [expr {100.0 * $worst / $supply}]
  set verdict PASS
  if { $drop_mv > $limit_mv } {
    set verdict FAIL
    set failed 1
  }
  lappend lines [format "%-4s %-4s %8.3f mV %7.4f%%   limit %7.3f mV %6.4f%%   worst of %d pins at %s" \
    $verdict $net_name $drop_mv $drop_pct $limit_mv $budget_pct $count $worst_name]
}

# REPORT
set report [open $out/ir_$mode.rpt w]
foreach channel [list stdout $report] {
  puts $channel "IR DROP $design $mode at $scale x power[expr {$inject ? ", bad input at 20 times that" : ""}]"
  puts $channel [format "power: %.4g mW, %.4g mW in the solver (%.4g mW of the level's own cells and memories)" \
    [expr {$total * 1e3}] [expr {$load_scale * $total * 1e3}] [expr {$own_total * 1e3}]]
  foreach note $block_notes {
    puts $channel "hardened blocks: $note"
  }
  puts $channel "source: $source"
  puts $channel "fed at: [join $feeds {; }]"
  puts $channel "supply: $supply V, resistances of $kit_lef"
  foreach line $lines {
    puts $channel $line
  }
  puts $channel "IR DROP [expr {$failed ? "FAIL" : "PASS"}]"
}
close $report
if { $failed } {
  exit 1
}
