create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# scan shift bypasses every reset synchronizer and enables every clock gate
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while it shifts, so the reset copies see no change
set_case_analysis 1 [get_ports core_rst_n]
# likewise for the register port reset
set_case_analysis 1 [get_ports reg_rst_n]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition limits (specification, section Boundary conditions)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [get_clocks {core_clk reg_clk}]

# tester driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# register port front end and its scan chain
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$reg_outside -max 16.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 16.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# every other port against the core clock of the tester
set core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] si_valid si_data[*] so_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] si_ready so_valid so_data[*]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# No chain crosses between the two clocks, so the synchronized crossings keep
# their functional bound of one core period in shift too, without hold.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the same bound toward reg_clk
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# hold is not checked across the crossing, whose far side resamples through synchronizers
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# likewise toward reg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
