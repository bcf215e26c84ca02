source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/array/setup.tcl
set_thread_count 8

# the Liberty fanout limit, which binds clock nets too
set clock_max_fanout 8

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/5_5_eco.odb
set_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# insert_buffer appends the same number to a buffer's name and to its net's, so each boundary
# stub net was named as its buffer, and the parasitics of such nets were read for no pin. Every
# net named as an instance gets a name of its own.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "last round: $renamed nets named as an instance renamed"

# The tree builder gave reg_clk a root that drives 16 buffers, over the Liberty fanout limit of 8.
# Each such clock driver is split in place: it and a copy of it, both a size down, take half of
# the loads each, split along the longer spread, so the depth and the input load of the tree
# stay as they were.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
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
detailed_route -output_drc $reports/5_6_last_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/5_6_last_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
}
check_antennas

puts "last round: $split clock drivers split"
write_db $build/5_6_last.odb
