source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 8

read_kit_lefs
read_corners $corners
read_db $build/5_2_route.odb

# Extraction changes the router's wires, so it runs in a session of its own.
if {$::env(STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $build/5_2_route.spef
    exit
}

set_kit_parasitics
set_kit_dont_use
read_spef $build/5_2_route.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_files
read_spef $build/5_2_route.spef
report_clock_tree core_clk slow

# The routed tree spreads wider than the estimate it was balanced on, so each early leaf gets
# buffers ahead of its registers, one for about 90 ps short of the latest leaves
# (the 98th percentile, so that a single late register does not set the goal).
set trim_step 0.09
set trim_window 0.08
set leaves {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [list [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]]
}
proc mean_of {members} {
    set times [lmap member $members {lindex $member 1}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set means [lsort -real [lmap {net members} $leaves {mean_of $members}]]
set target [lindex $means [expr {int(0.98 * [llength $means])}]]

# edits inside an incremental routing session
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set changed {}
set added 0
dict for {net members} $leaves {
    set short [expr {$target - [mean_of $members]}]
    set count [expr {int(round($short / $trim_step))}]
    if {$short < $trim_window || $count < 1} continue
    lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
    lappend changed $net
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
            -location [list [to_um $x] [to_um $y]] -buffer_name clock_trim_$added -net_name clock_trim_$added
        incr added
    }
}
puts [format "trim: %d buffers on %d leaves, goal %.3f ns" $added [llength $changed] $target]

# The trim moves the mean arrival, so the SDC is read again before repair. Repair only sizes
# and adds buffers, so that every net it touches is found on a new or resized cell.
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# new buffers and every net on a cell that repair touched or legalization moved are routed again
detailed_placement
set nets {}
foreach name $changed {
    dict set nets $name 1
}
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
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/5_3_trim_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
check_antennas

estimate_parasitics -placement
report_stage 5_3_trim
write_db $build/5_3_trim.odb
