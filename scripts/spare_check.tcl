set level $::env(SPARE_LEVEL)
set odb_file $::env(SPARE_ODB)
set netlist_file $::env(SPARE_NETLIST)
set chain_file $::env(SPARE_CHAINS)
set expected_groups $::env(SPARE_GROUPS)
set reach_limit $::env(SPARE_REACH)
set grid $::env(SPARE_GRID)
set snap $::env(SPARE_SNAP)
set inject [expr {[info exists ::env(SPARE_INJECT)] ? $::env(SPARE_INJECT) : ""}]
set reasons {}

proc verdict { ok reason } {
  if { $ok } {
    return PASS
  }
  lappend ::reasons $reason
  return FAIL
}
proc finish {} {
  if { [llength $::reasons] } {
    puts "SPARE CHECK FAIL $::level: [join $::reasons {; }]"
    exit 1
  }
  puts "SPARE CHECK PASS $::level"
  exit 0
}
proc list_errors { errors } {
  foreach error [lrange $errors 0 9] {
    puts "  $error"
  }
  if { [llength $errors] > 10 } {
    puts "  and [expr {[llength $errors] - 10}] more"
  }
}
proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

if { ![file readable $odb_file] } {
  puts "Database: missing file $odb_file"
  lappend reasons "missing file $odb_file"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [$block getName] ne $level } {
  puts "Database: $odb_file holds [$block getName], not $level"
  lappend reasons "database of [$block getName]"
  finish
}

# SPARE TABLE
# Kind, master and cells per group
set kinds {
  inv   sg13g2_inv_2         2
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  aoi21 sg13g2_a21oi_1       1
  oai21 sg13g2_o21ai_1       1
  mux2  sg13g2_mux2_1        1
  xor2  sg13g2_xor2_1        1
  buf   sg13g2_buf_4         1
  dff   sg13g2_sdfrbpq_1     1
  ant   sg13g2_antennanp     2
  dly   sg13g2_dlygate4sd3_1 1
  tie   sg13g2_tielo         4
}
set kind_masters [dict create]
set group_size 0
foreach {kind master count} $kinds {
  dict set kind_masters $kind $master
  incr group_size $count
}
set name_pattern {^spare_([0-9]{2})_([0-9]{2})_([a-z0-9]+)_([0-9]+)$}
set tie_load_limit 8
set snap_margin 40.0

# BAD INPUT
# The database is changed in memory only and never written. The flow marks
# spares dont_touch, which the database enforces, so the marks are cleared first.
if { $inject ne "" } {
  set spare_names [lsort [lsearch -all -inline -regexp [lmap inst [$block getInsts] { plain_name $inst }] $name_pattern]]
  if { $inject eq "floating" } {
    set name [lindex [lsearch -all -inline -regexp $spare_names {_nand2_[0-9]+$}] 0]
    if { $name ne "" } {
      set iterm [[$block findInst $name] findITerm B]
      [$iterm getInst] setDoNotTouch 0
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      puts "Injected: $name/B disconnected"
    } else {
      puts "Injected: nothing, no spare nand2"
    }
  } elseif { $inject eq "group" } {
    set group_names [lsort -unique [lmap name $spare_names { string range $name 6 10 }]]
    set group [lindex $group_names [expr {[llength $group_names] / 2}]]
    set destroyed 0
    foreach name [lsearch -all -inline -glob $spare_names spare_${group}_*] {
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" } {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr destroyed
    }
    puts "Injected: group $group destroyed ($destroyed cells)"
  } else {
    puts "Injected: unknown bad input $inject"
    lappend reasons "unknown bad input $inject"
    finish
  }
}

# NAMES
set spares [dict create]
set spare_kind [dict create]
set spare_group [dict create]
set groups [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp $name_pattern $name -> row column kind index] || ![dict exists $kind_masters $kind] } {
    lappend misnamed $name
    continue
  }
  dict set spares $name $inst
  dict set spare_kind $name $kind
  dict set spare_group $name ${row}_$column
  dict lappend groups ${row}_$column $name
}
set ok [expr {[llength $misnamed] == 0}]
puts "Names: [dict size $spares] spare cells named spare_<RR>_<CC>_<kind>_<i>, [llength $misnamed] others named spare_*: [verdict $ok "[llength $misnamed] spares misnamed"]"
list_errors $misnamed

