source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# The project's SDC is read afresh, with each object query counting the
# times it comes back empty.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command { args } [string map [list COMMAND $command] {
    set result [sdc_COMMAND {*}$args]
    if { [llength $result] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sdc_$command $command
}
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# Scan inputs that are not stitched yet have no net, and so no path.
set listing [file join $::env(OBJECTS_DIR) unconstrained_endpoints.txt]
check_setup -unconstrained_endpoints -verbose > $listing
set file [open $listing r]
set unstitched 0
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Warning:*" $name] } {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL} } {
    incr unstitched
    continue
  }
  fail "unconstrained endpoint $name"
}
close $file
puts "Unconnected scan inputs awaiting the chains: $unstitched"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail "macro $name stands upright ([$inst getOrient])"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# SUPPLIES
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "supply $net: $message"
  }
}

if { [llength $failures] > 0 } {
  puts "CHECK FLOW FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK FLOW PASS"
