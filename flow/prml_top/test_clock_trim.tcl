# TEST CLOCK TRIM
# scan_top's delay line ahead of the fabric mux's test input is set at the
# tree step on placement estimates. In run top-31 the extraction then put
# the fabric's registers 0.159 ns before the top's other registers in test
# mode, where the tree step had left them 0.020 ns early. Here, in a test
# pass at the slow corner, the line's buffers are resized one at a time
# while a size brings the two register means nearer on the extraction. A
# resize keeps every net's pins, so the extraction stays valid. The fabric
# and the other registers are all the top's, so no flat reading is needed.
set block [ord::get_db_block]
set fabric_mux [$block findInst u_fabric_clock_mux.u_cell]
if { $fabric_mux eq "NULL" } {
  error "Test clock trim: no fabric clock mux"
}

proc fabric_register_names { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm GCLK]
    if { $out eq "NULL" } {
      set out [$inst findITerm X]
    }
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL" } {
      lappend found "[$inst getName]/CLK"
    } elseif { $out ne "NULL" && [$out getNet] ne "NULL" } {
      lappend found {*}[fabric_register_names [$out getNet]]
    }
  }
  return $found
}

set corner $::env(CORNERS)
set fabric_names [fabric_register_names [[$fabric_mux findITerm X] getNet]]
set fabric_pins {}
foreach name $fabric_names {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "Test clock trim: no timing pin $name"
  }
  lappend fabric_pins $pin
}
lassign [::clock_arrival::measure [sta::find_clock scan_top]] name registers means
set sum 0.0
set count 0
dict for {pin corners} $registers {
  if { [lsearch -exact $fabric_pins $pin] < 0 } {
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
}
if { $count == 0 || [llength $fabric_pins] == 0 } {
  error "Test clock trim: $count sample and [llength $fabric_pins] fabric registers on scan_top"
}
set sample_mean [sta::time_sta_ui [expr {$sum / $count}]]

proc fabric_offset {} {
  upvar #0 fabric_pins pins corner corner sample_mean sample_mean
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] scan_top $corner]}]
  }
  return [expr {[sta::time_sta_ui [expr {$sum / [llength $pins]}]] - $sample_mean}]
}

set line {}
foreach inst [$block getInsts] {
  if { [string match test_clock_delay_* [$inst getName]] } {
    lappend line $inst
  }
}
set offset [fabric_offset]
set start $offset
set changes {}
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
for { set step 0 } { $step < 10 && [llength $line] > 0 } { incr step } {
  set best ""
  set best_offset $offset
  foreach candidate $line {
    set own [[$candidate getMaster] getName]
    foreach size $sizes {
      if { $size eq $own } {
        continue
      }
      $candidate swapMaster [[ord::get_db] findMaster $size]
      set trial [fabric_offset]
      $candidate swapMaster [[ord::get_db] findMaster $own]
      if { abs($trial) < abs($best_offset) - 0.003 } {
        set best [list $candidate $size]
        set best_offset $trial
      }
    }
  }
  if { $best eq "" } {
    break
  }
  lassign $best candidate size
  lappend changes "[$candidate getName] [[$candidate getMaster] getName] to $size"
  $candidate swapMaster [[ord::get_db] findMaster $size]
  set offset [fabric_offset]
}
puts [format "Test clock trim: %d fabric registers %+.3f ns from the other %d registers' mean on scan_top (%s), now %+.3f after %s" \
  [llength $fabric_pins] $start $count $corner $offset [expr {[llength $changes] ? [join $changes {, }] : "no change"}]]