# GROUPS
set incomplete {}
dict for {group names} $groups {
  set found [dict create]
  foreach name $names {
    regexp $name_pattern $name -> row column kind index
    dict lappend found $kind [scan $index %d]
  }
  foreach {kind master count} $kinds {
    set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
    set wanted {}
    for { set index 0 } { $index < $count } { incr index } {
      lappend wanted $index
    }
    if { $indices ne $wanted } {
      lappend incomplete "group $group: $kind [join [lmap index $indices { format %d $index }] {, }] (0 to [expr {$count - 1}] wanted)"
    }
  }
}
set group_count [dict size $groups]
set ok [expr {$group_count == $expected_groups}]
puts "Groups: $group_count groups ($expected_groups expected): [verdict $ok "$group_count groups, $expected_groups expected"]"
set ok [expr {$group_count > 0 && [llength $incomplete] == 0}]
set layout [join [lmap {kind master count} $kinds { format "%s %d" $kind $count }] {, }]
puts "Group contents: $group_size cells each ($layout), [llength $incomplete] shortfalls: [verdict $ok [expr {$group_count ? "[llength $incomplete] shortfalls in groups" : "no groups to complete"}]]"
list_errors $incomplete

# MASTERS
set wrong_masters {}
dict for {name inst} $spares {
  set master [[$inst getMaster] getName]
  set wanted [dict get $kind_masters [dict get $spare_kind $name]]
  if { $master ne $wanted } {
    lappend wrong_masters "$name is $master, not $wanted"
  }
}
set ok [expr {[dict size $spares] > 0 && [llength $wrong_masters] == 0}]
puts "Masters: [dict size $spares] spare cells, [llength $wrong_masters] of another master: [verdict $ok "spare masters"]"
list_errors $wrong_masters

# TIES
# Every input of a spare gate, flop or diode sits on a net that a tie of its
# own group drives, and a tie's net carries nothing but such inputs.
set tie_errors {}
set clock_errors {}
set clocked 0
set not_tied [dict create]
set flagged [dict create]
set inputs 0
dict for {name inst} $spares {
  if { [dict get $spare_kind $name] eq "tie" } {
    continue
  }
  set group [dict get $spare_group $name]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set drivers {}
    if { $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          lappend drivers "[plain_name [$other getInst]]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend drivers "port [$bterm getName]"
      }
    }

    # The flop's clock is a sink of its region's tree
    if { [dict get $spare_kind $name] eq "dff" && $pin eq "CLK" } {
      incr clocked
      if { [llength $drivers] != 1 || [string match spare_* [lindex $drivers 0]] } {
        lappend clock_errors "$name/CLK not on a clock net: [expr {$net eq "NULL" ? {no net} : "net [plain_name $net] has [expr {[llength $drivers] ? [join $drivers {, }] : {no driver}}]"}]"
      }
      continue
    }
    incr inputs
    if { $net eq "NULL" } {
      lappend tie_errors "$name/$pin input not tied: no net"
      dict incr not_tied "[dict get $spare_kind $name] $pin"
      dict set flagged $name/$pin 1
      continue
    }
    if { [llength $drivers] != 1 || ![regexp "^spare_${group}_tie_\[0-9\]+/L_LO\$" [lindex $drivers 0]] } {
      lappend tie_errors "$name/$pin input not tied to its group: net [plain_name $net] has [expr {[llength $drivers] ? [join $drivers {, }] : {no driver}}]"
      dict incr not_tied "[dict get $spare_kind $name] $pin"
      dict set flagged $name/$pin 1
    }
  }
}
set loads {}
dict for {name inst} $spares {
  if { [dict get $spare_kind $name] ne "tie" } {
    continue
  }
  set group [dict get $spare_group $name]
  set iterm [$inst findITerm L_LO]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    lappend loads 0
    continue
  }
  set net [$iterm getNet]
  set count 0
  foreach other [$net getITerms] {
    if { $other eq $iterm } {
      continue
    }
    set other_name [plain_name [$other getInst]]
    if { [$other isInputSignal] && [dict exists $spare_group $other_name] &&
         [dict get $spare_group $other_name] eq $group && [dict get $spare_kind $other_name] ne "tie" } {
      incr count
    } else {
      lappend tie_errors "$name drives $other_name/[[$other getMTerm] getName], not an input of its group's spares"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend tie_errors "$name drives port [$bterm getName]"
  }
  if { $count > $tie_load_limit } {
    lappend tie_errors "$name drives $count inputs"
  }
  lappend loads $count
}
set load_range [expr {[llength $loads] ? "[tcl::mathfunc::min {*}$loads] to [tcl::mathfunc::max {*}$loads]" : "no"}]
set loose_inputs [tcl::mathop::+ 0 {*}[dict values $not_tied]]
set reason [expr {$inputs ? "[llength $tie_errors] tie errors" : "no spare inputs"}]
if { $loose_inputs } {
  set by_pin [join [lmap {pin count} [lsort -stride 2 -index 0 $not_tied] { format "%s %d" $pin $count }] {, }]
  append reason ", $loose_inputs inputs not tied by kind and pin: $by_pin"
}
set ok [expr {$inputs > 0 && [llength $tie_errors] == 0}]
puts "Ties: $inputs spare inputs, [llength $loads] ties driving $load_range inputs each (at most $tie_load_limit), [llength $tie_errors] errors: [verdict $ok $reason]"
list_errors $tie_errors
set ok [expr {$clocked > 0 && [llength $clock_errors] == 0}]
puts "Clocks: $clocked spare flops, [llength $clock_errors] not clocked by a tree: [verdict $ok [expr {$clocked ? "spare flops not clocked" : "no spare flops"}]]"
list_errors $clock_errors

