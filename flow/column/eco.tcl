source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 8

set input 5_3_post
set output 5_4_eco
read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$input.odb

# Extraction changes the router's wires, so it runs in a session of its own.
if {$::env(STEP) eq "extract"} {
    extract_corner_parasitics $build/$input
    exit
}

# the last repair on the extracted wires, as after routing
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
# the SDC's port delays follow the clock arrival on the extracted wires, and its port loads
# are timed only once the parasitics are read again after it
read_corner_parasitics $build/$input
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
read_corner_parasitics $build/$input
report_stage ${input}_extracted
foreach clock $tree_clocks {
    report_clock_tree $clock slow
    report_clock_tree $clock fast
}

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Extraction leaves a few gated leaves early (the context shadow words). A leaf more than one
# buffer delay below the 98th percentile of the leaf means gets one buffer, so none overshoots.
set trim_window 0.16
set leaves [leaf_arrivals core_clk slow]
set means [lsort -real [lmap {net members} $leaves {mean_of $members}]]
set target [lindex $means [expr {int(0.98 * [llength $means])}]]
set trimmed [delay_early_leaves $leaves $target $trim_window sg13g2_buf_4 clock_trim]
puts [format "trim: %d leaves more than %.2f ns below %.3f ns got a buffer" $trimmed $trim_window $target]
# the port budgets follow the mean register arrival
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $post_setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $post_hold_margin
detailed_placement

set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "post-route repair: %d nets routed again" [dict size $nets]]
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
}
check_antennas

estimate_parasitics -placement
report_stage $output
write_db $build/$output.odb
