# Reading an SDC stops the run when one of its object queries matches nothing.
proc read_constraints {files} {
    utl::teeStringBegin
    foreach file $files {
        read_sdc $file
    }
    set text [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $text]
    if {[llength $misses]} {
        utl::error FLW 1 "[llength $misses] constraints match nothing in $files"
    }
}

proc worst_slack {corner side} {
    return [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc report_stage {stage} {
    file mkdir $::reports
    set file $::reports/$stage.rpt
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $file
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file

    set setup [worst_slack slow max]
    set hold [worst_slack fast min]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
    set area [sta::format_area [rsz::design_area] 0]
    puts [format "stage %s: slow worst slack %.3f ns, tns %.2f ns, fast hold %.3f ns, area %s um2" \
        $stage [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $area]
}

# Endpoints, clocks and ports that the SDC leaves untimed. Scan pins that no net reaches yet
# (chains are stitched later) are counted apart.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose
    set text [utl::teeStringEnd]
    set misses 0
    set floating 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string is space [string index $line 0]]} {
            continue
        }
        set name [string trim $line]
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [$pin net] eq "NULL" && [file tail $name] in {SCD SCE}} {
            incr floating
            continue
        }
        puts "check: untimed $name"
        incr misses
    }
    if {$floating} {
        puts "check: $floating unconnected scan pins wait for the chains"
    }
    if {!$misses} {
        puts "check: every endpoint is constrained"
    }
    return $misses
}

# Every block lies inside the core, on the manufacturing grid, fixed, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set misses 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr misses
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr misses
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is not fixed ([$inst getPlacementStatus])"
            incr misses
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                puts "check: macro $name overlaps $other_name"
                incr misses
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {!$misses} {
        puts "check: [llength $boxes] macros are legal"
    }
    return $misses
}

# Every supply pin of every instance is on a supply net, and each supply net forms one grid.
# Before legalization the cells sit off their rails, so only the grid itself is traced then.
proc check_supplies {legal} {
    set misses 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr misses
            }
        }
    }
    foreach net {VDD VSS} {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts "check: grid of $net: $message"
            incr misses
        }
    }
    if {!$misses} {
        puts "check: every supply pin is connected"
    }
    return $misses
}

# Insertion delay and skew over the registers of one clock at one corner, macros apart.
proc report_clock_tree {clock corner} {
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set times {}
    dict for {pin corners} $registers {
        if {[dict exists $corners $corner]} {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %s at %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
    return [list $earliest $latest $mean]
}

# Registers of a clock grouped by the net that clocks them (a leaf of the tree), each with
# its arrival at one corner.
proc leaf_arrivals {clock corner} {
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] [list [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]]
    }
    return $leaves
}

proc mean_of {members} {
    set times [lmap member $members {lindex $member 1}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One round of leaf balancing: every leaf whose mean arrival is more than WINDOW below
# TARGET gets one buffer ahead of its registers, beside the leaf's driver. Returns the count.
proc delay_early_leaves {leaves target window cell prefix} {
    set block [ord::get_db_block]
    set added 0
    dict for {net members} $leaves {
        if {[mean_of $members] >= $target - $window} continue
        set pins [get_pins [lmap member $members {lindex $member 0}]]
        set driver [[$block findNet $net] getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [to_um $x] [to_um $y]] -buffer_name ${prefix}_$added -net_name ${prefix}_$added
        incr added
    }
    return $added
}

# The leaf trim of the ECO rounds and the last rounds, on the extracted wires of the round before.
proc trim_leaves {clock} {
    set block [ord::get_db_block]
    # Extraction leaves a few gated leaves early (the context shadow words). A leaf more than one
    # buffer delay below the 98th percentile of the leaf means gets one buffer, so none overshoots.
    set trim_window 0.16
    set leaves [leaf_arrivals $clock slow]
    set means [lsort -real [lmap {net members} $leaves {mean_of $members}]]
    set target [lindex $means [expr {int(0.98 * [llength $means])}]]
    # A balance buffer can overshoot: on the build of e1fbc42 the leaf behind clock_route_0_6314623
    # ended 0.083 ns above the 98th percentile of the leaf means, 0.069 ns above any other, and set
    # the column's register spread (0.274 ns in context at slow against its 0.25 ns share). A leaf
    # more than late_window above the target whose driver is a balance buffer loses that buffer,
    # which puts it about one buffer delay lower, inside the trim window. The buffer is cut out by
    # odb ahead of the trim and of any repair of this session, so that the resizer holds no state
    # about it.
    set late_window 0.05
    set balance_nets {}
    set unbalanced 0
    dict for {net members} $leaves {
        if {[mean_of $members] <= $target + $late_window} continue
        set leaf [$block findNet $net]
        set driver [[$leaf getFirstOutput] getInst]
        if {![regexp {^clock_(route|trim|delay)_} [$driver getName]]} continue
        set input [[$driver findITerm A] getNet]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        lappend balance_nets [$input getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        incr unbalanced
    }
    puts [format "trim: %d balance buffers of leaves more than %.2f ns above %.3f ns removed" $unbalanced $late_window $target]

    set trimmed [delay_early_leaves $leaves $target $trim_window sg13g2_buf_4 clock_trim]
    puts [format "trim: %d leaves more than %.2f ns below %.3f ns got a buffer" $trimmed $trim_window $target]
    # the nets that took the registers of a removed buffer, whose wires are routed again
    return $balance_nets
}

# repair_timing can string dozens of single-fanout rebuffer cells on a side path and then fail
# on it. Runs of at least min_length such cells are removed.
proc remove_buffer_chains {min_length} {
    set next {}
    set fed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set fed [[lindex $loads 0] getName] 1
        }
    }
    set chains {}
    set count 0
    foreach name [dict keys $next] {
        if {[dict exists $fed $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            lappend chains $chain
        }
    }
    # remove_buffers crashed on such runs (SIGSEGV in UnbufferMove), so each run is cut out by
    # hand: its loads go back to the net ahead of it, and its cells and inner nets are destroyed.
    set block [ord::get_db_block]
    foreach chain $chains {
        set first [$block findInst [lindex $chain 0]]
        set last [$block findInst [lindex $chain end]]
        set input [[$first findITerm A] getNet]
        set output [[$last findITerm X] getNet]
        if {[llength [$output getBTerms]]} continue
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        set inner {}
        foreach name $chain {
            set inst [$block findInst $name]
            lappend inner [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
        }
        foreach net $inner {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        incr count [llength $chain]
    }
    return $count
}
