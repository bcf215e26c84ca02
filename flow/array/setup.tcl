set design cgra_array
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build [expr {[info exists ::env(ARRAY_BUILD)] ? $::env(ARRAY_BUILD) : "$build_root/array"}]
set reports $build/reports
set sdc_files {constraints/array_func.sdc flow/array/budgets.sdc}
set corners {slow fast}

# views of the column
set column_master cgra_column
set extra_lefs [list $build_root/column/cgra_column.lef]
set extra_libs [dict create \
    slow [list $build_root/column/cgra_column_slow.lib] \
    fast [list $build_root/column/cgra_column_fast.lib]]

# CI floorplans and places the array on an abstract of its placed column, which has no timing views.
if {[info exists ::env(COLUMN_LEF)]} {
    set extra_lefs [list $::env(COLUMN_LEF)]
    set extra_libs {}
}

# floorplan
set column_gap 20.0
set column_margin 20.0
set core_margin_x 4.8
set core_margin_y 3.78
set utilization 0.50
set keepout_fraction [expr {1.0 / 6}]
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set program_master RM_IHPSG13_1P_512x32_c2_bm_bist
set column_orientation R0
set buffer_orientations {MX MX}
set program_orientation MX
set macro_gap 40.0
set macro_halo 10.0
set edge_layers {Metal3 Metal5}
set so_pin_pitch 1.26
set south_layers {Metal2 Metal4}

# scan: clock, chain count, first and last pin of each chain
# The core chains end at the first column, which threads them through all four to scan_out.
set scan_chains {
    core_clk 8 scan_in[%i] u_column_0/scan_in[%i]
    reg_clk 1 scan_in[8] scan_out[8]
}
set scan_gated_outputs {scan_out[8]}
# A synchronizer's first stage is followed in its chain by its own second stage, so that no chain
# ends on it and it drives nothing else.
set synchronizer_first_stages {*.first_stage* *.stage\[0\]*}
set scan_axis x
set scan_strip 20.0

# power grid
# Straps stay under 5 um wide, so the wide-line spacing of TM2.bR never applies to them.
set strap_width 4.0
set strap_pitch 50.0
set band_strap_pitch 60.0
set channel_strap_width 3.0
set channel_strap_spacing 2.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# boundary: a buffer at every column pin that the array's logic drives or loads
set boundary_cell sg13g2_buf_4
set boundary_skip {core_clk}

# placement
set place_density 0.55
# without the column's timing views, as in CI, the placement is not timing driven
set timing_driven [expr {[dict size $extra_libs] > 0}]

# clock tree
set clock_buffer_distance 150
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_spacing 250.0
set clock_trunk_drop 25.0
set clock_delay_tolerance 0.05
set sram_clock_skew 0.6

# no leaf balance on the routed estimate: the array's tree is its own trunk and leaves
set route_balance_rounds 0

# repair margins at global routing and after extraction
set route_setup_margin 0.10
set route_hold_margin 0.05
set post_setup_margin 0.03
set post_hold_margin 0.03

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set detail_route_iterations 30
set tree_clocks {core_clk reg_clk}
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# floorplan targets
set pin_sides {
    si_* WEST so_* EAST reg_* SOUTH core_clk SOUTH core_rst_n SOUTH scan_* SOUTH test_mode SOUTH
}
