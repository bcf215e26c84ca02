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

# The core_clk pin stands on the south edge, about 1 mm from the root of the register tree near
# the middle of the core, with the macro tree's first delay buffer on the way. A clock input
# buffer beside the pin is the port's one load and drives that wire, and both branches start from
# it, so the pin sees one buffer input whichever cell drives it, alone or in context, and the
# wire's slew is set by the buffer against the SDC's 0.3 ns clock-path limit.
set block [ord::get_db_block]
set port_term [$block findBTerm core_clk]
set port_net [$port_term getNet]
set loads [$port_net getITerms]
set port_box [$port_term getBBox]
set input_master [[ord::get_db] findMaster $clock_input_cell]
set input_inst [odb::dbInst_create $block $input_master clock_input]
$input_inst setLocation [expr {([$port_box xMin] + [$port_box xMax] - [$input_master getWidth]) / 2}] \
    [um $core_margin_y]
$input_inst setPlacementStatus PLACED
set input_net [odb::dbNet_create $block clock_input_net]
$input_net setSigType CLOCK
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
}
[$input_inst findITerm A] connect $port_net
[$input_inst findITerm X] connect $input_net
puts "clock: clock input buffer $clock_input_cell at the core_clk pin drives [llength $loads] loads"

# The input buffer's net runs the 1 mm to the root. At the minimum width that wire alone is about
# 912 ohm and 0.29 pF at slow, so it gets a rule of three times the width and about twice the
# spacing. create_ndr refuses a list of three layers (ODB-1006), so Metal2 is listed too.
create_ndr -name clock_input -width {Metal2:0.6 Metal3:0.6 Metal4:0.6 Metal5:0.6} \
    -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.48 Metal5:0.42}
assign_ndr -ndr clock_input -net [$input_net getName]
# Its supply pins are joined before it is kept from repair, since global_connect passes over
# such a cell (ODB-0383).
global_connect
set_dont_touch [get_cells clock_input]
set_dont_touch [get_nets clock_input_net]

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
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree core_clk slow
report_clock_tree core_clk fast
write_db $build/4_cts.odb
