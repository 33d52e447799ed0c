if { [info exists ::env(CHAINS_LIBS)] } {
  foreach lib $::env(CHAINS_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set chain_count 4

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

# Names in the database escape their brackets.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc is_port { object } {
  return [string match *dbBTerm* $object]
}

# CHAIN TRACE
# From a net back through scan flops, buffers and hold delay cells to the
# first driver that is none of these. Flops come out nearest the chain's
# input first.
proc trace_back { net } {
  set flops {}
  while { 1 } {
    set source [net_driver $net]
    if { [is_port $source] } {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] && [[$source getMTerm] getName] eq "Q" } {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list [lreverse $flops] $source]
}

# PARTITION
if { [[ord::get_db] findMaster prml_part] eq "NULL" } {
  set chain_lines {}
  set flop_lines {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] flops source
    if { ![is_port $source] || [$source getName] ne "scan_in\[$chain\]" } {
      error "chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\]"
    }
    lappend chain_lines "chain $chain from scan_in\[$chain\] to scan_out\[$chain\] flops [llength $flops]"
    set position 0
    foreach inst $flops {
      lappend flop_lines "flop $chain $position [plain_name $inst]"
      incr position
    }
    puts "Chain $chain: [llength $flops] flops"
  }
  set file [open $::env(CHAINS_OUT) w]
  puts $file "design $design"
  puts $file "clock clk"
  puts $file [join [concat $chain_lines $flop_lines] \n]
  close $file
  exit
}

# TOP
# The partitions' segments come from their own description. Each partition
# shifts in its own scan domain, and the domains shift one after another
# within the frame.
set partition_flops {}
set source [open $::env(CHAINS_PARTITION) r]
foreach line [split [read $source] \n] {
  if { [lindex $line 0] eq "flop" } {
    dict lappend partition_flops [lindex $line 1] [lindex $line 3]
  }
}
close $source
set phases {scan_top 0 scan_part3 1 scan_part2 2 scan_part1 3 scan_part0 4}
set gates {
  u_scan_clock.u_top_gate.u_cell   scan_top
  u_scan_clock.part[0].u_gate.u_cell scan_part0
  u_scan_clock.part[1].u_gate.u_cell scan_part1
  u_scan_clock.part[2].u_gate.u_cell scan_part2
  u_scan_clock.part[3].u_gate.u_cell scan_part3
}

