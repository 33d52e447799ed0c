# DESKEW BUFFER CLOCKS
# The tree builder puts the deskew buffers on the partitions' macro tree, and
# in run top-8 it clocked them 0.71 ns after their read registers. Their clock
# pins are taken off the tree here and tapped from the registers' tree once
# it is built.
set ::deskew_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::deskew_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Deskew clocks: [llength $::deskew_clock_pins] pins taken off the tree"
