source flow/lib/kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set views [expr {[info exists ::env(OWN_VIEWS)] ? $::env(OWN_VIEWS) : "build/own/views"}]
set views_only [info exists ::env(VIEWS)]
if {$views_only} {
    set views $::env(VIEWS)
}
set columns {u_column_0 u_column_1 u_column_2 u_column_3}
set estimated 0
set missing 0

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL missing $file"
        incr ::missing
    }
    return $file
}

# Netlist and parasitics of each level, best first: the final netlist with the corner's
# extraction from sign-off, the final netlist with the flow's extraction of the corner, and the
# views written from the level's newest database with parasitics estimated from placement.
# A views folder given in VIEWS is used alone.
array set netlist {}
array set spef {}
array set stage {}
set nominal 0
foreach level {column array} {
    set final_netlist build/$level/final.v
    set corner_spef build/signoff/$level/parasitics/[string map {sg13g2_stdcell_ {}} $corner_cells($corner)].spef
    set flow_spef build/$level/final_$corner.spef
    if {!$views_only && [file exists $final_netlist] && [file exists $corner_spef]} {
        set netlist($level) $final_netlist
        set spef($level) $corner_spef
        set stage($level) final
    } elseif {!$views_only && [file exists $final_netlist] && [file exists $flow_spef]} {
        set netlist($level) $final_netlist
        set spef($level) $flow_spef
        set stage($level) final
        set nominal 1
    } else {
        set netlist($level) [need $views/$level.v]
        set spef($level) [need $views/${level}_$corner.spef]
        set stage($level) [expr {[file exists $views/$level.stage] ? [string trim [read [open $views/$level.stage]]] : "unknown"}]
        set estimated 1
    }
    set override [string toupper $level]_SPEF
    if {[info exists ::env($override)]} {
        set spef($level) [need $::env($override)]
    }
    puts "flat: $level netlist $netlist($level), parasitics $spef($level) ($stage($level))"
}

set sdc [need [expr {[info exists ::env(ARRAY_SDC)] ? $::env(ARRAY_SDC) : "constraints/array_$mode.sdc"}]]
if {$missing} {
    exit 1
}

read_corners [list $corner]
read_verilog $netlist(column)
read_verilog $netlist(array)
link_design cgra_array

foreach column $columns {
    if {[get_cells -quiet $column] eq ""} {
        puts "FAIL $column is not in the array netlist"
        exit 1
    }
}

proc read_parasitics {} {
    read_spef $::spef(array)
    foreach column $::columns {
        read_spef -path $column $::spef(column)
    }
}
read_parasitics

# Clocks are propagated once both levels have their trees, and stay ideal before,
# because the placed clock nets are not buffered yet.
set clock_tree_built [expr {$stage(column) ni {3_place unknown} && $stage(array) ni {3_place unknown}}]
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SDC sets the port loads, which are timed only once the parasitics are read again.
read_parasitics

if {$estimated} {
    puts "note: parasitics are estimated from placement, so every figure below is an estimate"
}
if {$nominal} {
    puts "note: one level has only the flow's extraction (the kit's rules with the corner's capacitance spread), not sign-off's"
}
if {!$clock_tree_built} {
    puts "note: no clock tree at one level at least, so clocks are ideal"
}

# Loaded nets without parasitics. A driver with no load, or a tie cell whose net
# never switches, is left out, because neither can change a delay.
proc unannotated_nets {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set port [sta::find_port [sta::top_instance] $name]
            if {$port eq "NULL"} continue
            set pin [sta::get_port_pin $port]
        }
        set net [$pin net]
        if {$net eq "NULL"} continue
        if {[$pin instance] ne [sta::top_instance] && [string match sg13g2_tie* [[[$pin instance] cell] name]]} continue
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
            if {[incr count] <= 20} {
                puts "unannotated: $name"
            }
        }
    }
    return $count
}

# Latency of a rising clock edge at a clock pin, in ns, early (min) or late (max); empty where
# the clock does not reach. An ideal clock has none, whatever the graph holds at the pin.
proc clock_latency {pin side {clock core_clk}} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name kind] && $name eq $clock} {
            lappend found [expr {$kind eq "ideal" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
        }
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$found]
}

# register clock pins on core_clk, each with its early and late latency
proc register_latencies {{clock core_clk}} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set late [clock_latency $pin max $clock]
        if {$late eq ""} continue
        lappend found [list [get_full_name $pin] [clock_latency $pin min $clock] $late]
    }
    return $found
}
