kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # array share of the 3% rail budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.70            # reg_clk to core_clk crossings and reset inputs

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# sample input, adjacent front end
[[timing.port]]
name = "si_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# sample output, framer across the die
[[timing.port]]
name = "so_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput of the sustained workload
[[goal]]
figure = "bench_macs_per_cycle"
min = 12

[[goal]]
figure = "macs_per_cycle_margin"
value = "bench_macs_per_cycle - 4 * bench_dpu_count"
min = 0

[[goal]]
figure = "bench_samples_in_per_cycle"
min = 1.0

[[goal]]
figure = "bench_samples_out_per_cycle"
min = 1.0

# outline at the 50% starting utilization of the south band (2,980 x 1,998 um
# measured), with room to reshape at the same area
[[goal]]
figure = "die_area_um2"
max = 6020000
