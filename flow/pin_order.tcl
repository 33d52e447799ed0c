# Ports in the order of a table in the interface note, each bus bit 0 first.
proc interface_port_order { document section } {
  set file [open $document r]
  set lines [split [read $file] "\n"]
  close $file

  set start [lsearch -exact $lines $section]
  if { $start < 0 } {
    error "section '$section' not found in $document"
  }
  set names {}
  for { set i [expr {$start + 2}] } { $i < [llength $lines] } { incr i } {
    set line [lindex $lines $i]
    if { [regexp {^-+$} [lindex $lines [expr {$i + 1}]]] } {
      break
    }
    if { [regexp {^\s*\* - (.*)$} $line -> cell] } {
      foreach {- name} [regexp -all -inline {``([A-Za-z_][A-Za-z0-9_]*)(?:\[[^]]*\])?``} $cell] {
        lappend names $name
      }
    }
  }
  return $names
}

proc bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

# Block terminals (not supplies) in document order.
proc ordered_block_pins { document section } {
  set block [ord::get_db_block]
  set by_port [dict create]
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} port
    dict lappend by_port $port $name
  }

  set ordered {}
  foreach port [interface_port_order $document $section] {
    if { ![dict exists $by_port $port] } {
      error "port $port of the interface note is not in the design"
    }
    set bits [lsort -command compare_bits [dict get $by_port $port]]
    lappend ordered {*}$bits
    dict unset by_port $port
  }
  if { [dict size $by_port] > 0 } {
    error "design ports missing from the interface note: [dict keys $by_port]"
  }
  return $ordered
}

proc compare_bits { a b } {
  return [expr {[bit_index $a] - [bit_index $b]}]
}
