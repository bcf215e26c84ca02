source scripts/flat_session.tcl

set insertion_limit 5.1
set skew_limit 0.6
set column_insertion_limit 2.3
set column_skew_limit 0.25
set trunk_limit 2.5
set spread_limit 0.1

if {!$clock_tree_built} {
    puts "FAIL no clock tree to measure at $stage(column) and $stage(array)"
    exit 1
}
set failures [unannotated_nets]
if {$failures} {
    puts "FAIL $failures loaded nets have no parasitics"
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc judge {what value limit} {
    set result [expr {$value > $limit ? "FAIL" : "pass"}]
    puts [format "%s %-44s %7.3f ns, limit %.2f ns" $result $what $value $limit]
    if {$value > $limit} {
        incr ::failures
    }
}

# SRAM clock pins may arrive early, so they count for insertion delay and not for skew.
set all_late {}
set flop_late {}
array set column_late {}
foreach entry [register_latencies] {
    lassign $entry name early late
    set cell [[[[sta::find_pin $name] instance] cell] name]
    if {[string match sg13g2_*lgcp* $cell]} continue
    lappend all_late $late
    if {[string match RM_IHPSG13_* $cell]} continue
    lappend flop_late $late
    if {[regexp {^(u_column_\d+)/} $name -> owner]} {
        lappend column_late($owner) $late
    }
}
if {![llength $flop_late]} {
    puts "FAIL core_clk reaches no register"
    exit 1
}
puts [format "core_clk: %d clock pins, %d of them on flip-flops" [llength $all_late] [llength $flop_late]]

# both levels together
judge "insertion delay over both levels" [tcl::mathfunc::max {*}$all_late] $insertion_limit
judge "skew over both levels" [spread $flop_late] $skew_limit

# Each column is measured from the first cell on its clock port, which its
# own tree places at the pin.
set array_pin [clock_latency [sta::get_port_pin [get_ports core_clk]] max]
set column_pins {}
foreach column $columns {
    set entry {}
    set net [get_nets $column/core_clk]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_hierarchical] && [string match $column/* [get_full_name $pin]]} {
            set latency [clock_latency $pin max]
            if {$latency ne ""} {
                lappend entry $latency
            }
        }
    }
    $pins finish
    if {![llength $entry] || ![info exists column_late($column)]} {
        puts "FAIL no clock reaches $column"
        incr failures
        continue
    }
    set at_pin [tcl::mathfunc::min {*}$entry]
    lappend column_pins $at_pin
    set inside [lmap late $column_late($column) {expr {$late - $at_pin}}]
    judge "$column insertion delay from its pin" [tcl::mathfunc::max {*}$inside] $column_insertion_limit
    judge "$column skew" [spread $inside] $column_skew_limit
}

# trunk of the array
if {[llength $column_pins] == [llength $columns]} {
    judge "array pin to the column pins" [expr {[tcl::mathfunc::max {*}$column_pins] - $array_pin}] $trunk_limit
    judge "spread of the column pins" [spread $column_pins] $spread_limit
}

if {$failures} {
    puts "FAIL clock tree in $mode at $corner"
    exit 1
}
puts "PASS clock tree in $mode at $corner"
