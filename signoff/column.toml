include = "signoff/column.limits.toml"
design = "designs/column.json"

[files]
synth = "build/column/1_synth.v"
odb = "build/column/final.odb"
gds = "build/column/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the sample buffers of the array, where the column is tested in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/column_shift.sdc"]

# window lanes: one budget per path class, see the specification, section Port budgets
[[timing.port]]
name = "win_*_in"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "win_*_out"
modes = ["func"]
output_ns = [0.0, 6.5]

# South edge, second budget set, from the per-port table of the first flat extracted run:
# the worst in-context figure plus 0.3 ns (specification, section Port budgets). The first
# set gave 4.22 ns to each side, in and out, on every south port and scan port.
[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 3.2]

# scan chain ends on the south edge, registered at the edge like the other south ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 2.9]

# tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# boundary conditions: a sg13g2_buf_4 on both sides of every data pin (specification, section
# Boundary conditions)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties scan_out low"
