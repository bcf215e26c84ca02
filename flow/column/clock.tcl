source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 4

read_kit_lefs
read_corners $corners
read_db $build/3_place.odb
read_constraints $sdc_files
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The Liberty fanout limit of 8 binds the tree as well, so leaves are clustered by eight.
# The tree gets no wider rule, because repair after the tree has stopped on it (ODB-0445).
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
report_clock_tree core_clk slow

# The registers of each early leaf get a buffer of their own, a round at a time, until every
# leaf's mean arrival is within the window below the latest, because the tree builder leaves
# gated and far branches apart by up to 0.4 ns.
set leaves [leaf_arrivals core_clk slow]
set latest [tcl::mathfunc::max {*}[lmap {net members} $leaves {mean_of $members}]]
set added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set early [delay_early_leaves $leaves $latest $clock_balance_window $clock_balance_cell clock_delay_$round]
    incr added $early
    if {!$early} break
    estimate_parasitics -placement
    set leaves [leaf_arrivals core_clk slow]
}
puts [format "clock: %d balance buffers, leaves within %.2f ns below %.3f ns" $added $clock_balance_window $latest]
estimate_parasitics -placement
report_clock_tree core_clk slow

# The port budgets count from the mean register arrival, so the SDC is read again on the
# built and balanced tree, with its wires estimated.
set ::clock_tree_built 1
read_constraints $sdc_files
# The scan enable is left free here, so that hold is repaired on the shift paths as well.
unset_case_analysis [get_ports scan_en]

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree core_clk slow
report_clock_tree core_clk fast
write_db $build/4_cts.odb
