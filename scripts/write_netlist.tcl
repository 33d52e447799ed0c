read_db $::env(NETLIST_ODB)

# The netlist keeps the antenna diodes, since the parasitics name their
# pins. Cells without a signal pin (filler, taps) are left out.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
set physical {}
foreach master [dict keys $masters] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Netlist written without [join [lsort $physical] {, }]"
