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

# FUNCTIONAL CLOCKS
if {!$test} {
    create_clock -name clk_sample -period 8.696 [get_ports clk_sample]
    create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
    set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]
    set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
    set_clock_uncertainty -hold 0.05 [get_clocks {clk_sample clk_fabric}]
}

# SCAN CLOCKS
# Each domain clock is created on its gate's output. A domain that pulses on
# phase k of the five-cycle frame does so on the clk_scan edge that closes
# the phase, master edge 2k+3 counted from the edge that opens phase 0.
if {$test} {
    create_clock -name clk_scan -period 8.0 [get_ports clk_scan]

    if {$mode eq "shift"} {
        set phases {scan_top 0 scan_part3 1 scan_part2 2 scan_part1 3 scan_part0 4}
    } else {
        set phases {scan_top 2 scan_part3 2 scan_part2 2 scan_part1 2 scan_part0 2}
    }
    set gates {
        scan_top   {u_scan_clock.u_top_gate.u_cell/GCLK}
        scan_part0 {u_scan_clock.part\[0\].u_gate.u_cell/GCLK}
        scan_part1 {u_scan_clock.part\[1\].u_gate.u_cell/GCLK}
        scan_part2 {u_scan_clock.part\[2\].u_gate.u_cell/GCLK}
        scan_part3 {u_scan_clock.part\[3\].u_gate.u_cell/GCLK}
    }
    foreach {name phase} $phases {
        set rise [expr {2 * $phase + 3}]
        create_generated_clock -name $name -source [get_ports clk_scan] \
            -edges [list $rise [expr {$rise + 1}] [expr {$rise + 10}]] \
            [get_pins [dict get $gates $name]]
    }

    set_clock_uncertainty -setup 0.24 [all_clocks]
    set_clock_uncertainty -hold 0.05 [all_clocks]
}

