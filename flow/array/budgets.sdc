# Implementation only, beside the array's constraint set: the array's side of each column pin is
# held to the column's budget for that pin (specification, section Port budgets) while the array
# is repaired. An input's bound ends at the boundary buffer's output beside the column pin and
# counts from the mean clock arrival at the array's registers, as the column's input delay does.
# An output's bound starts at the boundary buffer's input, which the timer accepts as an internal
# start point (STA-1554), and ends at the array register's setup check, whose uncertainty the
# column's own check already holds. Sign-off reads the array's constraint set without this file
# and times each whole path through the column's view.
source /opt/signoff/sdc.tcl
set budget_reference [at_mean_arrival core_clk]
set budget_arrival 0.0
if {[lsearch -exact $budget_reference -reference_pin] >= 0} {
    set budget_arrival [get_property [lindex $budget_reference end] arrival_max_rise]
}

# The column's budgets, by port. The chains run from column to column through gates that
# scan_en closes outside shift, so their pins get no bound here.
set column_input_budgets {
    scan_* -
    test_mode -
    * 3.2
}
set column_output_budgets {
    scan_* -
    * 2.5
}
set budget_uncertainty 0.26
unset -nocomplain output_starts
foreach buffer [get_cells -quiet boundary_in_*] {
    set column_pin ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "[get_full_name $buffer]/X"} {
            set column_pin [get_full_name $pin]
        }
    }
    set port [lindex [split $column_pin /] end]
    foreach {pattern budget} $column_input_budgets {
        if {[string match $pattern $port]} break
    }
    if {$budget eq "-"} continue
    set_max_delay [expr {$budget + $budget_arrival}] -to [get_pins [get_full_name $buffer]/X]
}

foreach buffer [get_cells -quiet boundary_out_*] {
    set port ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]] {
        if {[get_property $pin direction] eq "output"} {
            set port [lindex [split [get_full_name $pin] /] end]
        }
    }
    foreach {pattern budget} $column_output_budgets {
        if {[string match $pattern $port]} break
    }
    if {$budget eq "-"} continue
    dict lappend output_starts $budget [get_pins [get_full_name $buffer]/A]
}
# An output's bound names its ends: the data pins of the array's registers, the inputs of the
# columns and SRAMs and the array's outputs. Without them a diode that the router puts on a
# boundary buffer's output net became an end of its own, with no clock and the bound's negative
# value for a required time (-1.285 ns at global route in a trial of the clock input buffer).
set output_ends [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || [string match u_column_* [get_full_name $cell]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            lappend output_ends $pin
        }
    }
}
foreach {budget starts} [expr {[info exists output_starts] ? $output_starts : {}}] {
    set_max_delay [expr {$budget - $budget_arrival + $budget_uncertainty}] -from $starts -to $output_ends
}
