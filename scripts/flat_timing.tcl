source scripts/flat_session.tcl

set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
file mkdir $reports
set report $reports/flat_${mode}_$corner.rpt

set failures [unannotated_nets]
if {$failures} {
    puts "FAIL $failures loaded nets have no parasitics"
}

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $mode $corner $setup $setup_tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
puts "paths in $report"

if {$setup < 0} {
    puts "FAIL setup slack is negative"
    incr failures
}
if {$hold < 0} {
    puts "FAIL hold slack is negative"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS flat timing in $mode at $corner"
