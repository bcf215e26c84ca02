source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 4

read_kit_lefs
read_corners $corners
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_files
set_kit_dont_use

# outline from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $height_ratio)}]
set die_width [expr {round(($core_width + 2 * $core_margin_x) / 0.48) * 0.48}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) / 10.0) * 10.0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um at %.0f%%, die %.2f x %.0f um" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
remove_buffers

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]

# The context memory stands turned at the northwest corner with its pin edge facing east into the
# datapath, so the column can be narrower than the memory is long.
set context [macros_of $context_master]
if {[llength $context] != 1} {
    utl::error FLW 10 "expected one $context_master, found [llength $context]"
}
set context [lindex $context 0]
# footprint once turned
set context_width [to_um [[$context getMaster] getHeight]]
set context_height [to_um [[$context getMaster] getWidth]]
set context_x $core_x0
set context_y [expr {floor(($core_y1 - $context_height) / 0.42) * 0.42}]
# place_macro checks the core bounds with the unturned size, so the memory is placed in the database.
$context setOrient $context_orientation
$context setLocation [um $context_x] [um $context_y]
$context setPlacementStatus FIRM
set context_edge [to_um [[$context getBBox] xMax]]

# Operand banks on the east side at the south end, both with their pins up. Bank 1 faces north into
# the datapath, because with both pin edges in the channel its only exit, west past the banks,
# overflowed in global routing once the column was narrowed for the turned context memory.
set banks [macros_of $bank_master]
if {[llength $banks] != 2} {
    utl::error FLW 11 "expected two $bank_master, found [llength $banks]"
}
lassign $banks bank_0 bank_1
set bank_width [to_um [[$bank_0 getMaster] getWidth]]
set bank_height [to_um [[$bank_0 getMaster] getHeight]]
# one micron spare, because place_macro moves the banks onto the track grid
set bank_x [expr {$core_x1 - $bank_width - 1.0}]
place_macro -macro_name [$bank_0 getName] -location [list $bank_x $core_y0] -orientation [lindex $bank_orientations 0]
place_macro -macro_name [$bank_1 getName] -location [list $bank_x [expr {$core_y0 + $bank_height + $bank_channel}]] \
    -orientation [lindex $bank_orientations 1]

# halos
foreach inst [list $context $bank_0 $bank_1] {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# south edge pins west of the banks, the clock in the middle of the free stretch
set free_x0 [expr {$core_x0 + 4.0}]
set free_x1 [expr {min($south_pin_limit, $bank_x - $macro_halo) - 4.0}]
set clock_x [expr {($free_x0 + $free_x1) / 2}]
set west_of_clock [concat core_rst_n xb_wvalid [port_bits xb_wdata*] ctl_run ctl_busy \
    ctx_wvalid ctx_wready ctx_switch [port_bits ctx_switch_id*] [port_bits ctx_waddr*] [port_bits ctx_wdata*] \
    scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
set east_of_clock [concat xb_rvalid [port_bits xb_rdata*]]
proc place_south {names from to layers} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {round(($from + ($index + 0.5) * $step) / 0.48) * 0.48}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
        incr index
    }
}
place_pin -pin_name core_clk -layer [lindex $south_layers 1] -location [list [expr {round($clock_x / 0.48) * 0.48}] 0] \
    -pin_size {0.6 1.0} -force_to_die_boundary
place_south [lreverse $west_of_clock] $free_x0 [expr {$clock_x - 1.0}] $south_layers
place_south $east_of_clock [expr {$clock_x + 1.0}] $free_x1 $south_layers

# window lanes, each eastbound bit and westbound bit at one height on both edges
set band_y0 [expr {$core_y0 + 2 * $bank_height + $bank_channel + $macro_halo + 10.0}]
set band_y1 [expr {$context_y - $macro_halo - 10.0}]
set lane_bits [llength [port_bits win_w_in*]]
set lane_step [expr {($band_y1 - $band_y0) / (2 * $lane_bits)}]
puts [format "floorplan: window band %.1f to %.1f um, lane pitch %.2f um" $band_y0 $band_y1 $lane_step]
for {set bit 0} {$bit < $lane_bits} {incr bit} {
    set eastbound [expr {round(($band_y0 + (2 * $bit + 0.5) * $lane_step) / 0.42) * 0.42}]
    set westbound [expr {round(($band_y0 + (2 * $bit + 1.5) * $lane_step) / 0.42) * 0.42}]
    place_pin -pin_name "win_w_in\[$bit\]" -layer $lane_layer -location [list 0 $eastbound] -pin_size {1.0 0.3} -force_to_die_boundary
    place_pin -pin_name "win_e_out\[$bit\]" -layer $lane_layer -location [list $die_width $eastbound] -pin_size {1.0 0.3} -force_to_die_boundary
    place_pin -pin_name "win_e_in\[$bit\]" -layer $lane_layer -location [list $die_width $westbound] -pin_size {1.0 0.3} -force_to_die_boundary
    place_pin -pin_name "win_w_out\[$bit\]" -layer $lane_layer -location [list 0 $westbound] -pin_size {1.0 0.3} -force_to_die_boundary
}

# Scan flops go in before the grid, because scan_replace crashes on IHP once the grid exists.
scan_replace

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# SRAM read data leaves the macros late in the cycle, so the registers that capture it are fixed
# in the rows beside each pin edge, level with the pin that feeds them.
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == [um $y]} {
            return $row
        }
    }
    return NULL
}

# read pins as {position iterm}, along x for a horizontal pin edge and along y for a vertical one
proc read_pins {macro pattern axis} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        if {$axis eq "x"} {
            lappend pins [list [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}] $iterm]
        } else {
            lappend pins [list [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}] $iterm]
        }
    }
    return [lsort -real -index 0 $pins]
}

