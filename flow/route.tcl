source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 8

set step $::env(STEP)
array set inputs {global 4_cts detail 5_1_grt}
array set outputs {global 5_1_grt detail 5_2_route}

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$inputs($step).odb
set_propagated_clock [all_clocks]
set_kit_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# An incremental routing round: cells that repair or balancing added are legalized and their nets routed.
# The incremental router has no rip-up of other nets. After the hold buffers at global routing on
# the build of 3547c5d it stopped with overflow (GRT-0116), where the full route of the same
# design, 14 s, had none, so overflow left by the incremental round gets a full route of every
# net, with the congestion iterations and report of the first.
proc reroute_changes {} {
    global reports
    global_route -start_incremental
    detailed_placement
    if {[catch {global_route -end_incremental} message]} {
        puts "route: incremental routing left overflow ($message), so every net is routed again"
        incr ::full_reroutes
        global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_$::full_reroutes.rpt -verbose
    }
    estimate_parasitics -global_routing
}
set full_reroutes 0

switch $step {
    global {
        # Metal2 carries most pin access, so it keeps the most room, which halves detailed routing.
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
        estimate_parasitics -global_routing
        report_stage 5_1_grt_routed
        foreach clock $tree_clocks {
            report_clock_tree $clock slow
        }

        # The routed clock wires spread the leaves wider than the placement estimate that the tree
        # was balanced on (0.15 ns there, 0.38 ns here on the first full pass). Early leaves get a
        # buffer a round, measured again on the routed estimate after each round, up to the
        # given percentile of the leaf means, so that a single late leaf does not set the goal.
        if {[info exists route_balance_rounds] && $route_balance_rounds > 0} {
            # the legalizer's grid must exist before insert_buffer places a cell (SIGFPE otherwise)
            detailed_placement
            set leaves [leaf_arrivals core_clk slow]
            set means [lsort -real [lmap {net members} $leaves {mean_of $members}]]
            set target [lindex $means [expr {int($route_balance_percentile * [llength $means])}]]
            set added 0
            for {set round 0} {$round < $route_balance_rounds} {incr round} {
                set early [delay_early_leaves $leaves $target $route_balance_window $route_balance_cell clock_route_$round]
                incr added $early
                if {!$early} break
                reroute_changes
                set leaves [leaf_arrivals core_clk slow]
            }
            puts [format "route balance: %d buffers, leaves within %.2f ns below %.3f ns" $added $route_balance_window $target]
            report_clock_tree core_clk slow
            # the port budgets follow the mean register arrival
            read_constraints $sdc_files
            unset_case_analysis [get_ports scan_en]
        }

        # repair on the routed estimate, with a margin for what extraction adds
        repair_design -slew_margin 15 -cap_margin 15
        reroute_changes
        repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_gate_cloning
        puts "route: [remove_buffer_chains 4] buffers in chains removed"
        estimate_parasitics -global_routing
        # The chains are cut out by odb, behind the resizer's back, and the rebuffering of the next
        # repair then stopped with SIGSEGV (rsz::Rebuffer::rebufferPin into
        # sta::Sta::vertexWorstSlackPath), on the build of b9efe33 and with the column constraint
        # set's sg13g2_buf_16 clock driver, so this repair sizes and swaps only.
        repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal \
            -skip_buffering
        puts "route: [remove_buffer_chains 4] buffers in chains removed after the second repair"
        repair_timing -hold -hold_margin $route_hold_margin
        reroute_changes

        # Diodes for the strict reading of the antenna deck go in after the last repair on the
        # routed estimate and ahead of detailed routing, so that the router plans their wires with
        # all others. Put in at the clock step, they were on the nets when repair_timing stopped
        # here (SIGSEGV in its rebuffering on the build of b9efe33, and with its log cut off in a
        # trial build); put in by the last round on the routed layout, they made the incremental
        # router detour SRAM input nets (build of d978c45, SRAM input slew 1.18 ns against 0.60 ns).
        if {[info exists strict_antenna_diodes] && $strict_antenna_diodes} {
            set diodes [macro_input_diodes macro_diode $macro_halo]
            puts "route: $diodes diodes beside SRAM inputs"
            set diodes [port_load_diodes port_diode]
            puts "route: $diodes diodes beside the gates that input pins drive"
            reroute_changes
        }

        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        check_antennas

        # fill goes in ahead of detailed routing, without decap
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        estimate_parasitics -global_routing
    }
    detail {
        detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
        # Antenna faults left after detailed routing get diodes and another routing pass, with a
        # margin, until none is left or the rounds run out.
        for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
            remove_fillers
            repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
            filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
            global_connect
            detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
        }
        check_antennas
        estimate_parasitics -placement
    }
}

report_stage $outputs($step)
write_db $build/$outputs($step).odb
