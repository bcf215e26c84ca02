source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
set sdc $::env(SDC)
set spef $::env(SPEF)
set netlist $::env(NETLIST)
set slack $::env(SLACK)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# An integrator's tools read the file alone, so it may neither source nor compute anything.
if {![file exists $sdc]} {
    puts "FAIL missing $sdc"
    exit 1
}
set handle [open $sdc]
set text [read $handle]
close $handle
regsub -all -line {^\s*#.*$} $text "" commands
foreach {pattern what} {
    {(^|\n)\s*source\s} "sources another file"
    {-reference_pin} "keeps a reference pin"
    {\[expr\s} "computes a value"
    {(^|\n)\s*(proc|set|if|foreach)\s} "holds Tcl commands"
} {
    if {[regexp $pattern $commands]} {
        fail "$sdc $what"
    }
}
if {$failures} {
    exit 1
}

# the array takes the column by the hand-off's own timing view
if {$::env(LEVEL) eq "array"} {
    set extra_libs [dict create $corner [list [file dirname $sdc]/${column_master}_$corner.lib]]
}
read_corners [list $corner] $extra_libs
read_verilog $netlist
link_design $design
read_spef $spef

# Every object the constraints name must exist in the netlist.
sta::redirect_string_begin
if {[catch {read_sdc $sdc} error]} {
    fail "read_sdc: $error"
}
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "read_sdc: $line"
    }
}

# Every port must keep the driving cell of the signed-off constraint set, read as sign-off reads
# it: without the flow's settings, its other commands left out and its ports found on the netlist.
proc record_driver {args} {
    set cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
    set pin [lindex $args [expr {[lsearch -exact $args -pin] + 1}]]
    foreach port [lindex $args end] {
        dict set ::signed_off_drivers [get_full_name $port] "$cell/$pin"
    }
}

set constraints $::env(CONSTRAINTS)
set handle [open $constraints]
set constraints_text [read $handle]
close $handle
set signed_off_drivers {}
set sandbox [interp create]
foreach command {get_ports all_inputs all_outputs} {
    interp alias $sandbox $command {} $command
}
interp alias $sandbox set_driving_cell {} record_driver
$sandbox eval {
    rename source {}
    proc unknown {args} {return 0}
}
if {[catch {$sandbox eval $constraints_text} error]} {
    fail "$constraints could not be read for its driving cells: $error"
}
interp delete $sandbox

set written_drivers {}
foreach statement [split [string map [list "\\\n" " "] $commands] \n] {
    if {![regexp {^\s*set_driving_cell\s} $statement]} continue
    if {![regexp {\s-lib_cell\s+\{?([^\s\}]+)} $statement -> cell]
        || ![regexp {\s-pin\s+\{?([^\s\}]+)} $statement -> pin]
        || ![regexp {get_ports\s} $statement]} {
        fail "unparsed driving cell in $sdc: $statement"
        continue
    }
    foreach {-> names} [regexp -all -inline {get_ports\s+\{([^\}]+)\}} $statement] {
        foreach name $names {
            dict set written_drivers $name "$cell/$pin"
        }
    }
}
if {![dict size $signed_off_drivers]} {
    fail "$constraints gives no driving cell"
}
set driven 0
foreach name [lsort -unique [concat [dict keys $signed_off_drivers] [dict keys $written_drivers]]] {
    set expected [expr {[dict exists $signed_off_drivers $name] ? [dict get $signed_off_drivers $name] : "none"}]
    set found [expr {[dict exists $written_drivers $name] ? [dict get $written_drivers $name] : "none"}]
    if {$found ne $expected} {
        fail "port $name has driving cell $found in $sdc against $expected in $constraints"
    }
    incr driven
}
puts "readback driving cells of $driven ports compared with $constraints"

# loaded nets without parasitics; a driver without a load changes no delay
proc unannotated_loaded {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} continue
        set net [$pin net]
        if {$net eq "NULL" && [$pin term] ne "NULL"} {
            set net [[$pin term] net]
        }
        if {$net eq "NULL"} continue
        set loads 0
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {$other ne $pin && ![$other is_hierarchical]} {
                incr loads
            }
        }
        $pins finish
        if {$loads} {
            lappend found $name
        }
    }
    return $found
}
set unannotated [unannotated_loaded]
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics in $spef, [lindex $unannotated 0] the first"
}

sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    fail "check_setup: [lindex [split $report \n] 0]"
}

# Timing on the netlist must equal that of the layout under the project's constraints.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set compared 0
set largest 0.0
if {![file exists $slack]} {
    puts "FAIL missing $slack"
    exit 1
}
set handle [open $slack]
foreach line [split [read -nonewline $handle] \n] {
    lassign [split $line \t] name setup hold
    if {$name eq "worst"} {
        set pairs [list $setup $worst_setup $hold $worst_hold]
    } else {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            fail "port $name of the layout is not in $netlist"
            continue
        }
        set pairs [list $setup [get_property $port slack_max] $hold [get_property $port slack_min]]
    }
    foreach {expected found} $pairs {
        if {$expected eq $found} continue
        if {[string is double -strict $expected] && [string is double -strict $found]
            && ![regexp -nocase {inf} $expected$found]} {
            set largest [expr {max($largest, abs($expected - $found))}]
        } else {
            fail "port $name slack $found against $expected on the layout"
        }
    }
    incr compared
}
close $handle
if {$largest > 0.001} {
    fail [format "port slack differs from the layout's by up to %.4f ns" $largest]
}

puts [format "readback %s %s %s: setup %.3f ns, hold %.3f ns, %d ports within %.4f ns of the layout's slack" \
    $design [file rootname [file tail $sdc]] $corner $worst_setup $worst_hold [expr {$compared - 1}] $largest]
if {$failures} {
    exit 1
}
puts "PASS $sdc reads on $netlist and $spef"
