source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 8

# a round of its own reads the round before
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "5_5_eco"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "5_6_last"}]

# the Liberty fanout limit, which binds clock nets too
set clock_max_fanout 8

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$input.odb

# Extraction changes the router's wires, so it runs in a session of its own.
if {$::env(STEP) eq "extract"} {
    extract_corner_parasitics $build/$input
    exit
}

# The last round works on the extracted wires of the round before and sizes cells first, since a
# buffer that repair adds gets its wire only when routed, and the second round's repair had left
# a sg13g2_buf_1 on 213 fF of routed wire (1.05 ns) ahead of a lane output.
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_corner_parasitics $build/$input
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
read_corner_parasitics $build/$input
report_stage ${input}_extracted

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The last round's own routing can move clock wires and SRAM input wires by hundreds of microns,
# which changes the leaves' arrivals and the SRAM pins' slew. The leaves are trimmed as in the ECO
# rounds, and the round runs twice, the second on the extracted wires of the first.
set balance_nets [trim_leaves core_clk]
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]

proc family_sizes {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_\d+$} $master -> family]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\\d+)\$" $name -> size] || [dict exists $sizes $size]} continue
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict set sizes $size $name
        }
    }
    return [lmap size [lsort -integer [dict keys $sizes]] {dict get $sizes $size}]
}
# worst and total setup slack, the second in thousandths so that it only breaks ties
proc setup_score {} {
    return [expr {[sta::worst_slack -max] + 0.001 * [sta::total_negative_slack -max]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc driver_of {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
}
proc strengthen {driver steps} {
    global buffered
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set sizes [family_sizes $inst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
        replace_cell [$inst getName] [lindex $sizes [expr {min($index + $steps, [llength $sizes] - 1)}]]
        return 1
    }
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            lappend loads [pin_name $iterm]
        }
    }
    if {![llength $loads]} {
        return 0
    }
    set box [$driver getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
        -location [list [to_um [$box xMin]] [to_um [$box yMin]]] -buffer_name eco_drive_$buffered -net_name eco_drive_$buffered
    incr buffered
    return 0
}

# An input held by case analysis in the flow (test_mode) gets no port buffer and no repair,
# so its net runs up the column from the pin. Its loads are grouped by six along y, each group
# gets a buffer at its centre, and a strong buffer at the pin drives the groups.
proc tree_for_port {net} {
    global buffered
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [pin_name $iterm]]
        }
    }
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 6} {
        set group [lrange $loads $first [expr {$first + 5}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
            -location [list [to_um $x] [to_um $y]] -buffer_name eco_drive_$buffered -net_name eco_drive_$buffered
        incr buffered
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] \
        -location [list [to_um [$box xMin]] [to_um [$box yMin]]] -buffer_name eco_drive_$buffered -net_name eco_drive_$buffered
    incr buffered
}

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set checks [utl::teeStringEnd]
set buffered 0
set resized 0
set done {}
foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit actual]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin is_hierarchical] || $limit <= 0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set driver [expr {[$iterm isInputSignal] ? [driver_of $iterm] : $iterm}]
    if {$driver eq "NULL"} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] && ![dict exists $done [$net getName]]} {
            dict set done [$net getName] 1
            tree_for_port $net
        }
        continue
    }
    if {[dict exists $done $driver]} continue
    dict set done $driver 1
    set steps [expr {max(1, int(ceil(log(1.25 * $actual / $limit) / log(2))))}]
    incr resized [strengthen $driver $steps]
}
# the cells of the failing paths are collected first, since a timing update drops the paths
set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [$inst isDoNotTouch]} continue
        dict set candidates [$inst getName] $inst
    }
}
dict for {name inst} $candidates {
    set master [[$inst getMaster] getName]
    set best [list [setup_score] $master]
    foreach size [family_sizes $inst] {
        replace_cell $name $size
        set score [setup_score]
        if {$score > [lindex $best 0] + 0.001} {
            set best [list $score $size]
        }
    }
    replace_cell $name [lindex $best 1]
    if {[lindex $best 1] ne $master} {
        incr resized
    }
}
puts [format "last round: %d drive buffers, %d cells resized" $buffered $resized]

# test_mode is held by case analysis in the flow, so repair leaves its net alone, and the
# second round's tree of it still had 1.4 ns at its far buffers. It is freed here so that
# repair buffers its long net, and held again for the hold repair that follows.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Repair sizes its buffers for wires that it only estimates, and left sg13g2_buf_1 cells in the
# tree that routing then made slow (3.07 ns), so every buffer of the tree is made a sg13g2_buf_8.
set tree [list [[$block findBTerm test_mode] getNet]]
set sized 0
while {[llength $tree]} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            replace_cell [$inst getName] sg13g2_buf_8
            incr sized
        }
        lappend tree [[$inst findITerm X] getNet]
    }
}
puts "last round: $sized buffers of the test_mode tree made sg13g2_buf_8"
# The other buffers that this round's repair adds are sized for estimated wires too: one
# sg13g2_buf_1 that it put on a lane output's register net drove 176 fF once routed (1.12 ns at
# slow, and the lane output 0.39 ns late at sign-off, in the build of 993dae4), so they are made
# sg13g2_buf_8 as well.
set sized 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        replace_cell [$inst getName] sg13g2_buf_8
        incr sized
    }
}
puts "last round: $sized other buffers of its repair made sg13g2_buf_8"
repair_timing -hold -hold_margin $post_hold_margin

# The tree builder gave the gated active-context clock a root that drives 16 buffers, over the
# Liberty fanout limit of 8. Each such clock driver is split in place: it and a copy of it, both
# a size down, take half of the loads each, split along the longer spread, so the depth and the
# input load of the tree stay as they were.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $clock_max_fanout} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    if {$half > $clock_max_fanout} {
        utl::error FLW 30 "[$inst getName] drives [llength $loads] clock loads, more than two buffers can take"
    }
    set cell [[$inst getMaster] getName]
    regexp {^sg13g2_buf_(\d+)$} $cell -> size
    set smaller [expr {$size > 2 ? "sg13g2_buf_[expr {$size / 2}]" : $cell}]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $smaller] [$inst getName]_split]
    set moved [lrange $loads $half end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 0}]] / [llength $moved]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}]
    lassign [$inst getLocation] inst_x inst_y
    $copy setLocation [expr {($inst_x + $x) / 2}] [expr {($inst_y + $y) / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    $split_net setSigType CLOCK
    [$copy findITerm X] connect $split_net
    foreach load $moved {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $split_net
    }
    replace_cell [$inst getName] $smaller
    foreach wire_net [list $net [[$inst findITerm A] getNet]] {
        if {[$wire_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$wire_net getWire]
        }
    }
    puts [format "split: %s drove %d clock loads, %s and its copy now drive %d and %d" \
        [$inst getName] [llength $loads] $smaller $half [llength $moved]]
    incr split
}
detailed_placement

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
foreach name $balance_nets {
    dict set nets $name 1
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "last round: %d nets routed again" [dict size $nets]]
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
