set design cgra_column
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]/column
set reports $build/reports
set sdc_files {constraints/column_func.sdc}
set corners {slow fast}

# floorplan
set height_ratio 2.5
set core_margin_x 4.8
set core_margin_y 3.78
set utilization 0.52
set context_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set context_orientation R90
set bank_orientations {MX MX}
set macro_halo 10.0
set bank_channel 80.0
set south_pin_limit 290.0
set lane_layer Metal3
set south_layers {Metal2 Metal4}

# scan: clock, chain count, first and last pin of each chain
set scan_chains {core_clk 8 scan_in[%i] scan_out[%i]}
set scan_gated_outputs {}
set synchronizer_first_stages {}
set scan_axis y
set scan_strip 20.0

# power grid
set strap_width 4.0
set strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# boundary: lane port buffers at their pins
set boundary_cell sg13g2_buf_4
set boundary_ports {win_*}

# placement
set place_density 0.62
set timing_driven 1

# clock tree
# Clock nets stay on Metal3 to Metal5 with buffers up to 300 um apart, which cut the routed
# insertion delay by 0.34 ns against Metal2 and 150 um. The leaves are balanced on the routed
# estimate only, since the placement estimate misses the spread of the routed wires.
set clock_layers Metal3-Metal5
# the buffer beside the core_clk pin that both branches of the tree start from (clock.tcl)
set clock_input_cell sg13g2_buf_16
set clock_buffer_distance 300
set clock_cluster_diameter 100
set clock_balance_window 0.08
set clock_balance_rounds 0
set clock_balance_cell sg13g2_buf_4

# clock balance on the routed estimate: a round a buffer, up to the 98th percentile of the leaf means
set route_balance_rounds 5
set route_balance_percentile 0.98
set route_balance_window 0.10
set route_balance_cell sg13g2_buf_4

# repair margins at global routing and after extraction
set route_setup_margin 0.10
set route_hold_margin 0.05
set post_setup_margin 0.03
set post_hold_margin 0.03

# routing
# diodes beside SRAM inputs and beside the gates that input pins drive, at global routing (route.tcl)
set strict_antenna_diodes 1
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.05}
set detail_route_iterations 30
set tree_clocks {core_clk}
set signal_layers Metal2-Metal5

# views
set extra_lefs {}
set extra_libs {}

# floorplan targets
set pin_sides {
    core_clk SOUTH core_rst_n SOUTH xb_* SOUTH ctx_* SOUTH ctl_* SOUTH scan_* SOUTH test_mode SOUTH
    win_w_in* WEST win_w_out* WEST win_e_in* EAST win_e_out* EAST
}
set pin_pairs {win_w_in win_e_out win_e_in win_w_out}
