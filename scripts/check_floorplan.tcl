source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    eval $::env(CHECK_SETTINGS)
}

array set targets {
    column {utilization 0.52 top_layer Metal5 supply_layer TopMetal1}
    array {utilization 0.50 top_layer TopMetal1 supply_layer TopMetal2}
}
array set target $targets($::env(LEVEL))
set scan_length_limit 1400

read_kit_lefs $extra_lefs
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc item {status name detail} {
    puts "$status $name: $detail"
    if {$status eq "FAIL"} {
        incr ::failures
    }
}

proc verdict {ok} {
    return [expr {$ok ? "PASS" : "FAIL"}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

set die [list [to_um [[$block getDieArea] xMin]] [to_um [[$block getDieArea] yMin]] \
    [to_um [[$block getDieArea] xMax]] [to_um [[$block getDieArea] yMax]]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
lassign [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# die aspect ratio and the keep-out, measured as the placement blockage at the southeast corner
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
if {$::env(LEVEL) eq "array"} {
    item [verdict [expr {$aspect >= 1.2 && $aspect <= 1.4}]] "aspect ratio" \
        [format "%.0f x %.0f um is %.2f:1 (target about 1.3:1, 1.2 to 1.4)" $die_width $die_height $aspect]
    set keepout_size 0.0
    foreach blockage [$block getBlockages] {
        lassign [box_of $blockage] bx0 by0 bx1 by1
        if {abs($bx1 - $die_x1) < 0.01 && abs($by0 - $die_y0) < 0.01} {
            set keepout_size [expr {min($bx1 - $bx0, $by1 - $by0)}]
            set keepout_square [expr {abs(($bx1 - $bx0) - ($by1 - $by0)) < 0.01}]
        }
    }
    set sixth [expr {$die_height / 6}]
    item [verdict [expr {$keepout_size > 0 && $keepout_square && abs($keepout_size - $sixth) <= 1.0}]] "keep-out size" \
        [format "%.1f um square (a sixth of the die height is %.1f um)" $keepout_size $sixth]
} else {
    item [verdict [expr {1.0 / $aspect >= 2.3 && 1.0 / $aspect <= 2.7}]] "aspect ratio" \
        [format "%.2f x %.0f um is 1:%.2f (target about 1:2.5, 1:2.3 to 1:2.7)" $die_width $die_height [expr {1.0 / $aspect}]]
}

# utilization from the synthesized netlist
set statistics [open $build/1_synth.stat.rpt]
regexp {Chip area for module '[^']*': ([0-9.]+)} [read $statistics] -> synthesized_area
close $statistics
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$::env(LEVEL) eq "array"} {
    set columns [macros_of $column_master]
    set band_top [lindex [box_of [lindex $columns 0]] 1]
    set core_area [expr {($core_x1 - $core_x0) * ($band_top - $core_y0) - $keepout_size * $keepout_size}]
}
set utilization [expr {$synthesized_area / $core_area}]
item [verdict [expr {abs($utilization - $target(utilization)) <= 0.01}]] utilization \
    [format "%.1f%% of %.0f um2 (target %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $target(utilization)}]]

# keep-out
if {$::env(LEVEL) eq "array"} {
    set keepout [list [expr {$die_x1 - $keepout_size}] $die_y0 $die_x1 [expr {$die_y0 + $keepout_size}]]
    lassign $keepout kx0 ky0 kx1 ky1
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        lassign [box_of $blockage] bx0 by0 bx1 by1
        if {$bx0 <= $kx0 && $by0 <= $ky0 && $bx1 >= $kx1 && $by1 >= $ky1} {
            set placement_blocked 1
        }
    }
    set blocked_layers {}
    foreach obstruction [$block getObstructions] {
        lassign [box_of $obstruction] bx0 by0 bx1 by1
        if {$bx0 <= $kx0 && $by0 <= $ky0 && $bx1 >= $kx1 && $by1 >= $ky1} {
            lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
            lappend open_layers [$layer getName]
        }
    }
    set intruders {}
    foreach inst [$block getInsts] {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            lappend intruders [$inst getName]
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                lassign [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {to_um $value}] x0 y0 x1 y1
                if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
                    lappend intruders "[$net getName] strap"
                }
            }
        }
    }
    item [verdict [expr {$placement_blocked && ![llength $open_layers] && ![llength $intruders]}]] keep-out \
        [format "%.0f um square at the southeast corner, placement %s, open layers {%s}, inside {%s}" \
        $keepout_size [expr {$placement_blocked ? "blocked" : "open"}] $open_layers [lrange $intruders 0 4]]
} else {
    puts "N/A keep-out: the column has none"
}

# pin sides
proc side_of {bterm} {
    lassign [box_of $bterm] x0 y0 x1 y1
    if {$x0 <= $::die_x0} { return WEST }
    if {$x1 >= $::die_x1} { return EAST }
    if {$y0 <= $::die_y0} { return SOUTH }
    if {$y1 >= $::die_y1} { return NORTH }
    return INSIDE
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set actual [side_of $bterm]
    incr checked
    if {$expected eq "" || $actual ne $expected} {
        lappend wrong "$name $actual"
    }
}
item [verdict [expr {![llength $wrong]}]] "pin sides" "[expr {$checked - [llength $wrong]}] of $checked on their edge [lrange $wrong 0 5]"

