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
set_routing_layers -signal $signal_layers -clock $signal_layers

switch $step {
    global {
        # Metal2 carries most pin access, so it keeps the most room, which halves detailed routing.
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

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
        check_antennas
        estimate_parasitics -placement
    }
}

report_stage $outputs($step)
write_db $build/$outputs($step).odb
