# TEST-MODE NETS
# Func mode holds the mode pins constant, and design repair skips constant
# nets, which left 7 ns of slew on nets that carry the scan clocks and
# enables in test. Design rules hold in every mode, so design repair runs
# again with the mode pins free.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if { $value in {0 1} } {
    lappend held $port $value
    unset_case_analysis $port
  }
}
repair_design_helper
foreach {port value} $held {
  set_case_analysis $value $port
}

# SETUP REPAIR AT PLACEMENT
# The flow repairs setup first after the clock tree. We repair once here too,
# with ideal clocks, so the placed timing shows the logic and not an
# unrepaired buffer tree. Rebuffering strung a chain of 14 sg13g2_buf_1 into
# a side path of the top, so it is left out.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -skip_buffering
