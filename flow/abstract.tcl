source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
read_kit_lefs
if {$view eq "lef"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
    exit
}

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
read_corners [list $view]
read_db $build/final.odb
# the corner's extraction, with its capacitance spread
extract_corner_parasitics $build/abstract_$view
read_corner_parasitics $build/abstract_$view
set_propagated_clock [all_clocks]
set ::ideal_drive 1
set ::clock_tree_built 1
read_constraints $sdc_files
read_corner_parasitics $build/abstract_$view
# the mean register latency, which the array's tree matches its own registers to
lassign [report_clock_tree core_clk $view] earliest latest mean
set handle [open $build/${design}_$view.latency w]
puts $handle [format %.4f $mean]
close $handle
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
file delete $build/abstract_${view}_$view.spef
