source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/array/setup.tcl
set_thread_count 4

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/3_place.odb
read_constraints $sdc_files
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the columns' own mean register latency at slow, which the column's views give
set handle [open $build_root/column/${column_master}_slow.latency]
set column_internal [string trim [read $handle]]
close $handle
puts [format "clock: column internal latency %.3f ns at slow" $column_internal]

# The tied lane inputs of the end columns face margins without rows, so the tie cells that
# placement gave each of them stand far off and their nets cross the columns. Every tied pin of a
# column shares the first tie cell of its kind instead.
set block [ord::get_db_block]

# The core chains end on the first column's scan inputs, which the RTL ties low. An AND with
# scan_en ahead of each keeps them low in functional mode, so the column sees what the RTL
# gives it and the equivalence checks compare like with like.
set scan_enable [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [[$scan_enable findITerm X] getNet]
# A column input fed by a boundary buffer is reached at that buffer's input, since the stub
# between them is kept from repair.
proc column_side {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match boundary_in_* [$driver getName]]} {
            return [$driver findITerm A]
        }
    }
    return $iterm
}

set gated 0
foreach column [macros_of $column_master] {
    foreach iterm [$column getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_in* $pin]} continue
        set iterm [column_side $iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        # a link between two columns' chains is driven by the boundary buffer of the earlier
        # column's scan_out, which stands for that column here: the RTL joins those pins directly
        set driver [[$net getFirstOutput] getInst]
        if {[string match boundary_out_* [$driver getName]]} {
            set upstream [[$driver findITerm A] getNet]
            if {$upstream ne "NULL" && [$upstream getFirstOutput] ne "NULL"} {
                set driver [[$upstream getFirstOutput] getInst]
            }
        }
        if {[[$driver getMaster] isBlock]} continue
        # only the first column's scan inputs are tied low in the RTL; a gate on any other
        # column's would make the layout differ from the RTL in functional mode
        if {[$column getName] ne "u_column_0"} {
            utl::error FLW 23 "chain end gate on [$column getName]/$pin, whose scan input the RTL joins to a column"
        }
        set box [$iterm getBBox]
        set name chain_end_gate_$gated
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
        $gate setLocation [$box xMin] [expr {[$box yMin] - [um [expr {$macro_halo + 4.0}]]}]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable
        set output [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $output
        [$gate findITerm X] connect $output
        incr gated
    }
}
puts "clock: $gated chain ends into the columns gated with scan_en"
set merged 0
foreach column [macros_of $column_master] {
    set keepers {}
    foreach iterm [$column getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set tie [[$net getFirstOutput] getInst]
        set cell [[$tie getMaster] getName]
        if {$cell ni {sg13g2_tielo sg13g2_tiehi}} continue
        if {![dict exists $keepers $cell]} {
            dict set keepers $cell $net
            continue
        }
        $iterm disconnect
        $iterm connect [dict get $keepers $cell]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
        incr merged
    }
}
puts "clock: $merged tied column pins moved to shared tie cells"

# trunk to the columns
# The tree builder spread the four column pins over nearly 4 ns, so the columns get an H-shaped
# trunk of their own: the port to the middle of the row, two equal arms to the midpoints between
# column pairs, and four equal arms to the pins. Buffers stand at most a spacing apart.
set port_net [[$block findBTerm core_clk] getNet]
set loads [$port_net getITerms]
set trunk_index 0

