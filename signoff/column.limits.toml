kind = "block"
kit = "ihp-sg13g2"
cells = 33000                  # twice the planned 16,500

[limits]
ir_drop_pct = 1.5              # column share of the 3% rail budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline at the 52% starting utilization (720 x 1,580 um measured), with room
# to reshape at the same area
[[goal]]
figure = "die_area_um2"
max = 1150000
