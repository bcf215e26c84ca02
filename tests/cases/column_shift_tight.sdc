create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]

# tester budgets of 1 ns, which no placed column meets
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1.0 $inputs
set_output_delay {*}$outside -max 1.0 [all_outputs]
