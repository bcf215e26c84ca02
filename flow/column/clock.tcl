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

# The core_clk pin stands on the south edge, and its wire runs to the register branch's first
# buffer and on, about 1 mm in all, to the macro tree's root in the middle of the core. In context
# that wire alone took the root's input to 0.301 ns against the SDC's 0.3 ns clock-path limit
# (make clock-slew on release 1.0). A clock input buffer on the way from the pin to the farther of
# the two takes both, where the nearer one branches off, though at most halfway: each branch gets
# the same added delay and about the wire that it had, and the far wire is a fifth shorter. Put
# halfway, 305 um past the branch, it gave 0.03 ns more skew on the placement estimate (trial on
# the release 1.0 placement). The tree is built from the pin first: built from an arm of buffers instead, the
# tree builder left the clock gates where placement had put them, up to 300 um from their own
# trees' roots, and their outputs reached 0.61 ns (trial on the release 1.0 placement).
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [[$block getCoreArea] yMin]
set farthest {}
foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $farthest] || $distance > [lindex $farthest 0]} {
        set farthest [list $distance $x $y]
    }
}
lassign $farthest distance far_x far_y
# how far along the way, up from the pin and then across, a load's wire branches off
proc along_the_way {x y} {
    global pin_x pin_y far_x far_y
    set upright [expr {abs($far_y - $pin_y)}]
    set rise [expr {abs($y - $pin_y)}]
    if {$rise < $upright} {
        return $rise
    }
    return [expr {$upright + min(abs($x - $pin_x), abs($far_x - $pin_x))}]
}
set half [expr {$distance / 2}]
foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$x == $far_x && $y == $far_y} continue
    set half [expr {min($half, [along_the_way $x $y])}]
}
if {$half <= abs($far_y - $pin_y)} {
    set point [list $pin_x [expr {$pin_y + ($far_y > $pin_y ? $half : -$half)}]]
} else {
    set rest [expr {$half - abs($far_y - $pin_y)}]
    set point [list [expr {$pin_x + ($far_x > $pin_x ? $rest : -$rest)}] $far_y]
}
insert_buffer -buffer_cell $clock_input_cell -load_pins [sta_pins_of [$port_net getITerms]] \
    -location [lmap value $point {to_um $value}] -buffer_name clock_input -net_name clock_input_net
puts [format "clock: input buffer at (%.1f, %.1f) um, on the way to the farthest of the pin's loads, %.0f um away" \
    {*}[lmap value $point {to_um $value}] [to_um $distance]]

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
# Diodes for the strict reading of the antenna deck go in before routing, so that the router
# plans their wires with all others. Put in by the last round on the routed layout instead, they
# made the incremental router detour SRAM input nets around the banks (82 fF to 230 fF on one, an
# SRAM input slew of 1.18 ns against 0.60 ns at slow) on the first build with them.
set diodes [macro_input_diodes macro_diode $macro_halo]
puts "clock: $diodes diodes beside SRAM inputs"
set diodes [port_load_diodes port_diode]
puts "clock: $diodes diodes beside the gates that input pins drive"
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree core_clk slow
report_clock_tree core_clk fast
write_db $build/4_cts.odb