# The domains whose gates clock these pins, back through the tree, the
# clock muxes and the functional clock gates.
proc clock_domains { iterms } {
  upvar #0 gates gates
  set waiting [lmap iterm $iterms { $iterm getNet }]
  set seen {}
  set found {}
  while { [llength $waiting] } {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set source [net_driver $net]
    if { [is_port $source] } {
      continue
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $gates [plain_name $inst]] } {
      dict set found [dict get $gates [plain_name $inst]] 1
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      lappend waiting [[$inst findITerm CLK] getNet]
    } elseif { ![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(s?df|dl[hl])} $master] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend waiting [$iterm getNet]
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

proc sta_pin { iterm } {
  return [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

# Each target pin must take the value that case analysis puts on its
# source. The four chains are checked together, since every change of a
# case value simulates the whole netlist again, and each chain gets its own
# sequence of values, so that a swap between chains is found.
set patterns {{0 1 0 1} {0 0 1 1} {1 0 1 0} {1 1 0 0}}
proc check_follows { pairs what } {
  upvar #0 patterns patterns
  foreach pattern $patterns {
    set sources {}
    foreach pair $pairs {
      lassign $pair chain source target
      dict set sources $source [lindex $pattern $chain]
    }
    dict for {source value} $sources {
      set_case_analysis $value $source
    }
    foreach pair $pairs {
      lassign $pair chain source target
      set value [lindex $pattern $chain]
      set seen [sta::pin_sim_logic_value $target]
      if { $seen ne $value } {
        error "$what: [get_full_name $target] is $seen with [get_full_name $source] at $value"
      }
    }
    dict for {source value} $sources {
      unset_case_analysis $source
    }
  }
}

# The bypass registers load their chain input only while the registered
# scan enable is high in test mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins {u_scan_clock.enable_q*/Q}]

set bypasses {}
foreach inst [$block getInsts] {
  if { [regexp {^part\[(\d)\]\.bypass\[(\d)\]} [plain_name $inst] -> partition chain] } {
    dict lappend bypasses $partition,$chain $inst
  }
}

set top_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex [trace_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] 0]
  if { [llength $flops] == 0 } {
    error "chain $chain has no flop of the top before scan_out\[$chain\]"
  }
  if { [clock_domains [lmap inst $flops { $inst findITerm CLK }]] ne "scan_top" } {
    error "the top's flops on chain $chain do not all shift on scan_top"
  }
  lappend top_flops $flops
}

# HOPS
# Into each partition's segment and bypass register, then on to the next
# partition or the top's segment through the segment or the register.
for {set partition 0} {$partition < 4} {incr partition} {
  set instance "part\[$partition\].u_part"
  set select [get_ports "scan_bypass\[$partition\]"]
  set into {}
  set segment_out {}
  set bypass_out {}
  set clock_pins [list [$block findITerm [db_name $instance/clk]]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if { ![dict exists $bypasses $partition,$chain] || [llength [dict get $bypasses $partition,$chain]] != 1 } {
      error "partition $partition has no single bypass register on chain $chain"
    }
    set bypass [dict get $bypasses $partition,$chain]
    lappend clock_pins [$bypass findITerm CLK]
    if { $partition == 0 } {
      set source [get_ports "scan_in\[$chain\]"]
    } else {
      set source [get_pins "part\[[expr {$partition - 1}]\].u_part/scan_out\[$chain\]"]
    }
    lappend into [list $chain $source [get_pins "$instance/scan_in\[$chain\]"]] \
      [list $chain $source [sta_pin [$bypass findITerm D]]]
    if { $partition < 3 } {
      set next [get_pins "part\[[expr {$partition + 1}]\].u_part/scan_in\[$chain\]"]
    } else {
      set next [sta_pin [[lindex $top_flops $chain 0] findITerm SCD]]
    }
    lappend segment_out [list $chain [get_pins "$instance/scan_out\[$chain\]"] $next]
    lappend bypass_out [list $chain [sta_pin [$bypass findITerm Q]] $next]
  }

  if { $partition > 0 } {
    set_case_analysis 0 [get_ports "scan_bypass\[[expr {$partition - 1}]\]"]
  }
  check_follows $into "into partition $partition"
  if { $partition > 0 } {
    unset_case_analysis [get_ports "scan_bypass\[[expr {$partition - 1}]\]"]
  }
  set_case_analysis 0 $select
  check_follows $segment_out "out of partition $partition"
  unset_case_analysis $select
  set_case_analysis 1 $select
  check_follows $bypass_out "out of the bypass registers of partition $partition"
  unset_case_analysis $select

  if { [clock_domains $clock_pins] ne "scan_part$partition" } {
    error "partition $partition and its bypass registers shift on [clock_domains $clock_pins], not scan_part$partition"
  }
}

# DESCRIPTION
set chain_lines {}
set segment_lines {}
set flop_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  for {set partition 0} {$partition < 4} {incr partition} {
    set instance "part\[$partition\].u_part"
    set domain scan_part$partition
    set segment [dict get $partition_flops $chain]
    lappend segment_lines [format "segment %d %d %s domain %s phase %d flops %d bypass %s select scan_bypass\[%d\]" \
      $chain $partition $instance $domain [dict get $phases $domain] [llength $segment] \
      [plain_name [dict get $bypasses $partition,$chain]] $partition]
    foreach name $segment {
      lappend flop_lines "flop $chain $position $partition $instance/$name"
      incr position
    }
  }
  set flops [lindex $top_flops $chain]
  lappend segment_lines [format "segment %d 4 top domain scan_top phase %d flops %d" \
    $chain [dict get $phases scan_top] [llength $flops]]
  foreach inst $flops {
    lappend flop_lines "flop $chain $position 4 [plain_name $inst]"
    incr position
  }
  set bypassed [expr {4 + [llength $flops]}]
  lappend chain_lines "chain $chain from scan_in\[$chain\] to scan_out\[$chain\] flops $position bypassed $bypassed"
  puts "Chain $chain: $position flops, $bypassed with every partition bypassed, [llength $flops] in the top"
}

set file [open $::env(CHAINS_OUT) w]
puts $file "design $design"
puts $file [join [concat $chain_lines $segment_lines $flop_lines] \n]
close $file
