define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(MODE_SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(MODE_SDC_ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(MODE_SDC_SPEF)_$corner.spef
}

# CONSTRAINTS
# The project's SDC takes its mode from PRML_MODE and counts the port
# budgets from the registers' mean clock arrival over the built tree. With
# all three corners in the session, the reference pin is the register
# nearest that mean at every corner, and write_sdc gives it by name.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_IN)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)

set file [open $::env(MODE_SDC_OUT) r]
set text [read $file]
close $file
if { [regexp -line {^\s*source\s} $text] || [string first ::env $text] >= 0 } {
  error "$::env(MODE_SDC_OUT) still sources a file or reads the environment"
}
puts "SDC written for $::env(PRML_MODE): [llength [split $text \n]] lines"
