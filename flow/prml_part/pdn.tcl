# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 runs east-west here, across the top level's upright TopMetal2.
# pdngen lays straps in the layer's preferred direction, so the direction is
# turned for the grid and restored once the flow has run pdngen.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
$top_layer setDirection HORIZONTAL

# CORE GRID
set pitch 50.4
set offset 15.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# The SRAM grids' Metal5 straps run the whole core width under TopMetal1,
# with TopVia1 cuts every 0.84 um from the core's centre. The core's Metal4
# straps drop their own TopVia1 stacks into the same straps, so both straps
# of each pair sit on that cut grid; cuts that overlapped by 0.08 to 0.12 um
# broke the TopVia1 width and space rules.
set cut_pitch 0.84
set strap_width 1.84
set strap_spacing [expr {7 * $cut_pitch - $strap_width}]
set centre [expr {($core_lx + $core_ux) / 2.0}]
set shift [expr {fmod($core_lx + 12.0 - $centre, $cut_pitch)}]
set strap_offset [expr {12.0 - $shift}]
if { $shift > $cut_pitch / 2.0 } {
  set strap_offset [expr {$strap_offset + $cut_pitch}]
} elseif { $shift < -$cut_pitch / 2.0 } {
  set strap_offset [expr {$strap_offset - $cut_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $pitch -offset $strap_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch $pitch -offset $offset -spacing 5.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal1}

# SRAM GRIDS
# The SRAM supply pins run north-south on Metal4. Metal5 straps cross them
# and lie under the TopMetal1 straps, which they join along their length.
# Macro straps count from the macro's edge, so each SRAM gets the offset
# that lines its straps up with the core's. pdngen then draws them as long
# as the TopMetal1 strap above, so they are kept narrow to leave Metal5 to
# the signals.
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set macro_ly [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set macro_offset [expr {fmod($core_ly + $offset - $macro_ly, $pitch)}]
  if { $macro_offset < 0 } {
    set macro_offset [expr {$macro_offset + $pitch}]
  }
  define_pdn_grid -name $name -macro -instances "^[string map {. \\.} $name]\$" -halo 2.0
  add_pdn_stripe -grid $name -layer Metal5 -width 3.0 -pitch $pitch -offset $macro_offset -spacing 7.0
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
