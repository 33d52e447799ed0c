source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $report]

# Placed setup slack may fall short of the period by at most 5%, which the
# clock tree and extraction are expected to win back.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set limit [expr {-0.05 * $period}]
set slack [sta::worst_slack_cmd max]
if { $slack < $limit * 1e-9 } {
  puts [format "PLACED TIMING FAIL: worst setup slack %.3f ns, limit %.3f ns" [expr {$slack * 1e9}] $limit]
  exit 1
}
puts [format "PLACED TIMING PASS: worst setup slack %.3f ns, limit %.3f ns" [expr {$slack * 1e9}] $limit]
