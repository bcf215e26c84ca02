Per-port table of the release 1.5 run
=====================================

Written by ``scripts/port_table.tcl`` (``make port-table``) on the final layout of the release run
at slow, with sign-off's extraction of both levels, against the second budget set of the
specification (section Second budget set) and the tester's budget in shift. Copied here
unchanged from its output.

Functional mode
---------------

================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                     Limit (ns)     In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input               at most 3.20   2.216            u_column_0/core_rst_n        0.984        pass
ctl_busy          south-edge output              at least 5.94  7.568            u_column_1/ctl_busy          1.628        pass
ctl_run           south-edge input               at most 3.20   1.848            u_column_0/ctl_run           1.352        pass
ctx_switch        south-edge input               at most 3.20   1.712            u_column_0/ctx_switch        1.488        pass
ctx_switch_id     south-edge input               at most 3.20   2.475            u_column_0/ctx_switch_id[6]  0.725        pass
ctx_waddr         south-edge input               at most 3.20   2.160            u_column_0/ctx_waddr[1]      1.040        pass
ctx_wdata         south-edge input               at most 3.20   2.570            u_column_1/ctx_wdata[11]     0.630        pass
ctx_wready        south-edge output              at least 5.94  7.309            u_column_0/ctx_wready        1.369        pass
ctx_wvalid        south-edge input               at most 3.20   1.753            u_column_0/ctx_wvalid        1.447        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.480            u_column_2/scan_in[5]        1.170        pass       u_column_0 constant
scan_out          south-edge output              at least 5.54  6.262            u_column_1/scan_out[5]       0.722        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.568            u_column_3/xb_rdata[3]       0.632        pass
xb_rvalid         south-edge input               at most 3.20   2.083            u_column_0/xb_rvalid         1.117        pass
xb_wdata          south-edge output              at least 5.94  7.629            u_column_3/xb_wdata[42]      1.689        pass
xb_wvalid         south-edge output              at least 5.94  7.140            u_column_3/xb_wvalid         1.200        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.253            u_column_1/win_e_in[9]       0.147        pass       u_column_0 open, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.447            u_column_0/win_e_in[12]      1.053        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.159            u_column_1/win_e_in[19]      0.241        pass       u_column_0 open, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.185            u_column_0/win_e_in[19]      1.315        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.073            u_column_1/win_e_in[34]      0.327        pass       u_column_0 open, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.381            u_column_0/win_e_in[34]      1.119        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.119            u_column_1/win_e_in[52]      0.281        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.254            u_column_0/win_e_in[52]      1.246        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.725            u_column_0/win_e_out[7]      1.785        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.685            u_column_0/win_e_out[25]     1.745        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.703            u_column_0/win_e_out[32]     1.763        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.638            u_column_0/win_e_out[51]     1.698        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.118            u_column_1/win_w_in[7]       0.282        pass       u_column_0 tied off, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.043            u_column_3/win_w_in[7]       1.457        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.089            u_column_1/win_w_in[30]      0.311        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.292            u_column_3/win_w_in[25]      1.208        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.200            u_column_1/win_w_in[32]      0.200        pass       u_column_0 tied off, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   4.182            u_column_3/win_w_in[32]      1.318        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.249            u_column_1/win_w_in[63]      0.151        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.323            u_column_3/win_w_in[51]      1.177        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.393            u_column_3/win_w_out[12]     1.453        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.490            u_column_3/win_w_out[19]     1.550        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.539            u_column_3/win_w_out[34]     1.599        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.842            u_column_3/win_w_out[52]     1.902        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.868           u_column_1/ctl_busy          15.128       pass
ctl_run           south-edge input          at most 16.00   1.848            u_column_0/ctl_run           14.152       pass
ctx_switch        south-edge input          at most 16.00   1.712            u_column_0/ctx_switch        14.288       pass
ctx_switch_id     south-edge input          at most 16.00   2.475            u_column_0/ctx_switch_id[6]  13.525       pass
ctx_waddr         south-edge input          at most 16.00   2.160            u_column_0/ctx_waddr[1]      13.840       pass
ctx_wdata         south-edge input          at most 16.00   2.570            u_column_1/ctx_wdata[11]     13.430       pass
ctx_wready        south-edge output         at least 23.74  38.609           u_column_0/ctx_wready        14.869       pass
ctx_wvalid        south-edge input          at most 16.00   1.753            u_column_0/ctx_wvalid        14.247       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.479            u_column_2/scan_in[5]        13.521       pass
scan_out          south-edge output         at least 21.74  23.469           u_column_3/scan_out[0]       1.729        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.568            u_column_3/xb_rdata[3]       13.432       pass
xb_rvalid         south-edge input          at most 16.00   2.083            u_column_0/xb_rvalid         13.917       pass
xb_wdata          south-edge output         at least 23.74  38.929           u_column_3/xb_wdata[42]      15.189       pass
xb_wvalid         south-edge output         at least 23.74  38.440           u_column_3/xb_wvalid         14.700       pass
win_e_in[15:0]    lane input to a register  at most 16.00   4.447            u_column_0/win_e_in[12]      11.553       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.185            u_column_0/win_e_in[19]      11.815       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.381            u_column_0/win_e_in[34]      11.619       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.254            u_column_0/win_e_in[52]      11.746       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  35.025           u_column_0/win_e_out[7]      11.285       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  34.985           u_column_0/win_e_out[25]     11.245       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  35.003           u_column_0/win_e_out[32]     11.263       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.938           u_column_0/win_e_out[51]     11.198       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   4.043            u_column_3/win_w_in[7]       11.957       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   4.292            u_column_3/win_w_in[25]      11.708       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   4.182            u_column_3/win_w_in[32]      11.818       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.323            u_column_3/win_w_in[51]      11.677       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.693           u_column_3/win_w_out[12]     10.953       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.790           u_column_3/win_w_out[19]     11.050       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.839           u_column_3/win_w_out[34]     11.099       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  35.142           u_column_3/win_w_out[52]     11.402       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
