# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Supply enters from the south, so TopMetal2 runs north-south over the whole
# die and TopMetal1 east-west in the strip, each against its preferred
# direction. pdngen lays straps in the preferred direction, so both are
# turned for the grid and restored once the flow has run pdngen.
[[ord::get_db_tech] findLayer TopMetal1] setDirection HORIZONTAL
[[ord::get_db_tech] findLayer TopMetal2] setDirection VERTICAL

# CORE GRID
# Nearly all of the top's current runs north over the partitions to the
# strip, so the TopMetal2 straps carry it the whole height of the die. Run
# top-8 dropped 2.0% through 4 um straps at a 100.8 um pitch. Straps of
# 12 um at 50.4 um give six times the conductance and 48% TopMetal2
# density, inside the kit's 25 to 70%. Being wider than 5 um, they keep
# 13.2 um apart, over the 5 um that TM2.bR asks.
set pitch 50.4
set offset 15.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch $pitch -offset 12.0 -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch $pitch -offset $offset -spacing 5.0
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch $pitch -offset 10.0 -spacing 13.2 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells prml_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# DESKEW BUFFERS
# Metal5 straps across the Metal4 supply pins, under the strip's TopMetal1
# straps, with each buffer's offset lining the two up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  define_pdn_grid -name $name -macro -instances "^[string map {. \\. [ \\[ ] \\]} $name]\$" -halo 2.0
  add_pdn_stripe -grid $name -layer Metal5 -width 3.0 -pitch $pitch -offset $macro_offset -spacing 7.0
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
