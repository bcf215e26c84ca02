source scripts/flat_session.tcl

set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "build/reports/port_table$suffix.rst"}]
set unannotated [unannotated_nets]
if {$unannotated} {
    puts "FAIL $unannotated loaded nets have no parasitics"
}

# budgets as the column constraint set states them
set column_sdc [need [expr {[info exists ::env(COLUMN_SDC)] ? $::env(COLUMN_SDC) : "constraints/column_$mode.sdc"}]]
if {$missing} {
    exit 1
}
set text [read [open $column_sdc]]
regexp {create_clock -name core_clk -period (\S+)} $text -> period
regexp {set_clock_uncertainty -setup (\S+)} $text -> uncertainty
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]} $text]
set clock_ports [lmap {-> port} $clock_ports {set port}]

# A group is a port query, set to a variable or written into the delay command. Every
# input or every output matches all ports of that direction, the clock aside.
set query {\[(?:get_ports \{[^\}]*\}|all_inputs[^\]]*|all_outputs[^\]]*)\]}
proc patterns_of {query} {
    if {[regexp {^\[get_ports \{([^\}]*)\}\]$} $query -> patterns]} {
        return [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
    }
    return [list *]
}
set groups {}
foreach {-> name value} [regexp -all -inline "set (\\w+) ($query)" $text] {
    dict set groups $name [patterns_of $value]
}
foreach direction {input output} {
    set ${direction}_budget {}
    foreach {-> value target} [regexp -all -inline "set_${direction}_delay \\S+ -max (\\S+) (\\\$\\w+|$query)" $text] {
        if {[string index $target 0] eq "\$"} {
            set name [string range $target 1 end]
        } else {
            set name $target
            dict set groups $name [patterns_of $target]
        }
        dict set ${direction}_budget $name $value
    }
}
set feedthrough {}
# A bound may add the clock arrival at the reference pin (an expr), which an in-to-out
# delay does not contain, so only its first number is read.
foreach {-> value from to} [regexp -all -inline {set_max_delay (?:\[expr \{)?([\d.]+)[^\n]*? -from \[get_ports \{(\w+)\[\*\]\}\] -to \[get_ports \{(\w+)\[\*\]\}\]} $text] {
    dict set feedthrough $from [list $to $value]
}
set bounds [llength [regexp -all -inline -line {^set_max_delay } $text]]
if {![info exists period] || ![info exists uncertainty] || [dict size $feedthrough] != $bounds} {
    puts "FAIL $column_sdc lacks the clock or its uncertainty, or a set_max_delay other than from bus to bus"
    exit 1
}
if {!$bounds} {
    puts "note: $column_sdc bounds no feedthrough of its own, so a forwarded lane is held to the two port budgets"
}

proc group_of {port direction} {
    if {$port in $::clock_ports} {
        return ""
    }
    # a later delay on a port replaces an earlier one, as in the constraint set
    foreach name [lreverse [dict keys [set ::${direction}_budget]]] {
        if {![dict exists $::groups $name]} continue
        foreach pattern [dict get $::groups $name] {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return ""
}

# every port but the clock needs a budget
set unbudgeted {}
foreach pin [get_pins [lindex $columns 0]/*] {
    set port [string range [get_full_name $pin] [string length [lindex $columns 0]/] end]
    if {$port ni $clock_ports && [group_of $port [get_property $pin direction]] eq ""} {
        lappend unbudgeted [regsub {\[\d+\]$} $port {}]
    }
}
if {[llength $unbudgeted]} {
    puts "FAIL $column_sdc has no budget for [join [lsort -unique $unbudgeted] {, }]"
    exit 1
}

# mean clock arrival at each column's registers
set latencies [register_latencies]
foreach column $columns {
    set sum 0.0
    set count 0
    foreach entry $latencies {
        lassign $entry pin early late
        if {[string match $column/* $pin]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        puts "FAIL no core_clk register in $column"
        exit 1
    }
    set mean($column) [expr {$sum / $count}]
    puts [format "mean clock arrival at %s: %.3f ns over %d registers" $column $mean($column) $count]
}
sta::find_requireds

# Leaf pins of a column port on both sides of the boundary. The column buffers
# every port at its pin, so the inside pin stands for the boundary.
proc port_sides {column port} {
    set inside {}
    set outside {}
    set net [get_nets -quiet $column/$port]
    if {$net eq ""} {
        return [list {} {}]
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical]} continue
        if {[string match $column/* [get_full_name $pin]]} {
            lappend inside $pin
        } else {
            lappend outside $pin
        }
    }
    $pins finish
    return [list $inside $outside]
}

# worst core_clk arrival (max) or required time (min) at a pin, in ns
proc pin_time {pin what} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk } [$path tag]]} continue
            set value [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
            # an unconstrained point holds an infinite time
            if {abs($value) > 1.0} continue
            lappend found [sta::time_sta_ui $value]
        }
        $paths finish
    }
    if {![llength $found]} {
        return ""
    }
    return [expr {$what eq "arrival" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

proc is_tie {pins} {
    foreach pin $pins {
        if {[get_property $pin direction] eq "output" && [string match sg13g2_tie* [[[$pin instance] cell] name]]} {
            return 1
        }
    }
    return 0
}

# why a port has no figure
proc without_path {inside outside direction} {
    if {$direction eq "input" && [is_tie $outside]} {
        return "tied off"
    }
    if {$direction eq "output" && ![llength $outside]} {
        return "open"
    }
    foreach pin $inside {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            return "constant"
        }
    }
    return "no path"
}

# in-to-out delay of the worst path through both pins
proc through_delay {from to} {
    sta::redirect_string_begin
    report_checks -through $from -through $to -path_delay max -fields {input_pin} -format full -digits 4
    set report [sta::redirect_string_end]
    set start ""
    set end ""
    foreach line [split $report "\n"] {
        if {[regexp {^\s+\S+\s+(\S+) [v^] (\S+) } $line -> time name]} {
            if {$name eq [get_full_name $from]} {
                set start $time
            }
            if {$name eq [get_full_name $to]} {
                set end $time
            }
        }
    }
    if {$start eq "" || $end eq ""} {
        return ""
    }
    return [expr {$end - $start}]
}

# one row for each port bus (window buses by lane) and path class
proc row_of {port class} {
    if {[regexp {^(win_\w+)\[(\d+)\]$} $port -> base bit]} {
        set lane [expr {$bit / 16}]
        return [list "${base}\[[expr {16 * $lane + 15}]:[expr {16 * $lane}]\]" $class]
    }
    regsub {\[\d+\]$} $port {} base
    return [list $base $class]
}

set rows {}
proc note_row {port class limit value where status} {
    set key [row_of $port $class]
    if {![dict exists $::rows $key]} {
        dict set ::rows $key [dict create limit $limit worst "" where "" margin "" aside {}]
    }
    if {$status ne ""} {
        dict set ::rows $key aside [lsort -unique [concat [dict get $::rows $key aside] [list $where]]]
        return
    }
    lassign $limit sense bound
    set margin [expr {$sense eq "at most" ? $bound - $value : $value - $bound}]
    set current [dict get $::rows $key margin]
    if {$current eq "" || $margin < $current} {
        dict set ::rows $key worst $value
        dict set ::rows $key where $where
        dict set ::rows $key margin $margin
    }
}

set forwarded {}
foreach column $columns {
    foreach hier_pin [get_pins $column/*] {
        set port [string range [get_full_name $hier_pin] [string length $column/] end]
        set direction [get_property $hier_pin direction]
        lassign [port_sides $column $port] inside outside
        set where $column/$port
        if {$direction eq "input"} {
            set group [group_of $port input]
            if {$group eq ""} continue
            set class [expr {[string match win_* $port] ? "lane input to a register" : "south-edge input"}]
            set limit [list "at most" [dict get $input_budget $group]]
            set loads [lmap pin $inside {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
            set times [lmap pin $loads {pin_time $pin arrival}]
            set times [lsearch -all -inline -not $times ""]
            if {[llength $times]} {
                note_row $port $class $limit [expr {[tcl::mathfunc::max {*}$times] - $mean($column)}] $where ""
            } else {
                note_row $port $class $limit "" "$column [without_path $loads $outside input]" skipped
            }

            # the lane forwarded to the far edge
            if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit] && [dict exists $feedthrough $base]} {
                lassign [dict get $feedthrough $base] to total
                set bound [expr {$total - [dict get $input_budget $group] - [dict get $output_budget [group_of $to\[$bit\] output]]}]
                set class "lane feedthrough to $to"
                lassign [port_sides $column $to\[$bit\]] far_inside far_outside
                set drivers [lmap pin $far_inside {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
                if {[is_tie $outside]} {
                    note_row $port $class [list "at most" $bound] "" "$column tied off" skipped
                } elseif {![llength $far_outside]} {
                    note_row $port $class [list "at most" $bound] "" "$column open" skipped
                } elseif {[llength $loads] && [llength $drivers]} {
                    lappend forwarded [list $port $class $bound $where [lindex $loads 0] [lindex $drivers 0] $column]
                } else {
                    note_row $port $class [list "at most" $bound] "" "$column no path" skipped
                }
            }
        } else {
            set group [group_of $port output]
            if {$group eq ""} continue
            set class [expr {[string match win_* $port] ? "register to lane output" : "south-edge output"}]
            set limit [list "at least" [expr {$period - $uncertainty - [dict get $output_budget $group]}]]
            set drivers [lmap pin $inside {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
            set times [lmap pin $drivers {pin_time $pin required}]
            set times [lsearch -all -inline -not $times ""]
            if {[llength $times] && [llength $outside]} {
                note_row $port $class $limit [expr {[tcl::mathfunc::min {*}$times] - $mean($column)}] $where ""
            } else {
                note_row $port $class $limit "" "$column [without_path $drivers $outside output]" skipped
            }
        }
    }
}

# Feedthroughs come last, because a report through pins starts a new search,
# after which the arrival and required times above are gone.
foreach entry $forwarded {
    lassign $entry port class bound where from to column
    set delay [through_delay $from $to]
    if {$delay ne ""} {
        note_row $port $class [list "at most" $bound] $delay $where ""
    } else {
        note_row $port $class [list "at most" $bound] "" "$column no path" skipped
    }
}

# table
file mkdir [file dirname $table]
set file [open $table w]
if {$estimated || !$clock_tree_built} {
    puts $file "The figures below are estimates: [expr {$estimated ? "parasitics from placement" : "extracted parasitics"}], [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks"}].\n"
}
set header [list Port "Path class" "Limit (ns)" "In context (ns)" "Worst at" "Margin (ns)" Result "Not counted"]
set lines {}
set failures 0
foreach key [lsort -dictionary [dict keys $rows]] {
    lassign $key port class
    set row [dict get $rows $key]
    lassign [dict get $row limit] sense bound
    set margin [dict get $row margin]
    set aside [join [lsort -unique [dict get $row aside]] ", "]
    if {$margin eq ""} {
        set result "not timed"
        if {![llength [dict get $row aside]]} {
            incr failures
        }
        lappend lines [list $port $class "$sense [format %.2f $bound]" "" "" "" $result $aside]
        continue
    }
    set result [expr {$margin < 0 ? "FAIL" : "pass"}]
    if {$margin < 0} {
        incr failures
        puts [format "FAIL %s: %s %.3f ns against %s %.2f ns" [dict get $row where] $class [dict get $row worst] $sense $bound]
    }
    lappend lines [list $port $class "$sense [format %.2f $bound]" [format %.3f [dict get $row worst]] \
        [dict get $row where] [format %.3f $margin] $result $aside]
}
set widths {}
foreach index [lsearch -all [lrepeat [llength $header] x] x] {
    set width [string length [lindex $header $index]]
    foreach line $lines {
        set width [expr {max($width, [string length [lindex $line $index]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {fields widths} {
    string trimright [join [lmap field $fields width $widths {format %-*s $width $field}] "  "]
}
puts $file $rule
puts $file [table_line $header $widths]
puts $file $rule
foreach line $lines {
    puts $file [table_line $line $widths]
}
puts $file $rule
close $file
puts "table in $table, [llength $lines] rows"

if {$failures} {
    puts "FAIL $failures rows outside the budget or without a figure"
}
if {$failures || $unannotated} {
    exit 1
}
puts "PASS every column port within its budget in $mode at $corner"
