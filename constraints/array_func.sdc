create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# functional mode keeps the scan enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset bypasses and clock gate test enables off, and drives scan_out low
set_case_analysis 0 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition limits (specification, section Boundary conditions)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [get_clocks {core_clk reg_clk}]

# board driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# sample input stream
set_input_delay {*}$core_outside -max 3.5 [get_ports {si_valid si_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {si_valid si_data[*]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports si_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports si_ready]

# sample output stream
set_input_delay {*}$core_outside -max 4.35 [get_ports so_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports so_ready]
set_output_delay {*}$core_outside -max 4.35 [get_ports {so_valid so_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {so_valid so_data[*]}]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 18.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 18.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# test pins, idle in functional mode but kept to the south-edge budget
set_input_delay {*}$core_outside -max 4.35 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$reg_outside -max 18.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]

# resets, each timed from its own domain
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]

# The reset pins are asynchronous and enter through synchronizers, so their paths
# get a one-period bound instead of a clocked budget, and no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# hold is cut on the asynchronous reset pins, which the synchronizers resample
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register port crosses between unrelated clocks through synchronizers and
# held registers, so each direction is bounded by one core period, without hold.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# bound on the acknowledge and read data crossing back to reg_clk
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# hold is meaningless between the unrelated register and core clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# likewise for the direction back to reg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