# The capture waveform launches every domain on phase 2, but a domain's flops
# last changed on its shift edge of the frame before, and shift again one
# frame after the capture. A domain that shifts on phase k thus has
# 40 + 8 * (2 - k) ns from its shift to the capture and 40 + 8 * (k - 2) ns
# from the capture to its next shift, down to 24 ns. A multicycle cannot
# shorten a path, and no set_max_delay may exceed 5 ns here, so setup
# uncertainty between each pair of domains takes up what the 40 ns capture
# period overstates.
if {$mode eq "capture"} {
    set shift_phase {scan_top 0 scan_part3 1 scan_part2 2 scan_part1 3 scan_part0 4}
    foreach {launch from} $shift_phase {
        foreach {capture to} $shift_phase {
            set early [expr {8.0 * max($from - 2, 2 - $to)}]
            if {$early > 0} {
                set_clock_uncertainty -setup [expr {$early + 0.24}] \
                    -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE PINS
# test_mode is static. It selects the clock muxes and releases the resets.
# Held in every mode, it leaves no timed path into its synchronizer on
# clk_scan, which therefore needs no bound.
if {$test} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# scan_en is low outside test mode and high for a run of shift frames. In
# capture it is taken at each frame start, so it stays timed there.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$test && !$flow} {
    set_case_analysis 0 [get_ports scan_en]
}

# bist_mode is held while BIST runs and in test mode. Its rise from func is
# timed as an asynchronous input below.
if {$mode eq "bist"} {
    set_case_analysis 1 [get_ports bist_mode]
} elseif {$test} {
    set_case_analysis 0 [get_ports bist_mode]
}

# Outside test mode test_mode holds the phase counter and the scan enable in
# reset, so clk_scan is held still and their flops stay untimed.
if {!$test} {
    set_case_analysis 0 [get_ports clk_scan]
}

# The registered scan enable stays high through every shift frame. It
# changes only in capture frames, where its paths are timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_pins {u_scan_clock.enable_q*/Q}]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_inputs [get_ports {scan_in* scan_bypass*}]
set scan_outputs [get_ports scan_out*]

if {!$test} {
    set sample [at_mean_arrival clk_sample]
    set fabric [at_mean_arrival clk_fabric]

    # The flow repairs hold at the sample inputs against the whole block's
    # mean clock arrival, which its tree step finds earlier than the top's.
    set sample_hold 0.0
    if {$flow && [info exists ::sample_hold_offset]} {
        set sample_hold [expr {-$::sample_hold_offset}]
    }

    # Front end and servo
    set_input_delay {*}$sample -max 3.7 [get_ports {fe_sample* fe_dropout*}]
    set_input_delay {*}$sample -min $sample_hold [get_ports {fe_sample* fe_dropout*}]
    set_input_delay {*}$sample -max 4.6 [get_ports {servo_bin* servo_valid}]
    set_input_delay {*}$sample -min $sample_hold [get_ports {servo_bin* servo_valid}]

    # Formatter
    set_input_delay {*}$sample -max 4.2 [get_ports fmt_ready]
    set_input_delay {*}$sample -min $sample_hold [get_ports fmt_ready]
    set_output_delay {*}$sample -max 4.2 [get_ports {fmt_data* fmt_erasure* fmt_channel* fmt_valid}]
    set_output_delay {*}$sample -min 0.0 [get_ports {fmt_data* fmt_erasure* fmt_channel* fmt_valid}]

    # BIST status
    set_output_delay {*}$sample -max 3.2 [get_ports {bist_done bist_fail}]
    set_output_delay {*}$sample -min 0.0 [get_ports {bist_done bist_fail}]

    # AHB-Lite, with its bus reset, which the fabric releases on a clock edge
    set ahb_inputs [get_ports {rst_fabric_n hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
    set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
    set_input_delay {*}$fabric -max 5.0 $ahb_inputs
    set_input_delay {*}$fabric -min 0.0 $ahb_inputs
    set_output_delay {*}$fabric -max 5.0 $ahb_outputs
    set_output_delay {*}$fabric -min 0.0 $ahb_outputs

    # Scan chains
    # The chains carry no data outside test mode, although the bypass flops
    # and the partitions' chain flops still run on clk_sample. Paths from and
    # to the chain ports are cut, and the delays keep the ports constrained.
    set_input_delay {*}$sample -max 3.2 $scan_inputs
    set_input_delay {*}$sample -min 0.0 $scan_inputs
    set_output_delay {*}$sample -max 3.2 $scan_outputs
    set_output_delay {*}$sample -min 0.0 $scan_outputs
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
} else {
    # Every port is timed with 3.2 ns each way in test mode, counted from the
    # mean arrival of the domain clock whose registers it meets. The domain
    # clocks arrive about 3 ns after clk_scan's own registers, behind their
    # gates and clock muxes, so a budget counted from clk_scan would ask the
    # tester for that much hold on every port.
    set scan [at_mean_arrival clk_scan]
    set top [at_mean_arrival scan_top]
    set clock_ports [get_ports {clk_sample clk_fabric clk_scan}]
    set held_ports [get_ports {test_mode bist_mode}]
    set scan_ports [get_ports {scan_en scan_in* scan_bypass* scan_out* scan_phase}]
    set inputs {}
    foreach port [all_inputs] {
        if {$port ni $clock_ports && $port ni $held_ports && $port ni $scan_ports} {
            lappend inputs $port
        }
    }
    # The flow's test-mode hold repair asks these inputs for more hold than
    # the budget, because the routed clock reached the AHB registers up to
    # 0.11 ns later than the placement estimate in run top-22.
    set test_hold 0.0
    if {[info exists ::test_input_hold_margin]} {
        set test_hold [expr {-$::test_input_hold_margin}]
    }
    set_input_delay {*}$top -max 3.2 $inputs
    set_input_delay {*}$top -min $test_hold $inputs
    set outputs {}
    foreach port [all_outputs] {
        if {$port ni $scan_ports} {
            lappend outputs $port
        }
    }
    set_output_delay {*}$top -max 3.2 $outputs
    set_output_delay {*}$top -min 0.0 $outputs

    # Chain ports
    # scan_in enters partition 0's segment and bypass registers. Bypass
    # select p steers the hop into the next domain, partition p + 1 or the
    # top. scan_out leaves the top's segment, and scan_phase the counter.
    set chain [at_mean_arrival scan_part0]
    set_input_delay {*}$chain -max 3.2 [get_ports scan_in*]
    set_input_delay {*}$chain -min 0.0 [get_ports scan_in*]
    set next_domain {0 scan_part1 1 scan_part2 2 scan_part3 3 scan_top}
    foreach {bit domain} $next_domain {
        set steered [at_mean_arrival $domain]
        set_input_delay {*}$steered -max 3.2 [get_ports "scan_bypass\[$bit\]"]
        set_input_delay {*}$steered -min 0.0 [get_ports "scan_bypass\[$bit\]"]
    }
    set_output_delay {*}$top -max 3.2 [get_ports scan_out*]
    set_output_delay {*}$top -min 0.0 [get_ports scan_out*]
    set_output_delay {*}$scan -max 3.2 [get_ports scan_phase]
    set_output_delay {*}$scan -min 0.0 [get_ports scan_phase]
    if {$mode eq "capture"} {
        set_input_delay {*}$scan -max 3.2 [get_ports scan_en]
        set_input_delay {*}$scan -min 0.0 [get_ports scan_en]
    }

}

# CROSSINGS AND ASYNCHRONOUS INPUTS
# The AHB handshake between clk_fabric and clk_sample passes level signals
# through two-stage synchronizers and holds address, data and response
# stable while they cross. Each path is bounded so that the held words
# settle before the synchronized strobe is acted on.
if {!$test} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
    set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
}

# rst_sample_n is asserted at any time and released through a synchronizer.
# bist_mode comes from the test controller with no clock and passes a
# two-stage synchronizer in clk_sample. Both are bounded from the pin and
# have no hold check. In test mode the tester holds rst_sample_n with the
# other inputs and the resets are held inactive, so there it is timed as
# one of them.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports bist_mode]
set_false_path -hold -from [get_ports bist_mode]
if {!$test} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_sample_n]
    set_false_path -hold -from [get_ports rst_sample_n]
}

# In shift mode the registered scan enable holds every chain flop's SCE at
# 1, so each takes its scan input, and the partitions' functional outputs
# reach only the D inputs of the top's chain flops. The library times D
# whatever SCE is, so paths from those outputs are cut in shift.
if {$mode eq "shift"} {
    set functional_outputs {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == prml_part" *] -filter "direction == output"] {
        if {![string match */scan_out* [get_full_name $pin]]} {
            lappend functional_outputs $pin
        }
    }
    set_false_path -through $functional_outputs
}

# SCAN ENABLE
# The registered scan enable falls on the edge that closes phase 0 and is
# next sampled by the capture on phase 2, and rises on the edge that closes
# phase 3 ahead of the top's shift on phase 0. Both leave 16 ns, two
# clk_scan periods, so setup moves back one launch edge. The enable never
# changes on the capture edge itself, and its next change comes one period
# after it, so hold is checked against that later launch edge. Without it
# the check fell on the capture edge and asked the enable to outlast the
# domain trees' 4 ns of insertion delay. The enable reaches the domains only
# once the flow has put in the scan flops, and the exception is set from then
# on.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {$mode eq "capture" && [llength $scan_flops]} {
    set enable [get_cells {u_scan_clock.enable_q*}]
    set domains [get_clocks {scan_top scan_part*}]
    set_multicycle_path 2 -setup -start -from $enable -to $domains
    set_multicycle_path 2 -hold -start -from $enable -to $domains
}
