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

# The core_clk pin stands on the south edge, about 1 mm of wire from the middle of the core where
# the tree starts, and that wire alone took the tree's first buffer input to 0.301 ns against the
# SDC's 0.3 ns clock-path limit in context (make clock-slew on release 1.0). An input arm of
# buffers at most the arm spacing apart, up from the pin and then across, carries the clock to
# the middle of the core instead, and the tree is built from the last one's output. A spacing of
# 600 um halves the wire with two buffers; a 262 um spacing (five buffers) gave about 0.1 ns more
# insertion delay on the placement estimate, so the fewer buffers are kept.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set pin_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set from_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set from_y [to_um [$core_box yMin]]
set to_x [to_um [expr {([$core_box xMin] + [$core_box xMax]) / 2}]]
set to_y [to_um [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
set arm_length [expr {abs($to_y - $from_y) + abs($to_x - $from_x)}]
set arm_stages [expr {max(1, int(ceil($arm_length / $clock_input_spacing)))}]
set arm_net [$clock_port getNet]
set arm_loads [$arm_net getITerms]
for {set stage 1} {$stage <= $arm_stages} {incr stage} {
    set along [expr {$arm_length * $stage / $arm_stages}]
    if {$along <= abs($to_y - $from_y)} {
        set point [list $from_x [expr {$from_y + $along}]]
    } else {
        set point [list [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - abs($to_y - $from_y))}] $to_y]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_input_cell] clock_input_$stage]
    $inst setLocation [um [lindex $point 0]] [um [lindex $point 1]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $arm_net
    # a net named like its buffer stops the netlist readers of the sign-off flow
    set arm_net [odb::dbNet_create $block clock_input_${stage}_net]
    $arm_net setSigType CLOCK
    [$inst findITerm X] connect $arm_net
}
foreach iterm $arm_loads {
    $iterm disconnect
    $iterm connect $arm_net
}
puts [format "clock: input arm of %d buffers over %.0f um from the core_clk pin to (%.1f, %.1f)" \
    $arm_stages $arm_length $to_x $to_y]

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
