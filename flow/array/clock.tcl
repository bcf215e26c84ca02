source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/array/setup.tcl
set_thread_count 4

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/3_place.odb
read_constraints $sdc_files
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# The Liberty fanout limit of 8 binds the tree as well, so leaves are clustered by eight.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150
set_propagated_clock [all_clocks]

# The port budgets count from the mean register arrival, so the SDC is read again on the built tree.
set ::clock_tree_built 1
read_constraints $sdc_files
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_db $build/4_cts.odb
