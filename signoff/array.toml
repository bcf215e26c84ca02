include = "signoff/array.limits.toml"
design = "designs/array.json"
# the 6 mm2 top takes DRC and extraction several times longer than a column
patience = 3

[vars]
array = "build/array"
column = "build/column"

[files]
synth = "$array/1_synth.v"
odb = "$array/final.odb"
gds = "$array/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "cgra_column"
lef = "$column/cgra_column.lef"
gds = "$column/final.gds"
lib = { slow = "$column/cgra_column_slow.lib", typical = "$column/cgra_column_typ.lib", fast = "$column/cgra_column_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/array_shift.sdc"]

# test pins in functional mode, kept to the south-edge budget of their clock
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# asynchronous inputs, each brought in by a synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted and released through the reset synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL holds scan_out low"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["ack_level", "request_level"]
reason = "the request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_reg_reset.stage[1]"]
reason = "each domain's synchronized reset, copied into the other domain's handshake through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["held_addr", "held_wdata", "held_write"]
reason = "held from the accepted request until the acknowledge, and taken by the core once it sees the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
reason = "held by the core until the request drops, and taken by the front end once it sees the synchronized acknowledge"