if {$::env(LEVEL) eq "column"} {
    set far {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[side_of $bterm] eq "SOUTH" && [lindex [box_of $bterm] 2] > $south_pin_limit} {
            lappend far [$bterm getName]
        }
    }
    item [verdict [expr {![llength $far]}]] "south pins" "all within the west $south_pin_limit um [lrange $far 0 5]"

    set clock_x [lindex [box_of [$block findBTerm core_clk]] 0]
    set free_x1 [lindex [box_of [lindex [macros_of $bank_master] 0]] 0]
    set middle [expr {($core_x0 + $free_x1 - $macro_halo) / 2}]
    item [verdict [expr {abs($clock_x - $middle) <= 10.0}]] "clock pin" [format "core_clk at x %.1f um, middle of the free stretch %.1f um" $clock_x $middle]

    set uneven {}
    set pairs 0
    foreach {west east} $pin_pairs {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match "$west\\\[*" $name]} continue
            set partner [$block findBTerm [string map [list $west $east] $name]]
            incr pairs
            if {$partner eq "NULL" || abs([lindex [box_of $bterm] 1] - [lindex [box_of $partner] 1]) > 0.001} {
                lappend uneven $name
            }
        }
    }
    item [verdict [expr {$pairs && ![llength $uneven]}]] "lane heights" "[expr {$pairs - [llength $uneven]}] of $pairs west and east pairs level [lrange $uneven 0 5]"

    set context_y0 [lindex [box_of [lindex [macros_of $context_master] 0]] 1]
    set crossing {}
    foreach bterm [$block getBTerms] {
        if {[string match win_* [$bterm getName]] && [lindex [box_of $bterm] 3] > $context_y0 - $macro_halo} {
            lappend crossing [$bterm getName]
        }
    }
    item [verdict [expr {![llength $crossing]}]] "lane band" [format "every lane pin below the context memory halo (%.1f um) %s" \
        [expr {$context_y0 - $macro_halo}] [lrange $crossing 0 5]]
}

if {$::env(LEVEL) eq "array"} {
    set low {}
    foreach bterm [$block getBTerms] {
        if {[string match so_* [$bterm getName]] && [lindex [box_of $bterm] 1] < $die_y0 + $keepout_size} {
            lappend low [$bterm getName]
        }
    }
    item [verdict [expr {![llength $low]}]] "sample output pins" "all above the keep-out [lrange $low 0 5]"

    set program_x1 [lindex [box_of [lindex [macros_of $program_master] 0]] 2]
    set outside {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [side_of $bterm] ne "SOUTH"} continue
        lassign [box_of $bterm] x0 y0 x1 y1
        if {$x0 < $program_x1 || $x1 > $die_x1 - $keepout_size} {
            lappend outside [$bterm getName]
        }
    }
    item [verdict [expr {![llength $outside]}]] "south pins" \
        [format "all between the program memory (%.1f um) and the keep-out (%.1f um) %s" $program_x1 [expr {$die_x1 - $keepout_size}] [lrange $outside 0 5]]

    set channels {}
    set previous ""
    foreach column [macros_of $column_master] {
        lassign [box_of $column] x0 y0 x1 y1
        if {$previous ne ""} {
            lappend channels [expr {$x0 - $previous}]
        }
        set previous $x1
    }
    item [verdict [expr {[tcl::mathfunc::max {*}$channels] <= 20.0}]] "column channels" \
        "{[lmap channel $channels {format %.2f $channel}]} um between columns (at most 20)"
}

# macro orientation and place
proc orientation_item {name inst expected detail} {
    set actual [$inst getOrient]
    item [verdict [expr {$actual eq $expected}]] $name "[$inst getName] $actual (expected $expected) $detail"
}
if {$::env(LEVEL) eq "column"} {
    set context [lindex [macros_of $context_master] 0]
    lassign [box_of $context] x0 y0 x1 y1
    orientation_item "context memory" $context $context_orientation [format "x %.1f to %.1f, y %.1f to %.1f, core top %.1f" $x0 $x1 $y0 $y1 $core_y1]
    lassign [macros_of $bank_master] bank_0 bank_1
    lassign [box_of $bank_0] a0 b0 a1 b1
    lassign [box_of $bank_1] c0 d0 c1 d1
    orientation_item "operand bank 0" $bank_0 [lindex $bank_orientations 0] [format "x %.1f to %.1f, y %.1f to %.1f" $a0 $a1 $b0 $b1]
    orientation_item "operand bank 1" $bank_1 [lindex $bank_orientations 1] [format "x %.1f to %.1f, y %.1f to %.1f" $c0 $c1 $d0 $d1]
    set placed [expr {abs($y1 - $core_y1) < 1.0 && abs($x0 - $core_x0) < 1.0 && $b0 - $core_y0 < 1.0 && $core_x1 - $a1 < 2.0 && $d0 > $b1}]
    item [verdict $placed] "macro places" [format "context at the northwest corner, banks at the southeast with a %.1f um channel" [expr {$d0 - $b1}]]
} else {
    set index 0
    foreach column [macros_of $column_master] {
        orientation_item "column $index" $column $column_orientation [format "x %.1f" [lindex [box_of $column] 0]]
        incr index
    }
    set index 0
    foreach buffer [macros_of $buffer_master] {
        orientation_item "sample buffer $index" $buffer [lindex $buffer_orientations $index] [format "x %.1f y %.1f" {*}[lrange [box_of $buffer] 0 1]]
        incr index
    }
    set program [lindex [macros_of $program_master] 0]
    orientation_item "program memory" $program $program_orientation [format "x %.1f y %.1f" {*}[lrange [box_of $program] 0 1]]
}

