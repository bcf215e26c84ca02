source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/array/setup.tcl
set_thread_count 4

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_files
set_kit_dont_use

# outline: four columns side by side, and a south band sized for the top's own area
set block [ord::get_db_block]
set columns [macros_of $column_master]
if {[llength $columns] != 4} {
    utl::error FLW 20 "expected four $column_master, found [llength $columns]"
}
set column_width [to_um [[[lindex $columns 0] getMaster] getWidth]]
set column_height [to_um [[[lindex $columns 0] getMaster] getHeight]]
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $column_master} continue
    set own_area [expr {$own_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set die_width [expr {4 * $column_width + 3 * $column_gap + 2 * $column_margin}]
set core_width [expr {$die_width - 2 * $core_margin_x}]

# The keep-out is a fixed share of the die height, which itself follows from the band, so the
# band is found by iteration (half a micron and a track of slack below the columns included).
set stack [expr {$core_margin_y + $column_height + $column_margin + 0.5 + 0.42}]
set band_height [expr {$own_area / $utilization / $core_width}]
for {set round 0} {$round < 20} {incr round} {
    set keepout_size [expr {$keepout_fraction * ($band_height + $stack)}]
    set band_height [expr {($own_area / $utilization + $keepout_size * $keepout_size) / $core_width}]
}
set die_height [expr {ceil(($band_height + $stack) * $keepout_fraction) / $keepout_fraction}]
set keepout_size [expr {$die_height * $keepout_fraction}]
puts [format "floorplan: own area %.0f um2, band %.1f um at %.0f%%, die %.0f x %.0f um, keep-out %.1f um" \
    $own_area $band_height [expr {100 * $utilization}] $die_width $die_height $keepout_size]

# The core ends at the top of the columns, so that no sliver of rows is left north of them.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $column_margin}]]
make_kit_tracks
remove_buffers

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]

# columns west to east along the north edge
# The columns go on the track grid of their own pins, rounding the channels down to stay within 20 um.
# half a micron spare below the core top
set column_y [expr {floor(([to_um [$core yMax]] - $column_height - 0.5) / 0.42) * 0.42}]
set column_x0 [expr {floor($column_margin / 0.48) * 0.48}]
set column_pitch [expr {floor(($column_width + $column_gap) / 0.48) * 0.48}]
set index 0
foreach column $columns {
    place_macro -macro_name [$column getName] -orientation $column_orientation -exact \
        -location [list [expr {$column_x0 + $index * $column_pitch}] $column_y]
    incr index
}

# sample buffers from the west along the south edge, then the program memory, pins facing north
set x $core_x0
set placed {}
foreach inst [concat [macros_of $buffer_master] [macros_of $program_master]] orientation [concat $buffer_orientations $program_orientation] {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation
    set x [expr {[to_um [[$inst getBBox] xMax]] + $macro_gap}]
    lappend placed $inst
}
set program_x1 [to_um [[[lindex $placed end] getBBox] xMax]]
set sram_top [to_um [[[lindex $placed 0] getBBox] yMax]]

# halos
foreach inst $placed {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach column $columns {
    set box [$column getBBox]
    set halo [um $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# keep-out for the process monitor and thermal sensor, blocked on every layer
set keepout_x0 [um [expr {$die_width - $keepout_size}]]
set keepout_y1 [um $keepout_size]
odb::dbBlockage_create $block $keepout_x0 0 [um $die_width] $keepout_y1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $keepout_x0 0 [um $die_width] $keepout_y1
    }
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == [um $y]} {
            return $row
        }
    }
    return NULL
}

proc place_edge {names side from to layers} {
    global die_width
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            WEST { place_pin -pin_name $name -layer $layer -location [list 0 [expr {round($along / 0.42) * 0.42}]] -pin_size {1.0 0.4} -force_to_die_boundary }
            EAST { place_pin -pin_name $name -layer $layer -location [list $die_width [expr {round($along / 0.42) * 0.42}]] -pin_size {1.0 0.4} -force_to_die_boundary }
            SOUTH { place_pin -pin_name $name -layer $layer -location [list [expr {round($along / 0.48) * 0.48}] 0] -pin_size {0.4 1.0} -force_to_die_boundary }
        }
        incr index
    }
}

