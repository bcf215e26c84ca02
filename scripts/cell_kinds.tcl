set level $::env(LEVEL)
set directory [expr {[info exists ::env(DIRECTORY)] ? $::env(DIRECTORY) : "$::env(BUILD_ROOT)/$level"}]
set stages {2_floorplan 3_1_global 3_2_resize 3_3_timing 3_place 4_cts 5_1_grt 5_2_route 5_3_post 5_4_eco 5_5_eco final}
set stages [linsert $stages end-1 5_6_last]
if {$level eq "column"} {
    set stages [linsert $stages end-1 5_7_last 5_8_fix]
}

# kind, step, level, stages that run the step, instance name, master
# A cell that appears in a stage whose scripts do not run the step that names it
# matches no rule, so a stale or misplaced database stops the report.
set repair_stages {5_1_grt 5_3_post 5_4_eco 5_5_eco 5_6_last 5_7_last 5_8_fix}
set rules [list \
    [list "port buffers" "buffer_ports" * {3_1_global} {^(input|output)\d+$} {^sg13g2_buf_}] \
    [list "port buffers" "boundary buffers at the column pins, boundary.tcl" array {3_1_global} {^boundary_(in|out)_\d+$} {^sg13g2_buf_}] \
    [list "scan" "chain ports and ends, scan.tcl" * {3_1_global} {^(port_buffer_|scan_out_)} {^sg13g2_(buf|and2)_}] \
    [list "scan" "chain end gates, array clock.tcl" array {4_cts} {^chain_end_gate_\d+$} {^sg13g2_and2_}] \
    [list "clock tree" "clock_tree_synthesis" * {4_cts} {^(clkbuf_|clkload\d|delaybuf_)} {^sg13g2_(buf|inv)_}] \
    [list "clock tree" "leaf balance, column clock.tcl" column {4_cts} {^clock_delay_\d+_\d+$} {^sg13g2_buf_}] \
    [list "clock tree" "input buffer, column clock.tcl" column {4_cts} {^clock_input$} {^sg13g2_buf_}] \
    [list "clock tree" "input buffer, trunk, match and SRAM delay, array clock.tcl" array {4_cts} {^clock_(trunk_|match_|sram_|input$)} {^sg13g2_buf_}] \
    [list "clock tree" "routed leaf balance, route.tcl" column {5_1_grt} {^clock_route_\d+_\d+$} {^sg13g2_buf_}] \
    [list "clock tree" "leaf trim, column eco.tcl and last_round.tcl" column {5_4_eco 5_5_eco 5_6_last 5_7_last} {^clock_trim_\d+$} {^sg13g2_buf_}] \
    [list "hold buffers" "repair_timing -hold" * [concat 4_cts $repair_stages] {^hold\d+$} {^sg13g2_(dlygate|buf)}] \
    [list "design repair" "timing-driven global_placement" * {3_1_global} {^place\d+$} {^sg13g2_buf_}] \
    [list "design repair" "repair_design" * [concat 3_2_resize $repair_stages] {^(fanout|wire|max_cap|load_slew|max_length)\d+$} {^sg13g2_buf_}] \
    [list "design repair" "slew buffers, column eco.tcl" column {5_4_eco 5_5_eco} {^eco_slew_\d+$} {^sg13g2_buf_}] \
    [list "design repair" "drive buffers, eco.tcl" * {5_4_eco 5_5_eco 5_6_last 5_7_last} {^eco_drive_\d+$} {^sg13g2_buf_}] \
    [list "clock tree" "split clock driver, last_round.tcl" * {5_6_last 5_7_last} {_split$} {^sg13g2_buf_}] \
    [list "design repair" "reset H, array clock.tcl" array {4_cts} {^reset_trunk_\d+$} {^sg13g2_buf_}] \
    [list "timing repair" "repair_timing -setup" * [concat 3_3_timing 4_cts $repair_stages] {^(rebuffer|split|clone)\d+$} {^sg13g2_}] \
    [list "tie cells" "repair_tie_fanout" * {3_2_resize} {.} {^sg13g2_tie(hi|lo)$}] \
    [list "antenna diodes" "repair_antennas" * [concat $repair_stages 5_2_route] {^ANTENNA_} {^sg13g2_antennanp$}] \
    [list "antenna diodes" "column edge diodes, array clock.tcl" array {4_cts} {^column_diode_\d+$} {^sg13g2_antennanp$}] \
    [list "antenna diodes" "SRAM input and input pin diodes, route.tcl" column {5_1_grt} {^(macro|port)_diode_\d+$} {^sg13g2_antennanp$}] \
    [list "fill" "filler_placement" * [concat $repair_stages 5_2_route] {^FILLER_} {^sg13g2_fill_}] \
]
set kinds {synthesis "port buffers" scan "clock tree" "hold buffers" "design repair" "timing repair" "tie cells" "antenna diodes" unclassified}
set apart {fill "tap and decap"}