# routing layers
set top [lindex [split $signal_layers -] 1]
set above {}
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
item [verdict [expr {$top eq $target(top_layer) && ![llength $above]}]] "routing layers" \
    "signals $signal_layers (target up to $target(top_layer)) [lrange $above 0 5]"

set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
item [verdict [expr {$supply_layers eq [list $target(supply_layer)]}]] "supply pins" "on {$supply_layers} (target $target(supply_layer))"

# scan
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
item [verdict [expr {$scan && ![llength $plain]}]] "scan flops" "$scan scan flops, [llength $plain] plain [lrange $plain 0 3]"

# chains, traced from each scan input through buffers to the next scan flop and on to the chain's end
proc through_buffers {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend ends {*}[through_buffers $output]
            }
        } elseif {[string match sg13g2_sdf* $cell] && $pin eq "SCD"} {
            lappend ends [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend ends [list pin "[$inst getName]/$pin"]
        } elseif {[string match sg13g2_and2_* $cell]} {
            # the gate drives its port through the port buffer
            foreach end [through_buffers [[$inst findITerm X] getNet]] {
                if {[lindex $end 0] eq "port" && [lindex $end 1] in $::scan_gated_outputs} {
                    lappend ends [list gated [lindex $end 1]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] in $::chain_ends} {
            lappend ends [list port [$bterm getName]]
        }
    }
    return $ends
}

# the port behind a net, back through buffers, inverters and clock gates
proc root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set column_lengths {}
if {$::env(LEVEL) eq "array" && [file exists $build_root/column/scan_chains.rpt]} {
    set handle [open $build_root/column/scan_chains.rpt]
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend column_lengths [lindex $line 4]
    }
    close $handle
}

set chain_ends {}
foreach {clock count from to} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
        lappend chain_ends [string map [list %i $index] $to]
    }
}

set expected 0
set traced 0
set chain_index 0
set lengths {}
set faults {}
foreach {clock count from to} $scan_chains {
    incr expected $count
    for {set index 0} {$index < $count} {incr index} {
        set source [string map [list %i $index] $from]
        set sink [string map [list %i $index] $to]
        set net [[$block findBTerm $source] getNet]
        set length 0
        set domains {}
        set enables {}
        set last ""
        set end ""
        while {$net ne "NULL"} {
            set ends [through_buffers $net]
            set flops [lsearch -all -inline -index 0 $ends flop]
            set others [lsearch -all -inline -not -index 0 $ends flop]
            if {[llength $flops] + [llength $others] != 1} {
                lappend faults "chain $chain_index forks or stops after $length flops"
                break
            }
            if {[llength $others]} {
                set end [lindex $others 0 1]
                break
            }
            set last [lindex $flops 0 1]
            incr length
            lappend domains [root_port [[$last findITerm CLK] getNet]]
            lappend enables [root_port [[$last findITerm SCE] getNet]]
            set net [[$last findITerm Q] getNet]
        }
        set domains [lsort -unique $domains]
        set enables [lsort -unique $enables]
        if {$end ne $sink} {
            lappend faults "chain $chain_index ends at {$end}, not $sink"
        }
        if {$domains ne [list $clock]} {
            lappend faults "chain $chain_index clocked by {$domains}"
        }
        if {$enables ne {scan_en}} {
            lappend faults "chain $chain_index enabled by {$enables}"
        }
        if {$last ne "" && [first_stage $last]} {
            lappend faults "chain $chain_index ends on the synchronizer stage [$last getName]"
        }
        # core chains of the array run on through chain i of every column
        set through $length
        if {[string match */scan_in* $sink] && [llength $column_lengths] > $index} {
            set through [expr {$length + 4 * [lindex $column_lengths $index]}]
        } elseif {$::env(LEVEL) eq "column"} {
            set through [expr {4 * $length}]
        }
        puts [format "chain %d: %s, %d flops from %s to %s, %d through the array" $chain_index $clock $length $source $end $through]
        lappend lengths $through
        incr traced $length
        incr chain_index
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
item [verdict [expr {![llength $faults]}]] chains \
    "$chain_index chains (expected $expected), one clock and scan_en each [lrange $faults 0 3]"
item [verdict [expr {$traced == $scan}]] "chain coverage" "$traced of $scan scan flops on a chain"
item [verdict [expr {$longest <= $scan_length_limit}]] "chain length" \
    "longest $longest flops through the four columns (at most $scan_length_limit)"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
