set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 30 "no cell $name"
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$root eq "" && $driver ne "NULL"} {
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
                break
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that an input port drives, behind its port buffer if it has one.
proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm X] getNet]
        }
    } elseif {[llength $loads] == 0} {
        # An input that synthesis left unread got no port buffer: it gets one at its pin.
        set tag [string map {[ _ ] {}} $name]
        set buffer [add_cell sg13g2_buf_4 port_buffer_$tag [center $bterm]]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create [ord::get_db_block] ${tag}_buffered]
        [$buffer findITerm X] connect $net
    }
    return $net
}

# A port that synthesis tied low shares the tie net with other constants: it gets a net of its own.
proc free_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        if {[$net getName] eq $name} {
            $net rename "tie_[string map {[ _ ] {}} $name]"
        }
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
}

proc add_cell {cell name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# scan flops of each clock, synchronizer pairs kept together with the first stage leading
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock $inst
}
proc first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# The second stage is the register that the first stage's output feeds, whatever synthesis named it.
set seconds {}
set units {}
dict for {clock insts} $flops {
    foreach inst $insts {
        if {![first_stage $inst]} continue
        set second {}
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend second [$load getInst]
            }
        }
        if {[llength $second] != 1} {
            utl::error FLW 31 "synchronizer stage [$inst getName] feeds [llength $second] registers"
        }
        dict set seconds [[lindex $second 0] getName] $inst
        set partners([$inst getName]) [lindex $second 0]
    }
    foreach inst $insts {
        if {[dict exists $seconds [$inst getName]]} continue
        set members [list $inst]
        if {[info exists partners([$inst getName])]} {
            lappend members $partners([$inst getName])
        }
        dict lappend units $clock [list {*}[center $inst] $members]
    }
}

foreach clock [dict keys $units] {
    if {$clock ni [lmap {name count from to} $scan_chains {set name}]} {
        utl::error FLW 33 "scan flops on $clock belong to no chain"
    }
}

# Each clock's flops are cut into equal slices along the scan axis, and every slice is walked
# in strips across it, turning at each strip, so that neighbours in a chain are neighbours on the die.
proc order_chains {units count axis strip} {
    set primary [expr {$axis eq "x" ? 0 : 1}]
    set secondary [expr {1 - $primary}]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set sorted [lsort -integer -index $primary $units]
    set chains {}
    set taken 0
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal [expr {round(double($total) * ($chain + 1) / $count)}]
        set end $start
        while {$end < [llength $sorted] && $taken < $goal} {
            incr taken [llength [lindex $sorted $end 2]]
            incr end
        }
        set slice [lrange $sorted $start [expr {$end - 1}]]
        set start $end
        set base [lindex $slice 0 $primary]
        set strips {}
        foreach unit $slice {
            dict lappend strips [expr {int(([lindex $unit $primary] - $base) / [um $strip])}] $unit
        }
        set walk {}
        foreach index [lsort -integer [dict keys $strips]] {
            set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
            foreach unit [lsort -integer $order -index $secondary [dict get $strips $index]] {
                lappend walk {*}[lindex $unit 2]
            }
        }
        lappend chains $walk
    }
    return $chains
}

# stitching, from the scan input through every flop to the chain's end
set chain_index 0
set report {}
foreach {clock count from to} $scan_chains {
    if {![dict exists $units $clock]} {
        utl::error FLW 32 "no scan flops on $clock"
    }
    set walks [order_chains [dict get $units $clock] $count $scan_axis $scan_strip]
    for {set index 0} {$index < $count} {incr index} {
        set source [string map [list %i $index] $from]
        set sink [string map [list %i $index] $to]
        set walk [lindex $walks $index]

        set net [net_of_port $source]
        foreach inst $walk {
            [$inst findITerm SCD] connect $net
            [$inst findITerm SCE] connect [net_of_port scan_en]
            set net [[$inst findITerm Q] getNet]
        }

        # the end: a block's scan input, or an output port behind a buffer, or behind an AND with test_mode
        if {[string first / $sink] >= 0} {
            set pin [$block findITerm $sink]
            set tied [$pin getNet]
            $pin disconnect
            $pin connect $net
            # a tie cell left without loads goes too
            if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                set driver [lindex [$tied getITerms] 0]
                if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$driver getInst]
                    odb::dbNet_destroy $tied
                }
            }
        } else {
            set gated [expr {[lsearch -exact $scan_gated_outputs $sink] >= 0}]
            set port_net [free_port $sink]
            set location [center [$block findBTerm $sink]]
            set name "scan_out_[string map {[ _ ] {}} $sink]"
            if {$gated} {
                # the gate, then a buffer at the port like every other output
                set gate [add_cell sg13g2_and2_1 ${name}_gate $location]
                [$gate findITerm A] connect $net
                [$gate findITerm B] connect [net_of_port test_mode]
                set net [odb::dbNet_create $block ${name}_gated]
                [$gate findITerm X] connect $net
                set cell [add_cell sg13g2_buf_4 $name $location]
                [$cell findITerm A] connect $net
            } else {
                set cell [add_cell sg13g2_buf_4 $name $location]
                [$cell findITerm A] connect $net
            }
            [$cell findITerm X] connect $port_net
        }
        puts [format "scan: chain %d on %s from %s to %s, %d flops" $chain_index $clock $source $sink [llength $walk]]
        lappend report [list $chain_index $clock $source $sink [llength $walk]]
        incr chain_index
    }
}

set handle [open $build/scan_chains.rpt w]
foreach line $report {
    puts $handle $line
}
close $handle