# OUTPUTS
set output_errors {}
set outputs 0
dict for {name inst} $spares {
  if { [dict get $spare_kind $name] eq "tie" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if { $others > 0 } {
      lappend output_errors "$name/[[$iterm getMTerm] getName] output loaded: net [plain_name $net] has $others other pins"
      dict set flagged $name/[[$iterm getMTerm] getName] 1
    }
  }
}
set ok [expr {$outputs > 0 && [llength $output_errors] == 0}]
puts "Outputs: $outputs spare outputs besides the ties', [llength $output_errors] on a net with other pins: [verdict $ok [expr {$outputs ? "spare outputs loaded" : "no spare outputs"}]]"
list_errors $output_errors

# PLACEMENT
# Anchor of group RR_CC at X0 + CC * DX, odd rows DX / 2 west, and Y0 + RR *
# DY, brought into the core; each cell's centre within SPARE_SNAP + 40 um.
set grid_ok [expr {[llength $grid] == 4 && [string is double -strict $snap]}]
foreach value $grid {
  set grid_ok [expr {$grid_ok && [string is double -strict $value]}]
}
set group_table {}
if { !$grid_ok } {
  puts "Placement: SPARE_GRID \"$grid\" and SPARE_SNAP \"$snap\" are not X0 Y0 DX DY and a distance: [verdict 0 "no spare grid"]"
} else {
  lassign $grid x0 y0 dx dy
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set limit [expr {$snap + $snap_margin}]
  set placement_errors {}
  set statuses [dict create]
  set worst 0.0
  set worst_cell none
  dict for {group names} $groups {
    lassign [split $group _] row column
    scan $row %d row
    scan $column %d column
    set anchor_x [expr {min(max($x0 + $column * $dx - ($row % 2 ? $dx / 2.0 : 0.0), $core_x0), $core_x1)}]
    set anchor_y [expr {min(max($y0 + $row * $dy, $core_y0), $core_y1)}]
    set farthest 0.0
    foreach name $names {
      set inst [dict get $spares $name]
      set status [$inst getPlacementStatus]
      dict incr statuses $status
      if { $status ni {FIRM LOCKED FIXED} } {
        lappend placement_errors "$name is $status"
      }
      lassign [center $inst] x y
      set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
      if { $distance > $farthest } {
        set farthest $distance
      }
      if { $distance > $worst } {
        set worst $distance
        set worst_cell $name
      }
      if { $distance > $limit } {
        lappend placement_errors [format "%s at (%.2f, %.2f) is %.1f um from its anchor (%.2f, %.2f)" \
          $name $x $y $distance $anchor_x $anchor_y]
      }
    }
    lappend group_table [format "%s\t%.2f\t%.2f\t%d\t%.2f" $group $anchor_x $anchor_y [llength $names] $farthest]
  }
  set ok [expr {[dict size $spares] > 0 && [llength $placement_errors] == 0}]
  puts [format "Placement: farthest cell %.1f um from its anchor (%s; at most %.1f = SPARE_SNAP %s + %.0f), status %s: %s" \
    $worst $worst_cell $limit $snap $snap_margin [expr {[dict size $statuses] ? [lsort -stride 2 -index 0 $statuses] : "none"}] \
    [verdict $ok [expr {[dict size $spares] ? "[llength $placement_errors] placement errors" : "no spares placed"}]]]
  list_errors $placement_errors
}
if { [info exists ::env(SPARE_TABLE)] } {
  set stream [open $::env(SPARE_TABLE) w]
  puts $stream "group\tanchor_x_um\tanchor_y_um\tcells\tfarthest_um"
  if { [llength $group_table] } {
    puts $stream [join $group_table \n]
  }
  close $stream
}

