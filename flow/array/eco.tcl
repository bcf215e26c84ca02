source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/array/setup.tcl
set_thread_count 4

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$::env(ECO_BASE).odb
set ::clock_tree_built 1
read_constraints $sdc_files
set_kit_parasitics
set_kit_dont_use
estimate_parasitics -placement

foreach patch [lsort [glob -nocomplain eco/array/*.tcl]] {
    source $patch
}

detailed_placement
check_placement
estimate_parasitics -placement
report_stage eco
write_db $build/eco.odb
