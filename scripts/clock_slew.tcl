# Slew at every pin of the clock network on the final layout: the tree's buffers, gates and muxes
# and every clock pin that they reach. With LEVEL=column, the column alone under its own
# constraint set, whose sg13g2_buf_4 drives the clock pin; else both levels flat, inside the
# columns too. The limit is the SDC's set_max_transition -clock_path. One mode and corner a session.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
if {$level eq "column"} {
    source scripts/column_session.tcl
} elseif {$level eq "flat"} {
    source scripts/flat_session.tcl
} else {
    puts "FAIL unknown LEVEL $level (column or flat)"
    exit 1
}

set limits {}
set handle [open $sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([\d.]+)} $line -> value]} {
        lappend limits $value
    }
}
close $handle
if {![llength $limits]} {
    puts "FAIL no set_max_transition -clock_path in $sdc"
    exit 1
}
set limit [tcl::mathfunc::min {*}$limits]
if {!$clock_tree_built} {
    puts "FAIL no clock tree at one level at least, so there is no clock slew to measure"
    exit 1
}

sta::worst_slack_cmd max
set measured 0
set over {}
set unknown {}
set worst [list 0.0 none]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {![string is double -strict $slew] || $slew < 0.0} {
        lappend unknown $name
        continue
    }
    incr measured
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
    }
    if {$slew > $limit} {
        lappend over [list $slew $name]
    }
}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew >= 0.0} {
        incr measured
        if {$slew > $limit} {
            lappend over [list $slew [get_full_name $port]]
        }
    }
}

puts [format "clock slew %s %s %s: %d clock pins, worst %.3f ns at %s, limit %.3f ns" \
    $level $mode $corner $measured {*}$worst $limit]
set failures 0
if {$measured == 0} {
    puts "FAIL no clock pin was measured"
    incr failures
}
if {[llength $unknown]} {
    puts "FAIL [llength $unknown] clock pins have no slew: [lrange $unknown 0 9]"
    incr failures
}
if {[llength $over]} {
    set over [lsort -real -decreasing -index 0 $over]
    foreach item [lrange $over 0 19] {
        puts [format "over: %.3f ns at %s" {*}$item]
    }
    puts "FAIL [llength $over] clock pins over the limit of $limit ns"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS clock slew $level in $mode at $corner"