# SCAN CHAINS
# The flow's description has one flop a line: chain, position, name. The
# hand-off's description (design, clock, chain, segment and flop lines) is
# read as well.
if { ![file readable $chain_file] } {
  puts "Chains: missing file $chain_file: [verdict 0 "missing file $chain_file"]"
} else {
  set stream [open $chain_file r]
  set chain_errors {}
  set entries 0
  set line_number 0
  while { [gets $stream line] >= 0 } {
    incr line_number
    if { [string trim $line] eq "" } {
      continue
    }
    if { [catch { llength $line } words] } {
      lappend chain_errors "line $line_number unparsed: $line"
      continue
    }
    set first [lindex $line 0]
    if { $words == 3 && [string is integer -strict $first] && [string is integer -strict [lindex $line 1]] } {
      set flop [lindex $line 2]
    } elseif { $first eq "flop" && $words in {4 5} } {
      set flop [lindex $line end]
    } elseif { $first in {design clock chain segment} } {
      continue
    } else {
      lappend chain_errors "line $line_number unparsed: $line"
      continue
    }
    incr entries
    set leaf [lindex [split $flop /] end]
    if { [string match spare_* $leaf] || [dict exists $spares $flop] } {
      lappend chain_errors "line $line_number: spare $flop on chain [lindex $line [expr {$first eq "flop" ? 1 : 0}]]"
    }
  }
  close $stream
  set ok [expr {$entries > 0 && [llength $chain_errors] == 0}]
  puts "Chains: $entries flops in $chain_file, [llength $chain_errors] errors (spare on a chain or unparsed line): [verdict $ok [expr {$entries ? "chain file" : "no flops in $chain_file"}]]"
  list_errors $chain_errors
}
set spare_flops [lsearch -all -inline -regexp [dict keys $spares] {_dff_[0-9]+$}]
set loose_flops {}
foreach name $spare_flops {
  foreach pin {SCD SCE Q} {
    if { [dict exists $flagged $name/$pin] } {
      lappend loose_flops $name/$pin
    }
  }
}
set ok [expr {[llength $spare_flops] > 0 && [llength $loose_flops] == 0}]
puts "Spare flops: [llength $spare_flops], [llength $loose_flops] SCD, SCE or Q pins reaching beyond their group's ties (from the ties and outputs above): [verdict $ok [expr {[llength $spare_flops] ? "spare flop scan pins off their ties" : "no spare flops"}]]"
list_errors $loose_flops

