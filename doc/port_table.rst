Per-port table of the release run
=================================

Written by ``scripts/port_table.tcl`` (``make port-table``) on the final layout of the release run
at slow, with sign-off's extraction of both levels, against the second budget set of the
specification (section Second budget set) and the tester's budget in shift. Copied here
unchanged from its output.

Functional mode
---------------

================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                     Limit (ns)     In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input               at most 3.20   2.041            u_column_0/core_rst_n        1.159        pass
ctl_busy          south-edge output              at least 5.94  7.268            u_column_0/ctl_busy          1.328        pass
ctl_run           south-edge input               at most 3.20   1.771            u_column_0/ctl_run           1.429        pass
ctx_switch        south-edge input               at most 3.20   1.879            u_column_1/ctx_switch        1.321        pass
ctx_switch_id     south-edge input               at most 3.20   2.195            u_column_0/ctx_switch_id[5]  1.005        pass
ctx_waddr         south-edge input               at most 3.20   2.128            u_column_0/ctx_waddr[2]      1.072        pass
ctx_wdata         south-edge input               at most 3.20   2.072            u_column_0/ctx_wdata[5]      1.128        pass
ctx_wready        south-edge output              at least 5.94  7.257            u_column_0/ctx_wready        1.317        pass
ctx_wvalid        south-edge input               at most 3.20   2.191            u_column_0/ctx_wvalid        1.009        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.567            u_column_3/scan_in[2]        1.083        pass       u_column_0 constant
scan_out          south-edge output              at least 5.54  6.457            u_column_2/scan_out[4]       0.917        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.693            u_column_3/xb_rdata[38]      0.507        pass
xb_rvalid         south-edge input               at most 3.20   1.866            u_column_3/xb_rvalid         1.334        pass
xb_wdata          south-edge output              at least 5.94  7.440            u_column_3/xb_wdata[43]      1.500        pass
xb_wvalid         south-edge output              at least 5.94  7.428            u_column_2/xb_wvalid         1.488        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.163            u_column_2/win_e_in[4]       0.237        pass       u_column_0 open, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.241            u_column_0/win_e_in[4]       1.259        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.112            u_column_1/win_e_in[19]      0.288        pass       u_column_0 open, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.189            u_column_0/win_e_in[22]      1.311        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.260            u_column_1/win_e_in[42]      0.140        pass       u_column_0 open, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.697            u_column_0/win_e_in[42]      0.803        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.171            u_column_2/win_e_in[56]      0.229        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.479            u_column_0/win_e_in[56]      1.021        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.668            u_column_0/win_e_out[1]      1.728        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.721            u_column_0/win_e_out[31]     1.781        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.858            u_column_0/win_e_out[38]     1.918        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.633            u_column_0/win_e_out[52]     1.693        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.182            u_column_1/win_w_in[1]       0.218        pass       u_column_0 tied off, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.453            u_column_3/win_w_in[1]       1.047        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.184            u_column_1/win_w_in[31]      0.216        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.180            u_column_3/win_w_in[31]      1.320        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.117            u_column_1/win_w_in[38]      0.283        pass       u_column_0 tied off, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   3.926            u_column_3/win_w_in[34]      1.574        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.171            u_column_1/win_w_in[52]      0.229        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.312            u_column_3/win_w_in[52]      1.188        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.527            u_column_3/win_w_out[4]      1.587        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.536            u_column_3/win_w_out[19]     1.596        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.221            u_column_3/win_w_out[42]     1.281        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.682            u_column_3/win_w_out[56]     1.742        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.568           u_column_0/ctl_busy          14.828       pass
ctl_run           south-edge input          at most 16.00   1.771            u_column_0/ctl_run           14.229       pass
ctx_switch        south-edge input          at most 16.00   1.879            u_column_1/ctx_switch        14.121       pass
ctx_switch_id     south-edge input          at most 16.00   2.195            u_column_0/ctx_switch_id[5]  13.805       pass
ctx_waddr         south-edge input          at most 16.00   2.128            u_column_0/ctx_waddr[2]      13.872       pass
ctx_wdata         south-edge input          at most 16.00   2.072            u_column_0/ctx_wdata[5]      13.928       pass
ctx_wready        south-edge output         at least 23.74  38.557           u_column_0/ctx_wready        14.817       pass
ctx_wvalid        south-edge input          at most 16.00   2.190            u_column_0/ctx_wvalid        13.810       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.566            u_column_3/scan_in[2]        13.434       pass
scan_out          south-edge output         at least 21.74  23.454           u_column_3/scan_out[1]       1.714        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.693            u_column_3/xb_rdata[38]      13.307       pass
xb_rvalid         south-edge input          at most 16.00   1.866            u_column_3/xb_rvalid         14.134       pass
xb_wdata          south-edge output         at least 23.74  38.740           u_column_3/xb_wdata[43]      15.000       pass
xb_wvalid         south-edge output         at least 23.74  38.728           u_column_2/xb_wvalid         14.988       pass
win_e_in[15:0]    lane input to a register  at most 16.00   4.241            u_column_0/win_e_in[4]       11.759       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.189            u_column_0/win_e_in[22]      11.811       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.698            u_column_0/win_e_in[42]      11.302       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.479            u_column_0/win_e_in[56]      11.521       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  34.968           u_column_0/win_e_out[1]      11.228       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  35.021           u_column_0/win_e_out[31]     11.281       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  35.158           u_column_0/win_e_out[38]     11.418       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.933           u_column_0/win_e_out[52]     11.193       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   4.452            u_column_3/win_w_in[1]       11.548       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   4.180            u_column_3/win_w_in[31]      11.820       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   3.927            u_column_3/win_w_in[34]      12.073       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.312            u_column_3/win_w_in[52]      11.688       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.827           u_column_3/win_w_out[4]      11.087       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.836           u_column_3/win_w_out[19]     11.096       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.521           u_column_3/win_w_out[42]     10.781       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  34.982           u_column_3/win_w_out[56]     11.242       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
