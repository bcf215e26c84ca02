create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# functional mode keeps the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset bypass and clock gate test enables off
set_case_analysis 0 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition limits (specification, section Boundary conditions)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [get_clocks core_clk]

# Every data input is driven by a sg13g2_buf_4 at the pin: the neighbour's lane output buffer
# or the array's boundary buffer, whose own input the other side keeps within 1.0 ns.
# Every output drives one such buffer beside the pin, 15 fF with the channel wire and room.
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

# window lanes
set lane_inputs [get_ports {win_w_in[*] win_e_in[*]}]
set lane_outputs [get_ports {win_w_out[*] win_e_out[*]}]
set_input_delay {*}$outside -max 5.5 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 6.5 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# A forwarded lane is timed with both port delays kept in the path-delay check,
# so its bound is the input delay plus the 1.4 ns feedthrough plus the output delay.
# The check also adds the clock arrival at the input delay's reference pin, but not the one of
# the output delay, so on a built tree the bound carries that arrival too (the latest of the
# corners loaded, none before the tree). It also takes off the 0.26 ns setup uncertainty, which
# the transfer's budget already holds once, so the bound carries that as well.
set lane_arrival 0.0
if {[lsearch -exact $outside -reference_pin] >= 0} {
    set lane_arrival [get_property [lindex $outside end] arrival_max_rise]
}
set_max_delay [expr {13.4 + 0.26 + $lane_arrival}] -from [get_ports {win_w_in[*]}] -to [get_ports {win_e_out[*]}]
# the same sum for the westbound feedthrough
set_max_delay [expr {13.4 + 0.26 + $lane_arrival}] -from [get_ports {win_e_in[*]}] -to [get_ports {win_w_out[*]}]

# South edge, second budget set: the first set gave each side half of the usable period
# (4.22 ns). The per-port table of the first flat extracted run (the four instances in the
# array, at slow) found the array's side at most 2.87 ns for an input (core_rst_n) and
# 2.17 ns for an output (ctx_wready), so each budget is that worst figure plus 0.3 ns for
# the capacitance spread of the slow corner and later growth, rounded up to 0.05 ns.
set south_inputs [get_ports {core_rst_n xb_rvalid xb_rdata[*] ctx_wvalid ctx_waddr[*] ctx_wdata[*] ctx_switch ctx_switch_id[*] ctl_run}]
set south_outputs [get_ports {xb_wvalid xb_wdata[*] ctx_wready ctl_busy}]
set_input_delay {*}$outside -max 3.2 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 2.5 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# test pins on the south edge, second set by the same rule: scan_in arrives at most 3.34 ns
# and scan_out needs at most 2.59 ns outside (first set 4.22 ns both ways)
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.65 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 2.9 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
