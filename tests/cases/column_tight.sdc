create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]

# lane budgets a third of the real ones, which no placed column meets
set lane_inputs [get_ports {win_w_in[*] win_e_in[*]}]
set lane_outputs [get_ports {win_w_out[*] win_e_out[*]}]
set_input_delay {*}$outside -max 1.8 $lane_inputs
set_output_delay {*}$outside -max 2.2 $lane_outputs
set_max_delay 4.5 -from [get_ports {win_w_in[*]}] -to [get_ports {win_e_out[*]}]
set_max_delay 4.5 -from [get_ports {win_e_in[*]}] -to [get_ports {win_w_out[*]}]

set south_inputs [get_ports {core_rst_n xb_rvalid xb_rdata[*] ctx_wvalid ctx_waddr[*] ctx_wdata[*] ctx_switch ctx_switch_id[*] ctl_run}]
set south_outputs [get_ports {xb_wvalid xb_wdata[*] ctx_wready ctl_busy}]
set_input_delay {*}$outside -max 1.4 $south_inputs
set_output_delay {*}$outside -max 1.4 $south_outputs

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 1.4 $test_inputs
set_output_delay {*}$outside -max 1.4 $test_outputs
