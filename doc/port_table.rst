Per-port table of the fourth pass
=================================

Written by ``scripts/port_table.tcl`` (``make port-table``) on the final layout of the fourth pass
at slow, with sign-off's extraction of both levels, against the second budget set of the
specification (section Second budget set) and the tester's budget in shift. Copied here
unchanged from its output.

Functional mode
---------------

================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                     Limit (ns)     In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input               at most 3.20   1.954            u_column_0/core_rst_n        1.246        pass
ctl_busy          south-edge output              at least 5.94  7.252            u_column_0/ctl_busy          1.312        pass
ctl_run           south-edge input               at most 3.20   1.803            u_column_0/ctl_run           1.397        pass
ctx_switch        south-edge input               at most 3.20   1.674            u_column_1/ctx_switch        1.526        pass
ctx_switch_id     south-edge input               at most 3.20   2.075            u_column_0/ctx_switch_id[5]  1.125        pass
ctx_waddr         south-edge input               at most 3.20   2.055            u_column_0/ctx_waddr[4]      1.145        pass
ctx_wdata         south-edge input               at most 3.20   2.186            u_column_1/ctx_wdata[4]      1.014        pass
ctx_wready        south-edge output              at least 5.94  7.257            u_column_0/ctx_wready        1.317        pass
ctx_wvalid        south-edge input               at most 3.20   1.913            u_column_1/ctx_wvalid        1.287        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_out          south-edge output              at least 5.54                                                             not timed  u_column_0 no path, u_column_1 no path, u_column_2 no path, u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.336            u_column_3/xb_rdata[4]       0.864        pass
xb_rvalid         south-edge input               at most 3.20   1.814            u_column_0/xb_rvalid         1.386        pass
xb_wdata          south-edge output              at least 5.94  7.491            u_column_3/xb_wdata[43]      1.551        pass
xb_wvalid         south-edge output              at least 5.94  7.061            u_column_3/xb_wvalid         1.121        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.163            u_column_2/win_e_in[4]       0.237        pass       u_column_0 open, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.187            u_column_0/win_e_in[4]       1.313        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.112            u_column_2/win_e_in[19]      0.288        pass       u_column_0 open, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.135            u_column_0/win_e_in[22]      1.365        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.261            u_column_1/win_e_in[42]      0.139        pass       u_column_0 open, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.643            u_column_0/win_e_in[42]      0.857        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.171            u_column_1/win_e_in[56]      0.229        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.425            u_column_0/win_e_in[56]      1.075        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.615            u_column_0/win_e_out[1]      1.675        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.669            u_column_0/win_e_out[31]     1.729        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.805            u_column_0/win_e_out[38]     1.865        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.580            u_column_0/win_e_out[52]     1.640        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.182            u_column_2/win_w_in[1]       0.218        pass       u_column_0 tied off, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.504            u_column_3/win_w_in[1]       0.996        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.184            u_column_2/win_w_in[31]      0.216        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.232            u_column_3/win_w_in[31]      1.268        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.117            u_column_2/win_w_in[38]      0.283        pass       u_column_0 tied off, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   3.978            u_column_3/win_w_in[34]      1.522        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.171            u_column_1/win_w_in[52]      0.229        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.363            u_column_3/win_w_in[52]      1.137        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.575            u_column_3/win_w_out[4]      1.635        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.584            u_column_3/win_w_out[19]     1.644        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.269            u_column_3/win_w_out[42]     1.329        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.730            u_column_3/win_w_out[56]     1.790        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.552           u_column_0/ctl_busy          14.812       pass
ctl_run           south-edge input          at most 16.00   1.803            u_column_0/ctl_run           14.197       pass
ctx_switch        south-edge input          at most 16.00   1.674            u_column_1/ctx_switch        14.326       pass
ctx_switch_id     south-edge input          at most 16.00   2.075            u_column_0/ctx_switch_id[5]  13.925       pass
ctx_waddr         south-edge input          at most 16.00   2.055            u_column_0/ctx_waddr[4]      13.945       pass
ctx_wdata         south-edge input          at most 16.00   2.186            u_column_1/ctx_wdata[4]      13.814       pass
ctx_wready        south-edge output         at least 23.74  38.557           u_column_0/ctx_wready        14.817       pass
ctx_wvalid        south-edge input          at most 16.00   1.913            u_column_1/ctx_wvalid        14.087       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.735            u_column_3/scan_in[2]        13.265       pass
scan_out          south-edge output         at least 21.74  23.456           u_column_3/scan_out[1]       1.716        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.336            u_column_3/xb_rdata[4]       13.664       pass
xb_rvalid         south-edge input          at most 16.00   1.814            u_column_0/xb_rvalid         14.186       pass
xb_wdata          south-edge output         at least 23.74  38.791           u_column_3/xb_wdata[43]      15.051       pass
xb_wvalid         south-edge output         at least 23.74  38.361           u_column_3/xb_wvalid         14.621       pass
win_e_in[15:0]    lane input to a register  at most 16.00   4.187            u_column_0/win_e_in[4]       11.813       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.135            u_column_0/win_e_in[22]      11.865       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.643            u_column_0/win_e_in[42]      11.357       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.425            u_column_0/win_e_in[56]      11.575       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  34.916           u_column_0/win_e_out[1]      11.176       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  34.969           u_column_0/win_e_out[31]     11.229       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  35.105           u_column_0/win_e_out[38]     11.365       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.880           u_column_0/win_e_out[52]     11.140       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   4.504            u_column_3/win_w_in[1]       11.496       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   4.231            u_column_3/win_w_in[31]      11.769       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   3.978            u_column_3/win_w_in[34]      12.022       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.363            u_column_3/win_w_in[52]      11.637       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.875           u_column_3/win_w_out[4]      11.135       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.884           u_column_3/win_w_out[19]     11.144       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.569           u_column_3/win_w_out[42]     10.829       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  35.030           u_column_3/win_w_out[56]     11.290       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