proc trunk_buffer {x y input} {
    global block trunk_index clock_trunk_cell
    set name clock_trunk_$trunk_index
    incr trunk_index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # a net named like its buffer stops the netlist readers of the sign-off flow
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# buffers along the upright leg first and then the level one, the last at the end point
proc trunk_arm {from to input {make trunk_buffer}} {
    global clock_trunk_spacing
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set stages [expr {max(1, int(ceil($length / $clock_trunk_spacing)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($y1 - $y0)} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
        set net [$make {*}$point $net]
    }
    return $net
}

set columns [macros_of $column_master]
set pins {}
foreach column $columns {
    set box [[$column findITerm core_clk] getBBox]
    lappend pins [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [$box yMin]]]
}
set spine_y [expr {[lindex $pins 0 1] - $clock_trunk_drop}]
set left_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
set right_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
set middle_x [expr {($left_x + $right_x) / 2}]
set port_box [[$block findBTerm core_clk] getBBox]
set port [list [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [expr {[to_um [$port_box yMax]] + 10.0}]]

# The port drove the trunk's first buffer 253 um up and the register root's delay buffers 835 um
# across, whose wire took the pin and both inputs to 0.48 to 0.52 ns at slow against the SDC's
# 0.3 ns clock-path limit (make clock-slew on release 1.0). A clock input buffer beside the pin is
# now the port's one load, and the trunk and the register branch start from it.
set input_inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] clock_input]
$input_inst setLocation [um [lindex $port 0]] [um [lindex $port 1]]
$input_inst setPlacementStatus PLACED
[$input_inst findITerm A] connect $port_net
set input_net [odb::dbNet_create $block clock_input_net]
$input_net setSigType CLOCK
[$input_inst findITerm X] connect $input_net

set middle [trunk_arm $port [list $middle_x $spine_y] $input_net]
set arms {}
foreach side_x [list $left_x $right_x] {
    lappend arms [trunk_arm [list $middle_x $spine_y] [list $side_x $spine_y] $middle]
}
set index 0
foreach column $columns pin $pins {
    set arm [lindex $arms [expr {$index / 2}]]
    set side_x [expr {$index < 2 ? $left_x : $right_x}]
    set leaf [trunk_arm [list $side_x $spine_y] [list [lindex $pin 0] $spine_y] $arm]
    set iterm [$column findITerm core_clk]
    $iterm disconnect
    $iterm connect $leaf
    incr index
}
puts "clock: column trunk of $trunk_index buffers, spine at $spine_y um"

# The array's registers and SRAMs hang on a root buffer of their own beside the port,
# which the delay that matches them to the columns goes ahead of.
set registers_net [trunk_buffer {*}$port $input_net]
set register_root [[$registers_net getFirstOutput] getInst]
$registers_net rename core_clk_registers
foreach iterm $loads {
    if {[[$iterm getInst] getMaster] eq [[lindex $columns 0] getMaster]} continue
    $iterm disconnect
    $iterm connect $registers_net
}
set_dont_touch [get_nets clock_trunk_*]

# The Liberty fanout limit of 8 binds the tree as well, so leaves are clustered by eight.
clock_tree_synthesis -clk_nets {core_clk_registers reg_clk} \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder moves the register root from beside the port to the root of its tree, 835 um
# away on release 1.0, so the root is reached by a branch of its own from the clock input buffer,
# with buffers at most a trunk spacing apart, the last a spacing or less before the root.
lassign [$register_root getLocation] root_x root_y
set branch_end [list [to_um $root_x] [to_um $root_y]]
lassign $port x0 y0
lassign $branch_end x1 y1
set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
set stages [expr {max(1, int(ceil($length / $clock_trunk_spacing)))}]
set net $input_net
for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($y1 - $y0)} {
        set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
        set rest [expr {$along - abs($y1 - $y0)}]
        set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
    }
    set net [trunk_buffer {*}$point $net]
}
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $net
set_dont_touch [get_nets {clock_trunk_* clock_input_net}]
# the delay that matches the registers to the columns goes in on the root's own input net
unset_dont_touch [get_nets [$net getName]]
puts [format "clock: register root at (%.1f, %.1f), %.0f um from the port, behind %d branch buffers" \
    {*}$branch_end $length [expr {$stages - 1}]]
estimate_parasitics -placement

# The port budgets count from the mean register arrival, so the SDC is read again on the built tree.
set ::clock_tree_built 1
read_constraints $sdc_files
# The scan enable is left free here, so that hold is repaired on the shift paths as well.
unset_case_analysis [get_ports scan_en]

