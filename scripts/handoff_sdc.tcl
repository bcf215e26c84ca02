source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set out $::env(SDC)
set constraints constraints/$::env(LEVEL)_$mode.sdc

# the array's flow loads no typical view of the column
if {$::env(LEVEL) eq "array"} {
    dict set extra_libs typ [list $build_root/column/cgra_column_typ.lib]
}
read_kit_lefs $extra_lefs
read_corners [list $corner] $extra_libs
read_db $build/final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints [list $constraints]
set_propagated_clock [all_clocks]
# the SDC sets the port loads, which are timed only once the parasitics are read again
read_spef $spef

# latency of the clock's rising edge at a register pin, early (min) or late (max), in ns
proc clock_arrival {pin clock side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "$clock does not reach [get_full_name $pin]"
    }
    set edge [[sta::find_clock $clock] time rise]
    return [sta::time_sta_ui [expr {[tcl::mathfunc::$side {*}$found] - $edge}]]
}

# slack at every port under the project's constraints, for the read-back to compare
sta::worst_slack_cmd max
file mkdir [file dirname $out] [file dirname $::env(SLACK)]
set handle [open $::env(SLACK) w]
puts $handle [format "worst\t%s\t%s" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $handle [format "%s\t%s\t%s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $handle

write_sdc -no_timestamp -digits 6 $out.written
set handle [open $out.written]
set lines [split [read -nonewline $handle] \n]
close $handle
file delete $out.written

# statements, each with its continuation lines
set statements {}
set current ""
foreach line $lines {
    append current $line
    if {[string index $line end] eq "\\"} {
        append current \n
        continue
    }
    lappend statements $current
    set current ""
}

# A port delay with a reference pin counts from the clock arrival at that register, late for
# -max and early for -min, so the arrival is added to an input delay and taken off an output delay.
set arrivals {}
set delays 0
set resolved {}
set output_arrival {}
foreach statement $statements {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $statement -> command value rest]
        || ![regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $rest reference pin_name]} {
        lappend resolved $statement
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $rest -> clock] || [string match "* -clock_fall *" $rest]} {
        error "unexpected reference in: $statement"
    }
    set rest [string map [list $reference ""] $rest]
    set pin [get_pins $pin_name]
    set sides [lmap side {-max -min} {expr {[regexp " ${side}( |\$)" $rest] ? $side : [continue]}}]
    set both [expr {![llength $sides]}]
    if {$both} {
        set sides {-max -min}
    }
    foreach side $sides {
        set arrival [clock_arrival $pin $clock [string range $side 1 end]]
        dict set arrivals [list $clock $side $pin_name] $arrival
        incr delays
        if {$command eq "set_input_delay"} {
            set delay [expr {$value + $arrival}]
        } else {
            set delay [expr {$value - $arrival}]
            foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $rest] {
                dict set output_arrival $port$side $arrival
            }
        }
        if {$both} {
            lappend resolved [format "%s %.6f %s %s" $command $delay $side $rest]
        } else {
            lappend resolved [format "%s %.6f %s" $command $delay $rest]
        }
    }
}

# A path-delay check takes the output delay of its endpoint port, but not the clock arrival at
# that delay's reference pin, so a bound to such a port gives up the arrival that the delay loses.
set bounds 0
set statements $resolved
set resolved {}
foreach statement $statements {
    if {![regexp {^set_(max|min)_delay} $statement -> side] || ![regexp {\-to (.*)$} $statement -> targets]} {
        lappend resolved $statement
        continue
    }
    set found {}
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $targets] {
        if {[dict exists $output_arrival $port-$side]} {
            lappend found [dict get $output_arrival $port-$side]
        }
    }
    if {![llength $found]} {
        lappend resolved $statement
        continue
    }
    set found [lsort -real -unique $found]
    if {[lindex $found end] - [lindex $found 0] > 1e-6} {
        error "the endpoints of one bound have different reference arrivals: $statement"
    }
    if {![regexp {^(.*) (\S+)$} $statement -> head value] || ![string is double $value]} {
        error "no bound at the end of: $statement"
    }
    lappend resolved [format "%s %.6f" $head [expr {$value - [lindex $found 0]}]]
    incr bounds
}

set text [join $resolved \n]
foreach pattern {{-reference_pin} {(^|\n)\s*source } {\[expr }} {
    if {[regexp $pattern $text]} {
        error "the written constraints still hold '$pattern'"
    }
}

set handle [open $out w]
puts $handle "# $design in $mode at the $corner corner, written by scripts/handoff_sdc.tcl from $constraints"
puts $handle "# on the final layout with its $corner parasitics. Each port delay includes the clock arrival at the"
puts $handle "# register that the constraints take for the mean, late for -max and early for -min:"
dict for {key arrival} $arrivals {
    lassign $key clock side pin_name
    puts $handle [format "#   %s %s %.4f ns at %s" $clock $side $arrival $pin_name]
}
puts $handle $text
close $handle
puts [format "sdc: %s, %d port delays and %d bounds resolved" $out $delays $bounds]
