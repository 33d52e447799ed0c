read_db $::env(RESULTS_DIR)/6_final.odb

# PIN ORDER
# One line a signal pin, west to east along the north edge: name, layer and
# the centre of its shape in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set file [open $::env(PINS_OUT) w]
foreach pin [lsort -real -index 2 $pins] {
  puts $file [format "%-24s %-10s %10.3f %10.3f" {*}$pin]
}
close $file
puts "Pins written: [llength $pins]"