proc classify {stage name master} {
    global rules level
    set index 0
    foreach rule $rules {
        lassign $rule kind step levels steps pattern cells
        if {($levels eq "*" || $levels eq $level) && $stage in $steps
                && [regexp $pattern $name] && [regexp $cells $master]} {
            return $index
        }
        incr index
    }
    return -1
}

# synthesis netlist, names as yosys writes them
set netlist $directory/1_synth.v
if {![file exists $netlist]} {
    utl::error FLW 60 "no synthesis netlist $netlist"
}
set handle [open $netlist]
set text [read $handle]
close $handle
set synthesis {}
foreach {line master name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s*\($} $text] {
    dict set synthesis $name $master
}
unset text

set statistics $directory/1_synth.stat.rpt
if {![file exists $statistics]} {
    utl::error FLW 61 "no synthesis statistics $statistics"
}
set handle [open $statistics]
set text [read $handle]
close $handle
if {![regexp -line {^\s+(\d+)\s+\S+\s+cells$} $text -> reported]} {
    utl::error FLW 62 "no cell count in $statistics"
}
if {$reported != [dict size $synthesis]} {
    utl::error FLW 63 "$netlist holds [dict size $synthesis] instances, $statistics reports $reported"
}

# The fewest buffers that hold a net to the Liberty fanout limit: with b buffers there are
# n + b loads and b + 1 drivers of at most eight each, so b >= (n - 8) / 7. Tie nets are
# left out because repair_tie_fanout splits them, and the scan enable has no loads yet.
set fanout_limit 8
proc fanout_floor {block} {
    global fanout_nets fanout_buffers fanout_limit
    set fanout_nets 0
    set fanout_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > $fanout_limit} {
            incr fanout_nets
            incr fanout_buffers [expr {($loads - $fanout_limit + $fanout_limit - 2) / ($fanout_limit - 1)}]
        }
    }
}

proc database {stage} {
    global directory
    set file $directory/$stage.odb
    if {![file exists $file]} {
        utl::error FLW 64 "no database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set cells {}
    set blocks 0
    if {$stage eq "2_floorplan"} {
        fanout_floor [[$db getChip] getBlock]
    }
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr blocks
            continue
        }
        dict set cells [string map {\\ {}} [$inst getName]] [$master getName]
    }
    odb::dbDatabase_destroy $db
    return [list $cells $blocks]
}

proc apart {master} {
    if {[string match sg13g2_fill_* $master]} {
        return fill
    }
    if {[string match sg13g2_decap_* $master]} {
        return "tap and decap"
    }
    return ""
}

# counts
foreach kind [concat $kinds $apart] {
    set added($kind) 0
    set removed($kind) 0
    set final($kind) 0
}
set detail {}
set unknown {}
set origin {}
set blocks 0
set previous {}
dict for {name master} $synthesis {
    if {[string match sg13g2_* $master]} {
        dict set previous $name $master
        dict set origin $name synthesis
    } else {
        incr blocks
    }
}
set synthesized [dict size $previous]
set swapped 0
set changed 0
set history {}

foreach stage $stages {
    lassign [database $stage] current stage_blocks
    if {$stage_blocks != $blocks} {
        utl::error FLW 65 "$stage has $stage_blocks macros, synthesis $blocks"
    }
    set stage_added 0
    set stage_removed 0
    set resized 0
    dict for {name master} $current {
        if {[dict exists $previous $name]} {
            set before [dict get $previous $name]
            if {$before ne $master} {
                if {$stage eq "2_floorplan" && [string match sg13g2_df* $before] && [string match sg13g2_sdf* $master]} {
                    incr swapped
                } elseif {$stage eq "2_floorplan"} {
                    incr changed
                } else {
                    incr resized
                }
            }
            continue
        }
        set index [classify $stage $name $master]
        if {$index >= 0} {
            lassign [lindex $rules $index] kind step
        } else {
            set kind unclassified
            set step "no rule"
            lappend unknown "$stage $name $master"
        }
        dict set origin $name $kind
        incr added($kind)
        dict incr detail [list $kind $step $stage added]
        incr stage_added
    }
    dict for {name master} $previous {
        if {[dict exists $current $name]} continue
        set kind [dict get $origin $name]
        incr removed($kind)
        dict incr detail [list $kind "" $stage removed]
        dict unset origin $name
        incr stage_removed
    }
    set logic 0
    set filled 0
    dict for {name master} $current {
        if {[apart $master] eq ""} {
            incr logic
        } else {
            incr filled
        }
    }
    lappend history [list $stage $logic $filled $stage_added $stage_removed $resized]
    set previous $current
}
dict for {name kind} $origin {
    incr final($kind)
}