# sample input on the west edge above the buffers, sample output on the east edge above the keep-out
place_edge [concat si_valid si_ready [port_bits si_data*]] WEST [expr {$sram_top + 2 * $macro_halo}] [expr {$column_y - $macro_halo}] $edge_layers
set so_pins [concat so_valid so_ready [port_bits so_data*]]
set so_pin_y0 [expr {$keepout_size + 2.0}]
set so_pin_y1 [expr {$so_pin_y0 + [llength $so_pins] * $so_pin_pitch}]
if {$so_pin_y1 > $column_y - $macro_halo} {
    utl::error FLW 22 [format "so_ pins reach %.1f um, above the gap below the columns (%.1f um)" $so_pin_y1 [expr {$column_y - $macro_halo}]]
}
place_edge $so_pins EAST $so_pin_y0 $so_pin_y1 $edge_layers

# register port, clocks, resets and test pins on the south edge between the program memory and the keep-out
set south_x0 [expr {$program_x1 + 2 * $macro_halo}]
set south_x1 [expr {$die_width - $keepout_size - $macro_halo}]
set clock_x [expr {($south_x0 + $south_x1) / 2}]
place_pin -pin_name core_clk -layer [lindex $south_layers 1] -location [list [expr {round($clock_x / 0.48) * 0.48}] 0] -pin_size {0.6 1.0} -force_to_die_boundary
place_pin -pin_name reg_clk -layer [lindex $south_layers 1] -location [list [expr {round(($clock_x + 3.0) / 0.48) * 0.48}] 0] -pin_size {0.6 1.0} -force_to_die_boundary
set west_of_clock [concat core_rst_n scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
set east_of_clock [concat reg_rst_n reg_req reg_write reg_ack [port_bits reg_addr*] [port_bits reg_wdata*] [port_bits reg_rdata*]]
place_edge [lreverse $west_of_clock] SOUTH $south_x0 [expr {$clock_x - 1.0}] $south_layers
place_edge $east_of_clock SOUTH [expr {$clock_x + 5.0}] $south_x1 $south_layers

# Scan flops go in before the grid, because scan_replace crashes on IHP once the grid exists.
scan_replace

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# The sample output register is fixed in the rows just above the keep-out at the east edge,
# lowest pin first, because its paths to the pins carry the 4.35 ns output budget.
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set output_register {}
foreach name [concat so_valid [port_bits so_data*]] {
    set bterm [$block findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        utl::error FLW 21 "$name is not driven by a register"
    }
    lappend output_register [list [to_um [[$bterm getBBox] yMin]] [$driver getInst]]
}
set first_row_y [expr {$core_y0 + ceil(($keepout_size - $core_y0) / $row_height) * $row_height}]
set row_count [expr {int(floor(($column_y - $macro_halo - $first_row_y) / $row_height))}]
set per_row [expr {int(ceil(double([llength $output_register]) / $row_count))}]
set index 0
foreach pair [lsort -real -index 0 $output_register] {
    set inst [lindex $pair 1]
    set width [to_um [[$inst getMaster] getWidth]]
    set x [expr {$core_x0 + floor(($core_x1 - ($index % $per_row + 1) * $width - 1.0 - $core_x0) / $site_width) * $site_width}]
    set y [expr {$first_row_y + ($index / $per_row) * $row_height}]
    set row [row_at $y]
    if {$row eq "NULL"} {
        utl::error FLW 22 "no row at $y um for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "floorplan: %d sample output registers fixed in %d rows above the keep-out" $index [expr {($index + $per_row - 1) / $per_row}]]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps span the die and are fed at the west and east edges.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $band_strap_pitch \
    -spacing [expr {$band_strap_pitch / 2 - $strap_width}] -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# A TopMetal1 pair in every channel between columns and in both side margins joins the straps
# over the columns to those over the band, because the columns' own pins stop at their south edge.
set channel_pair_width [expr {2 * $channel_strap_width + $channel_strap_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch $column_pitch \
    -offset [expr {$column_x0 + $column_width + ($column_pitch - $column_width) / 2 - $column_pitch - $channel_pair_width / 2 - $core_x0}]

# the columns bring their grid up to TopMetal1 pins
define_pdn_grid -name column -macro -cells $column_master -halo 1.0 -grid_over_boundary
add_pdn_connect -grid column -layers {TopMetal1 TopMetal2}

# The SRAM supplies run upright on Metal4, so horizontal Metal5 straps cross them and join TopMetal1.
define_pdn_grid -name sram -macro -cells [list $buffer_master $program_master] -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $build/2_floorplan.odb