# late arrivals are the slow corner's and early ones the fast corner's
proc report_column_pins {corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set times {}
    foreach column [macros_of $::column_master] {
        lappend times [get_property [get_pins [$column getName]/core_clk] $property]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock: column pins at %s {%s} ns, spread %.3f ns" $corner [join [lmap time $times {format %.3f $time}]] $spread]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set pin_mean [report_column_pins slow]
set target [expr {$pin_mean + $column_internal}]
lassign [report_clock_tree core_clk slow] earliest latest mean

# delay ahead of the register root, a buffer at a time, up to the columns' mean latency
set root_buffer $register_root
lassign [$root_buffer getLocation] x y
set delays 0
while {$mean < $target - $clock_delay_tolerance && $delays < 60} {
    insert_buffer -buffer_cell $clock_trunk_cell -load_pins [get_pins [$root_buffer getName]/A] \
        -location [list [to_um $x] [to_um $y]] -buffer_name clock_match_$delays -net_name clock_match_$delays
    set root_buffer [[[[$root_buffer findITerm A] getNet] getFirstOutput] getInst]
    incr delays
    estimate_parasitics -placement
    lassign [report_clock_tree core_clk slow] earliest latest mean
}
puts [format "clock: %d delay buffers, registers at %.3f ns against the columns' %.3f ns" $delays $mean $target]
report_clock_tree reg_clk slow

# The tree clocks the sample buffers about 1.5 ns ahead of the registers that write them, while
# their read paths have over 2 ns to spare, so each sample buffer's clock pin gets buffers
# beside it until it arrives the skew below later than before.
foreach macro [macros_of $buffer_master] {
    set pin [get_pins [$macro getName]/A_CLK]
    set start [get_property $pin arrival_max_rise]
    set box [[$macro findITerm A_CLK] getBBox]
    set added 0
    while {[get_property $pin arrival_max_rise] < $start + $sram_clock_skew && $added < 12} {
        set name clock_sram_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_$added
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [to_um [$box xMin]] [to_um [$box yMin]]] -buffer_name $name -net_name $name
        incr added
        estimate_parasitics -placement
    }
    puts [format "clock: %s clocked %.3f ns later by %d buffers" [$macro getName] \
        [expr {[get_property $pin arrival_max_rise] - $start}] $added]
}

# The placer's buffers carried the core reset copy to the columns along a chain of small
# cells, over 3 ns from the copy to the far column in sign-off's extraction against the south
# input budget, because the path has slack to spare. A strong buffer beside the copy's bypass
# multiplexer takes its loads, and the columns get an H of their own below the clock's.
proc reset_buffer {x y input} {
    global block reset_index clock_trunk_cell
    set name reset_trunk_$reset_index
    incr reset_index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}
set reset_index 0
set driver [[[[lindex $columns 0] findITerm core_rst_n] getNet] getFirstOutput]
while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set copy_net [$driver getNet]
set copy_loads [lsearch -all -inline -not [$copy_net getITerms] $driver]
lassign [[$driver getInst] getLocation] x y
set root [reset_buffer [to_um $x] [to_um $y] $copy_net]
foreach iterm $copy_loads {
    $iterm disconnect
    $iterm connect $root
}
set pins {}
foreach column $columns {
    set box [[$column findITerm core_rst_n] getBBox]
    lappend pins [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [$box yMin]]]
}
set reset_y [expr {[lindex $pins 0 1] - 2 * $clock_trunk_drop}]
set left_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
set right_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
set middle_x [expr {($left_x + $right_x) / 2}]
set middle [trunk_arm [list [to_um $x] [to_um $y]] [list $middle_x $reset_y] $root reset_buffer]
set arms [lmap side_x [list $left_x $right_x] {trunk_arm [list $middle_x $reset_y] [list $side_x $reset_y] $middle reset_buffer}]
set index 0
foreach column $columns pin $pins {
    set side_x [expr {$index < 2 ? $left_x : $right_x}]
    set leaf [trunk_arm [list $side_x $reset_y] [list [lindex $pin 0] $reset_y] [lindex $arms [expr {$index / 2}]] reset_buffer]
    set iterm [column_side [$column findITerm core_rst_n]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf
    # a placement buffer left without loads goes, and the ones before it in turn
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set inst [[lindex [$old getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
    incr index
}
puts "clock: core reset copy [[$driver getInst] getName] drives the columns through $reset_index buffers"
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# The column abstract carries no antenna values, so every net into a column's south edge gets a
# diode beside the pin, and every gate that a column drives gets one beside its input.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach column $columns {
    set column_y [to_um [[$column getBBox] yMin]]
    foreach iterm [$column getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[to_um [$box yMin]] > $column_y + 1.0} continue
        set places {}
        if {[$iterm isInputSignal]} {
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [um [expr {$column_y - $macro_halo - 4.0}]]]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend places [[$load getInst] getLocation]
                }
            }
        }
        # a boundary buffer's stub is kept from repair, and takes its diode all the same
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach place $places {
            set inst [odb::dbInst_create [ord::get_db_block] $diode column_diode_$diodes]
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            incr diodes
        }
        $net setDoNotTouch $kept
    }
}
puts "clock: $diodes diodes at the column edges"
global_connect
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_column_pins slow
report_column_pins fast
report_clock_tree core_clk slow
report_clock_tree core_clk fast
report_clock_tree reg_clk slow
write_db $build/4_cts.odb
