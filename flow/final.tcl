source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 8

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$::env(SOURCE).odb

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_corner_parasitics $build/final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_corner_parasitics $build/final
read_constraints $sdc_files
# the SDC sets the port loads, which are timed only once the parasitics are read again
read_corner_parasitics $build/final
report_stage 6_final
foreach {clock} $tree_clocks {
    report_clock_tree $clock slow
    report_clock_tree $clock fast
}
