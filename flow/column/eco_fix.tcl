source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 8

set input 5_7_last
set output 5_8_fix

# The last ECO: cells that the second last round left driving a pin over a transition limit of
# sign-off, sized up in place by name. Each entry names the instance, the master that it must
# have now and the master that it gets. A name that is missing, or a master other than the one
# named, stops the stage, since the list then no longer fits the layout.
#   place10312: a sg13g2_buf_1 on net10312 (six loads); sign-off read 1.061 ns at place10311/A
#     and five more loads at slow against the 1.0 ns limit of every pin.
#   clock_trim_615401: a leaf trim buffer of u_rf0's word 15 gated clock (four registers);
#     sign-off read 156.2 ps at u_rf0.g_word[15].word[9]$_DFF_PN0_/CLK at typical against the
#     150 ps that it holds clock pins to there.
set fixes {
    place10312 sg13g2_buf_1 sg13g2_buf_4
    clock_trim_615401 sg13g2_buf_8 sg13g2_buf_16
}

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$input.odb
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach {name now wanted} $fixes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 70 "eco fix: no instance $name in $input"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $now} {
        utl::error FLW 71 "eco fix: $name is a $master in $input, not a $now"
    }
    replace_cell $name $wanted
    puts "eco fix: $name $now made $wanted"
}
detailed_placement
check_placement

set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco fix: %d nets routed again" [dict size $nets]]
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
}
check_antennas

estimate_parasitics -placement
report_stage $output
write_db $build/$output.odb