proc read_registers {iterm} {
    set loads {}
    foreach sink [[$iterm getNet] getITerms] {
        set inst [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
            lappend loads [list [$inst getName] $inst]
        }
    }
    return [lmap load [lsort -dictionary -index 0 $loads] {lindex $load 1}]
}

# edge_y is the first row's lower edge, step is +1 to stack rows upward and -1 downward
proc fix_read_registers {macro pattern edge_y step} {
    global row_height site_width core_x0 core_x1
    array set row_end {}
    set fixed 0
    foreach pair [read_pins $macro $pattern x] {
        lassign $pair pin_x iterm
        set level 0
        foreach inst [read_registers $iterm] {
            set width [to_um [[$inst getMaster] getWidth]]
            set x [expr {$core_x0 + round(($pin_x - $width / 2 - $core_x0) / $site_width) * $site_width}]
            while {[info exists row_end($level)] && max($x, $row_end($level)) + $width > $core_x1} {
                incr level
            }
            if {[info exists row_end($level)]} {
                set x [expr {max($x, $row_end($level))}]
            }
            set y [expr {$edge_y + $step * $level * $row_height}]
            set row [row_at $y]
            if {$row eq "NULL"} {
                utl::error FLW 12 "no row at $y um for [$inst getName]"
            }
            set row_end($level) [expr {$x + $width}]
            $inst setOrient [$row getOrient]
            $inst setLocation [um $x] [um $y]
            $inst setPlacementStatus FIRM
            incr fixed
            incr level
        }
    }
    return $fixed
}

# Beside a pin edge that faces east each register goes in the row at its pin's height, side by side
# from edge_x. Two sites are left after each, so that repair can upsize it within the placement padding.
proc fix_read_registers_east {macro pattern edge_x} {
    global row_height site_width core_y0 core_x1
    array set row_end {}
    set fixed 0
    foreach pair [read_pins $macro $pattern y] {
        lassign $pair pin_y iterm
        set level [expr {int(floor(($pin_y - $core_y0) / $row_height))}]
        set y [expr {$core_y0 + $level * $row_height}]
        set row [row_at $y]
        foreach inst [read_registers $iterm] {
            set width [to_um [[$inst getMaster] getWidth]]
            set x [expr {[info exists row_end($level)] ? $row_end($level) : $edge_x}]
            if {$row eq "NULL" || $x + $width > $core_x1} {
                utl::error FLW 12 "no room at $y um for [$inst getName]"
            }
            set row_end($level) [expr {$x + $width + 2 * $site_width}]
            $inst setOrient [$row getOrient]
            $inst setLocation [um $x] [um $y]
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    return $fixed
}

set beside_context [expr {$core_x0 + ceil(($context_edge + $macro_halo - $core_x0) / $site_width) * $site_width}]
set above_bank_0 [expr {$core_y0 + ceil(([to_um [[$bank_0 getBBox] yMax]] + $macro_halo - $core_y0) / $row_height) * $row_height}]
set above_bank_1 [expr {$core_y0 + ceil(([to_um [[$bank_1 getBBox] yMax]] + $macro_halo - $core_y0) / $row_height) * $row_height}]
puts "floorplan: [fix_read_registers_east $context {B_DOUT*} $beside_context] context read registers fixed beside the context memory"
puts "floorplan: [fix_read_registers $bank_0 {A_DOUT*} $above_bank_0 1] bank 0 read registers fixed in the bank channel,\
    [fix_read_registers $bank_1 {A_DOUT*} $above_bank_1 1] bank 1 read registers above bank 1"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The turned memory's short VDD! shapes along its pin edge are reached only by a TopMetal1 strap
# that crosses them, so the straps are offset to put a VDD strap at their middle. Straps stand
# centred on the offset, ground first, and power half a pitch later.
set pin_edge_shapes {}
foreach pair [[$context findITerm VDD!] getGeometries] {
    set box [lindex $pair 1]
    if {[to_um [$box xMin]] > $context_x + 1.0} {
        lappend pin_edge_shapes [list [to_um [$box xMin]] [to_um [$box xMax]]]
    }
}
set pin_edge_shapes [lsort -unique $pin_edge_shapes]
if {[llength $pin_edge_shapes] != 1} {
    utl::error FLW 13 "expected one span of VDD! shapes at the context memory's pin edge, found $pin_edge_shapes"
}
lassign [lindex $pin_edge_shapes 0] shapes_x0 shapes_x1
set strap_offset [expr {fmod(($shapes_x0 + $shapes_x1) / 2 - $core_x0 - $strap_pitch / 2 + 10 * $strap_pitch, $strap_pitch)}]
set strap_offset [expr {round($strap_offset / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The bank supplies run upright on Metal4, so horizontal Metal5 straps cross them and join TopMetal1.
define_pdn_grid -name sram -macro -cells $bank_master -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The turned context memory has its Metal4 supplies running east to west, so the vertical TopMetal1
# straps cross them and join them through stacked vias.
define_pdn_grid -name context -macro -cells $context_master -halo 2.0 -grid_over_boundary
add_pdn_connect -grid context -layers {Metal4 TopMetal1}
pdngen

set crossing 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[to_um [$box xMin]] >= $shapes_x0 && [to_um [$box xMax]] <= $shapes_x1} {
            incr crossing
        }
    }
}
if {!$crossing} {
    utl::error FLW 14 "no VDD strap lies on the context memory's VDD! shapes at [format %.2f $shapes_x0] to [format %.2f $shapes_x1] um"
}
puts [format "floorplan: straps offset %.2f um, %d VDD strap over the context memory's pin edge" $strap_offset $crossing]

set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $build/2_floorplan.odb
