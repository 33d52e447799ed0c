# The mode comes from PRML_MODE (func, bist, capture or shift). A session
# that sets nothing, such as the flow's, gets func with the scan enable left
# free, so that the shift paths between chain flops get hold repair.
set mode func
set flow 1
if {[info exists ::env(PRML_MODE)] && $::env(PRML_MODE) ne ""} {
    set mode $::env(PRML_MODE)
    set flow 0
}
if {$mode ni {func bist capture shift}} {
    error "PRML_MODE is $mode, not one of func, bist, capture, shift"
}
set test [expr {$mode in {capture shift}}]

# CLOCK
if {$test} {
    create_clock -name clk -period 40.0 [get_ports clk]
    set_clock_uncertainty -setup 0.24 [get_clocks clk]
} else {
    create_clock -name clk -period 8.696 [get_ports clk]
    set_clock_uncertainty -setup 0.25 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The capture waveform puts every pulse on phase 2, but partition 0 shifts on
# phase 4 and captures on phase 2 of the next frame, 24 ns later, and
# partition 3 captures on phase 2 and shifts again on phase 1, 32 ns later.
# The partition is built once for all four places, so 16 ns more setup
# uncertainty holds every path, ports included, to the shorter of the two.
if {$mode eq "capture"} {
    set_clock_uncertainty -setup 16.24 [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE PINS
# test_mode is static, low in func and bist and high in capture and shift.
if {$test} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# The scan enable is low outside test mode and stays high through a shift
# frame. It falls and rises inside a capture frame, so it stays timed there.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$test && !$flow} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set inputs [get_ports {rst_n smp_* srv_bin* srv_valid tbl_req tbl_write tbl_addr* tbl_wdata* cfg_* dec_credit bist_run scan_in*}]
set outputs [get_ports {srv_drop tbl_ack tbl_rdata* dec_data* dec_erasure* dec_channel* dec_valid dec_lost run bist_done bist_fail scan_out*}]
if {$mode eq "capture" || $flow} {
    lappend inputs {*}[get_ports scan_en]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 $outputs

# PORT BUDGETS
# Data ports are registered on both sides, so a path across the boundary runs
# from a register in one level to a register in the other. Each level gets
# half of the period less the setup uncertainty, (8.696 - 0.25) / 2 = 4.2 ns,
# in func and bist.
#
# Both levels get 12 ns in test mode. In capture the extra uncertainty leaves
# a 24 ns window, and each side gets half of it. In shift a chain hop has
# 32 ns, because the receiving domain shifts 8 ns before the sending one, and
# the 12 ns are that offset plus 4 ns of wire in the top. scan_en changes
# 16 ns before a capture, so 12 ns against the 24 ns window again leave 4 ns
# for the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$test} {
    set budget 12.0
} else {
    set budget 4.2
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
