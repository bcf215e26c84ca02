source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 4

read_kit_lefs
read_corners $corners
read_db $build/$::env(ECO_BASE).odb
set ::clock_tree_built 1
read_constraints $sdc_files
set_kit_parasitics
set_kit_dont_use
estimate_parasitics -placement

foreach patch [lsort [glob -nocomplain eco/column/*.tcl]] {
    source $patch
}

detailed_placement
check_placement
estimate_parasitics -placement
report_stage eco
write_db $build/eco.odb
