# The column alone, as its own constraint set times it: the final netlist with sign-off's
# extraction of the corner (the flow's extraction of the corner where sign-off has not run), and
# constraints/column_MODE.sdc with the specification's drivers at the pins. One corner a session.
source flow/lib/kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set missing 0
set nominal 0

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL missing $file"
        incr ::missing
    }
    return $file
}

set netlist [need build/column/final.v]
set spef build/signoff/column/parasitics/[string map {sg13g2_stdcell_ {}} $corner_cells($corner)].spef
if {![file exists $spef]} {
    set spef build/column/final_$corner.spef
    set nominal 1
}
need $spef
set sdc [need [expr {[info exists ::env(COLUMN_SDC)] ? $::env(COLUMN_SDC) : "constraints/column_$mode.sdc"}]]
if {$missing} {
    exit 1
}
puts "column: netlist $netlist, parasitics $spef, constraints $sdc"

read_corners [list $corner]
read_verilog $netlist
link_design cgra_column
read_spef $spef
set ::clock_tree_built 1
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the SDC sets the port loads, which are timed only once the parasitics are read again
read_spef $spef
if {$nominal} {
    puts "note: the column has only the flow's extraction (the kit's rules with the corner's capacitance spread), not sign-off's"
}
