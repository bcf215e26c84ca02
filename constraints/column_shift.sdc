create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# scan shift bypasses the reset pipeline and enables every clock gate
set_case_analysis 1 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition limits (specification, section Boundary conditions)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [get_clocks core_clk]

# drivers and loads as in functional mode
# The abstract views are written without the drivers, because the model would add their delay to every arc.
if {![info exists ::ideal_drive] || !$::ideal_drive} {
    # The clock pin has the specification's sg13g2_buf_4 (specification, section Boundary
    # conditions). Its one load is the clock input buffer beside the pin, in context too.
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 [all_inputs -no_clocks]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port against the tester
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The last column's chains reach the tester through the array's test-mode gates and the route
# to its pins, which take 2 ns of the tester's budget, so the column's scan outputs leave them.
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