# REACH
# Sequential cells less clock gates, spares, memories and partitions
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]] &&
       ![dict exists $spares [plain_name $inst]] } {
    lappend registers [concat [list [plain_name $inst]] [center $inst]]
  }
}
if { [llength $registers] == 0 } {
  puts "Reach: no registers in $level: [verdict 0 "no registers"]"
}
foreach {kind master count} $kinds {
  set points {}
  dict for {name inst} $spares {
    if { [dict get $spare_kind $name] eq $kind } {
      lappend points [center $inst]
    }
  }
  if { [llength $points] == 0 } {
    puts "Reach $kind: no spare $kind: [verdict 0 "no spare $kind"]"
    continue
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set reach 0.0
  set farthest none
  foreach register $registers {
    lassign $register name x y
    set nearest Inf
    foreach point $points {
      lassign $point spare_x spare_y
      set squared [expr {($x - $spare_x) ** 2 + ($y - $spare_y) ** 2}]
      if { $squared < $nearest } {
        set nearest $squared
      }
    }
    if { $nearest > $reach } {
      set reach $nearest
      set farthest $name
    }
  }
  set reach [expr {sqrt($reach)}]
  set ok [expr {$reach <= $reach_limit}]
  puts [format "Reach %s: %.1f um (at most %s) over %d registers, set by %s: %s" $kind $reach $reach_limit \
    [llength $registers] $farthest [verdict $ok [format "reach of %s %.1f um" $kind $reach]]]
}

# NETLIST
# Read here rather than by read_verilog, so that any statement not
# understood fails the check.
if { ![file readable $netlist_file] } {
  puts "Netlist: missing file $netlist_file: [verdict 0 "missing file $netlist_file"]"
  finish
}

set token_pattern {\\\S+|//.*$|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|[][().,;:=#]|\{|\}|\S}
set netlist_errors {}
set vectors [dict create]
set net_pins [dict create]
set aliases {}
set netlist_spares [dict create]
set module_found 0
set statements 0
set instances 0

proc net_bits { tokens } {
  upvar #0 vectors vectors
  set bits {}
  set index 0
  set count [llength $tokens]
  while { $index < $count } {
    set token [lindex $tokens $index]
    if { $token in {"{" "}" ","} } {
      incr index
      continue
    }
    if { [regexp {^[0-9]*'} $token] } {
      lappend bits "constant $token"
      incr index
      continue
    }
    if { ![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token] } {
      error "unexpected $token"
    }
    set name [string trimleft $token \\]
    incr index
    if { [lindex $tokens $index] eq "\[" } {
      if { [lindex $tokens $index+2] eq "\]" } {
        lappend bits "$name\[[lindex $tokens $index+1]\]"
        incr index 3
      } elseif { [lindex $tokens $index+2] eq ":" && [lindex $tokens $index+4] eq "\]" } {
        set from [lindex $tokens $index+1]
        set to [lindex $tokens $index+3]
        set step [expr {$from >= $to ? -1 : 1}]
        for { set bit $from } { $bit != $to + $step } { incr bit $step } {
          lappend bits "$name\[$bit\]"
        }
        incr index 5
      } else {
        error "unexpected select after $name"
      }
    } elseif { [dict exists $vectors $name] } {
      lassign [dict get $vectors $name] from to
      set step [expr {$from >= $to ? -1 : 1}]
      for { set bit $from } { $bit != $to + $step } { incr bit $step } {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

proc parse_statement { tokens } {
  upvar #0 vectors vectors net_pins net_pins aliases aliases netlist_spares netlist_spares level level
  upvar #0 module_found module_found instances instances
  set keyword [lindex $tokens 0]
  switch -- $keyword {
    module {
      if { [lindex $tokens 1] eq $level } {
        set module_found 1
      }
      return
    }
    endmodule {
      return
    }
    input - output - inout - wire - tri - supply0 - supply1 {
      set rest [lrange $tokens 1 end-1]
      set range {}
      if { [lindex $rest 0] eq "\[" } {
        if { [lindex $rest 2] ne ":" || [lindex $rest 4] ne "\]" } {
          error "bad range"
        }
        set range [list [lindex $rest 1] [lindex $rest 3]]
        set rest [lrange $rest 5 end]
      }
      foreach token $rest {
        if { $token eq "," } {
          continue
        }
        if { ![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token] } {
          error "unexpected $token"
        }
        set name [string trimleft $token \\]
        if { $range ne {} } {
          dict set vectors $name $range
        }
        if { $keyword in {input output inout} } {
          foreach bit [net_bits [list $token]] {
            dict lappend net_pins $bit "port $bit"
          }
        }
      }
      return
    }
    assign {
      set equals [lsearch -exact $tokens =]
      if { $equals < 2 || [lindex $tokens end] ne ";" } {
        error "bad assignment"
      }
      set left [net_bits [lrange $tokens 1 $equals-1]]
      set right [net_bits [lrange $tokens $equals+1 end-1]]
      if { [llength $left] != [llength $right] } {
        error "assignment of [llength $right] bits to [llength $left]"
      }
      foreach a $left b $right {
        lappend aliases [list $a $b]
      }
      return
    }
  }

  # Instance: master, instance name, named connections
  set master $keyword
  set index 1
  if { [lindex $tokens $index] eq "#" } {
    set depth 0
    incr index
    while { $index < [llength $tokens] } {
      set token [lindex $tokens $index]
      incr index
      if { $token eq "(" } {
        incr depth
      } elseif { $token eq ")" && [incr depth -1] == 0 } {
        break
      }
    }
  }
  set instance [string trimleft [lindex $tokens $index] \\]
  if { ![regexp {^[A-Za-z_\\]} [lindex $tokens $index]] || [lindex $tokens $index+1] ne "(" } {
    error "not an instance"
  }
  incr index 2
  set pins {}
  while { [lindex $tokens $index] eq "." } {
    set pin [lindex $tokens $index+1]
    if { [lindex $tokens $index+2] ne "(" } {
      error "bad connection of $pin"
    }
    set close [lsearch -exact -start [expr {$index + 3}] $tokens )]
    if { $close < 0 } {
      error "open connection of $pin"
    }
    set bits [net_bits [lrange $tokens $index+3 $close-1]]
    set width [llength $bits]
    set position 0
    foreach bit $bits {
      set name [expr {$width == 1 ? $pin : "$pin\[[expr {$width - 1 - $position}]\]"}]
      if { ![string match "constant *" $bit] } {
        dict lappend net_pins $bit "$instance/$name"
      }
      lappend pins $name $bit
      incr position
    }
    if { $width == 0 } {
      lappend pins $pin {}
    }
    set index [expr {$close + 1}]
    if { [lindex $tokens $index] eq "," } {
      incr index
      if { [lindex $tokens $index] ne "." } {
        error "bad connection list"
      }
    } elseif { [lindex $tokens $index] ne ")" } {
      error "bad connection list"
    }
  }
  if { [lindex $tokens $index] ne ")" || $index != [llength $tokens] - 2 } {
    error "bad connection list"
  }
  incr instances
  if { [string match spare_* $instance] } {
    dict set netlist_spares $instance [list $master $pins]
  }
}

set stream [open $netlist_file r]
set tokens {}
set start 0
set line_number 0
set in_comment 0
while { [gets $stream line] >= 0 } {
  incr line_number
  if { $in_comment } {
    set end [string first "*/" $line]
    if { $end < 0 } {
      continue
    }
    set line [string range $line $end+2 end]
    set in_comment 0
  }
  regsub -all {/\*.*?\*/} $line " " line
  set comment [string first "/*" $line]
  if { $comment >= 0 } {
    set line [string range $line 0 $comment-1]
    set in_comment 1
  }
  foreach token [regexp -all -inline $token_pattern $line] {
    if { [string match //* $token] } {
      continue
    }
    if { [llength $tokens] == 0 } {
      set start $line_number
    }
    lappend tokens $token
    if { $token eq ";" || $token eq "endmodule" } {
      incr statements
      if { [catch { parse_statement $tokens } message] } {
        lappend netlist_errors "line $start unparsed ($message): [string range [join $tokens { }] 0 99]"
      }
      set tokens {}
    }
  }
}
close $stream
if { [llength $tokens] } {
  lappend netlist_errors "line $start unparsed: statement not ended"
}
if { !$module_found } {
  lappend netlist_errors "no module $level"
}

# Nets joined by assignments carry each other's pins.
if { [llength $aliases] } {
  set root [dict create]
  proc find_root { net } {
    upvar #0 root root
    while { [dict exists $root $net] && [dict get $root $net] ne $net } {
      set net [dict get $root $net]
    }
    return $net
  }
  foreach pair $aliases {
    lassign $pair a b
    set a [find_root $a]
    set b [find_root $b]
    if { $a ne $b } {
      dict set root $a $b
    }
  }
  set joined [dict create]
  dict for {net pins} $net_pins {
    dict lappend joined [find_root $net] {*}$pins
  }
  set net_pins $joined
  proc netlist_net { net } {
    return [find_root $net]
  }
} else {
  proc netlist_net { net } {
    return $net
  }
}

set missing {}
dict for {name inst} $spares {
  if { ![dict exists $netlist_spares $name] } {
    lappend missing "$name not in the netlist"
    continue
  }
  set master [lindex [dict get $netlist_spares $name] 0]
  if { $master ne [[$inst getMaster] getName] } {
    lappend missing "$name is $master in the netlist, [[$inst getMaster] getName] in the database"
  }
}
dict for {name entry} $netlist_spares {
  if { ![dict exists $spares $name] } {
    lappend missing "$name in the netlist, not in the database"
  }
}

set mismatches {}
dict for {name inst} $spares {
  if { ![dict exists $netlist_spares $name] } {
    continue
  }
  set pins [lindex [dict get $netlist_spares $name] 1]
  if { [dict get $spare_kind $name] eq "tie" } {
    set iterm [$inst findITerm L_LO]
    set database_pins {}
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      foreach other [[$iterm getNet] getITerms] {
        lappend database_pins "[plain_name [$other getInst]]/[[$other getMTerm] getName]"
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend database_pins "port [$bterm getName]"
      }
    }
    set net [expr {[dict exists $pins L_LO] ? [dict get $pins L_LO] : ""}]
    set netlist_pins [expr {$net ne "" && [dict exists $net_pins [netlist_net $net]] ? [dict get $net_pins [netlist_net $net]] : {}}]
    if { [llength $database_pins] <= 1 && [llength $netlist_pins] <= 1 } {
      continue
    }
    set database_pins [lsort $database_pins]
    set netlist_pins [lsort $netlist_pins]
    if { $database_pins ne $netlist_pins } {
      set only_netlist {}
      foreach pin $netlist_pins {
        if { $pin ni $database_pins } {
          lappend only_netlist $pin
        }
      }
      set only_database {}
      foreach pin $database_pins {
        if { $pin ni $netlist_pins } {
          lappend only_database $pin
        }
      }
      lappend mismatches "$name/L_LO: netlist only [expr {[llength $only_netlist] ? $only_netlist : {none}}], database only [expr {[llength $only_database] ? $only_database : {none}}]"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] } {
      set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      if { $net eq "" || [string match "constant *" $net] } {
        lappend mismatches "$name/$pin input not tied in the netlist: [expr {$net eq "" ? {no net} : $net}]"
      }
    } elseif { [$iterm isOutputSignal] && [dict exists $pins $pin] && [dict get $pins $pin] ne "" } {
      set net [netlist_net [dict get $pins $pin]]
      set others [expr {[dict exists $net_pins $net] ? [llength [dict get $net_pins $net]] - 1 : 0}]
      if { $others > 0 } {
        lappend mismatches "$name/$pin output loaded in the netlist: net $net has $others other pins"
      }
    }
  }
}

set ok [expr {[llength $netlist_errors] == 0}]
puts "Netlist: $netlist_file, $line_number lines, $statements statements, $instances instances, [llength $netlist_errors] unparsed: [verdict $ok "netlist unparsed"]"
list_errors $netlist_errors
set ok [expr {[dict size $spares] > 0 && [llength $missing] == 0}]
puts "Netlist spares: [dict size $netlist_spares] in the netlist, [dict size $spares] in the database, [llength $missing] differences in names or masters: [verdict $ok "netlist spares differ"]"
list_errors $missing
set ok [expr {[dict size $spares] > 0 && [llength $mismatches] == 0}]
puts "Netlist ties: tie nets and spare inputs and outputs against the database, [llength $mismatches] differences: [verdict $ok "netlist ties differ"]"
list_errors $mismatches

finish
