source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/column/setup.tcl
set_thread_count 8

# a round of its own reads the round before
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "5_3_post"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "5_4_eco"}]
read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$input.odb

# Extraction changes the router's wires, so it runs in a session of its own.
if {$::env(STEP) eq "extract"} {
    extract_corner_parasitics $build/$input
    exit
}

# the last repair on the extracted wires, as after routing
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
# the SDC's port delays follow the clock arrival on the extracted wires, and its port loads
# are timed only once the parasitics are read again after it
read_corner_parasitics $build/$input
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
read_corner_parasitics $build/$input
report_stage ${input}_extracted
foreach clock $tree_clocks {
    report_clock_tree $clock slow
    report_clock_tree $clock fast
}

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set balance_nets [trim_leaves core_clk]
# the port budgets follow the mean register arrival
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $post_setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $post_hold_margin

# Repair leaves a few misses that only the routed wires show: an SRAM input over its slew
# limit, a buffer routed long and a lane feedthrough whose o21ai has no larger size. Each
# driver over a limit, or driving a pin over the slew limit, goes up as many sizes as the miss
# needs (each size doubles the drive), and a driver without a larger size gets a buffer beside
# it. On a path that still misses setup, every cell tries each size of its family, and the
# size that gives the endpoint the most slack stays.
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
        # a cell kept from repair (a port buffer at its pin) keeps its size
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
puts [format "eco: %d drive buffers, %d cells resized" $buffered $resized]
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
puts [format "post-route repair: %d nets routed again" [dict size $nets]]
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
