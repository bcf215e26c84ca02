source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $::env(DATABASE)
read_constraints $sdc_files
set_kit_parasitics
estimate_parasitics -placement

set misses [check_constrained]
incr misses [check_macros]
incr misses [check_supplies $::env(LEGAL)]
puts [format "check: slow wns %.3f ns, fast hold %.3f ns" \
    [sta::time_sta_ui [worst_slack slow max]] [sta::time_sta_ui [worst_slack fast min]]]
if {$misses} {
    puts "check: $misses failures"
    exit 1
}