# report
set total 0
foreach kind $kinds {
    if {$kind ni $apart} {
        incr total $final($kind)
    }
}
puts "cells $level: databases in $directory"
puts [format "cells %s: %d standard cells and %d macros at synthesis (%s)" $level $synthesized $blocks [file tail $netlist]]
puts [format "cells %s: %d flops swapped for scan flops at the floorplan, count unchanged, %d other cells changed there" \
    $level $swapped $changed]
puts [format "cells %s: %d nets over the fanout limit of %d at the floorplan, tie nets aside, which need at least %d buffers" \
    $level $fanout_nets $fanout_limit $fanout_buffers]
puts ""
puts [format "stage %-12s %7s %7s %7s %7s %7s" database logic fill added removed resized]
puts [format "stage %-12s %7d %7s %7s %7s %7s" 1_synth $synthesized - - - -]
foreach line $history {
    puts [format "stage %-12s %7d %7d %7d %7d %7d" {*}$line]
}
puts ""
puts [format "kind %-16s %7s %7s %7s" "" added removed final]
foreach kind $kinds {
    if {$kind eq "unclassified" && !$added(unclassified)} continue
    set shown [expr {$kind eq "synthesis" ? $synthesized : $added($kind)}]
    puts [format "kind %-16s %7d %7d %7d" $kind $shown $removed($kind) $final($kind)]
}
puts [format "kind %-16s %7s %7s %7d" "logic total" "" "" $total]
foreach kind $apart {
    puts [format "kind %-16s %7d %7d %7d" $kind $added($kind) $removed($kind) $final($kind)]
}
puts ""
puts [format "step %-14s %-48s %-12s %7s %7s" kind step database added removed]
set lines {}
dict for {key count} $detail {
    lassign $key kind step stage what
    if {$what eq "added"} {
        dict set lines [list $kind $step $stage] added $count
    } else {
        dict set lines [list $kind "(removed)" $stage] removed $count
    }
}
foreach kind [concat $kinds $apart] {
    foreach stage $stages {
        dict for {key counts} $lines {
            lassign $key line_kind step line_stage
            if {$line_kind ne $kind || $line_stage ne $stage} continue
            set add [expr {[dict exists $counts added] ? [dict get $counts added] : 0}]
            set cut [expr {[dict exists $counts removed] ? [dict get $counts removed] : 0}]
            puts [format "step %-14s %-48s %-12s %7d %7d" $kind $step $stage $add $cut]
        }
    }
}

# Each buffer that repair added is traced through the buffers added after synthesis to the
# cell or port that starts its net and to the pins that it ends on, a port by its bus name and
# a macro by its master. An end at an output port wins over a macro, and a macro over a register
# pin, so a buffer shared by both counts as a port path.
set traced {"hold buffers" "design repair" "timing repair"}
set db [odb::dbDatabase_create]
odb::read_db $db $directory/final.odb
set block [[$db getChip] getBlock]

proc added_buffer {inst} {
    global origin
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $origin $name] || [dict get $origin $name] eq "synthesis"} {
        return 0
    }
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc cell_class {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [$master getName]
    }
    if {[$master isSequential]} {
        return register
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        return tie
    }
    return logic
}

proc start_of {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [regsub {\[\d+\]$} [$bterm getName] {}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        if {![added_buffer $inst]} {
            return [cell_class $inst]
        }
    }
}

set end_order {"register data" "scan data" "register control" logic}
proc end_of {inst} {
    global end_order
    set ends {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set ends "output port" [regsub {\[\d+\]$} [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[added_buffer $load]} {
                lappend queue $load
                continue
            }
            set class [cell_class $load]
            set pin [[$iterm getMTerm] getName]
            if {$class eq "register"} {
                set class [expr {$pin eq "D" ? "register data" : $pin eq "SCD" ? "scan data" : "register control"}]
            }
            dict set ends $class 1
        }
    }
    if {[dict exists $ends "output port"]} {
        return [dict get $ends "output port"]
    }
    foreach class [dict keys $ends] {
        if {$class ni $end_order} {
            return $class
        }
    }
    foreach class $end_order {
        if {[dict exists $ends $class]} {
            return $class
        }
    }
    return none
}

set paths {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $origin $name] || [dict get $origin $name] ni $traced} continue
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
        dict incr paths [list [dict get $origin $name] "not a buffer" ""]
        continue
    }
    dict incr paths [list [dict get $origin $name] [start_of $inst] [end_of $inst]]
}
odb::dbDatabase_destroy $db

puts ""
puts [format "path %-14s %-14s %-32s %7s" kind start end cells]
foreach kind $traced {
    foreach key [lsort [dict keys $paths]] {
        lassign $key path_kind start end
        if {$path_kind ne $kind} continue
        puts [format "path %-14s %-14s %-32s %7d" $kind $start $end [dict get $paths $key]]
    }
}

if {[llength $unknown]} {
    foreach line [lrange $unknown 0 19] {
        puts "unclassified $line"
    }
    utl::error FLW 66 "[llength $unknown] cells of $level match no rule"
}
