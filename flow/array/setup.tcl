set design cgra_array
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build $build_root/array
set reports $build/reports
set sdc_files {constraints/array_func.sdc}
set corners {slow fast}

# views of the column
set column_master cgra_column
set extra_lefs [list $build_root/column/cgra_column.lef]
set extra_libs [dict create \
    slow [list $build_root/column/cgra_column_slow.lib] \
    fast [list $build_root/column/cgra_column_fast.lib]]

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
set so_pin_pitch 2.52
set south_layers {Metal2 Metal4}

# power grid
# Straps stay under 5 um wide, so the wide-line spacing of TM2.bR never applies to them.
set strap_width 4.0
set strap_pitch 50.0
set band_strap_pitch 60.0
set channel_strap_width 3.0
set channel_strap_spacing 2.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# placement
set place_density 0.55
set timing_driven 1

# routing
set signal_layers Metal2-TopMetal1

# floorplan targets
set pin_sides {
    si_* WEST so_* EAST reg_* SOUTH core_clk SOUTH core_rst_n SOUTH scan_* SOUTH test_mode SOUTH
}
