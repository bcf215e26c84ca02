Per-port table of the release 1.3 run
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
core_rst_n        south-edge input               at most 3.20   2.135            u_column_0/core_rst_n        1.065        pass
ctl_busy          south-edge output              at least 5.94  7.560            u_column_0/ctl_busy          1.620        pass
ctl_run           south-edge input               at most 3.20   2.555            u_column_0/ctl_run           0.645        pass
ctx_switch        south-edge input               at most 3.20   1.909            u_column_1/ctx_switch        1.291        pass
ctx_switch_id     south-edge input               at most 3.20   2.511            u_column_0/ctx_switch_id[0]  0.689        pass
ctx_waddr         south-edge input               at most 3.20   2.596            u_column_0/ctx_waddr[6]      0.604        pass
ctx_wdata         south-edge input               at most 3.20   2.609            u_column_0/ctx_wdata[3]      0.591        pass
ctx_wready        south-edge output              at least 5.94  7.537            u_column_0/ctx_wready        1.597        pass
ctx_wvalid        south-edge input               at most 3.20   2.404            u_column_0/ctx_wvalid        0.796        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.348            u_column_3/scan_in[7]        1.302        pass       u_column_0 constant
scan_out          south-edge output              at least 5.54  6.369            u_column_2/scan_out[4]       0.829        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.685            u_column_3/xb_rdata[29]      0.515        pass
xb_rvalid         south-edge input               at most 3.20   2.444            u_column_0/xb_rvalid         0.756        pass
xb_wdata          south-edge output              at least 5.94  7.565            u_column_3/xb_wdata[43]      1.625        pass
xb_wvalid         south-edge output              at least 5.94  7.516            u_column_0/xb_wvalid         1.576        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.216            u_column_1/win_e_in[5]       0.184        pass       u_column_0 open, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.324            u_column_0/win_e_in[5]       1.176        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.183            u_column_2/win_e_in[19]      0.217        pass       u_column_0 open, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.276            u_column_0/win_e_in[19]      1.224        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.064            u_column_1/win_e_in[36]      0.336        pass       u_column_0 open, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.369            u_column_0/win_e_in[36]      1.131        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.100            u_column_2/win_e_in[56]      0.300        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.275            u_column_0/win_e_in[56]      1.225        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.398            u_column_0/win_e_out[14]     1.458        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.554            u_column_0/win_e_out[31]     1.614        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.672            u_column_0/win_e_out[38]     1.732        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.660            u_column_0/win_e_out[52]     1.720        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.210            u_column_1/win_w_in[14]      0.190        pass       u_column_0 tied off, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.547            u_column_3/win_w_in[14]      0.953        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.213            u_column_1/win_w_in[31]      0.187        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.269            u_column_3/win_w_in[31]      1.231        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.175            u_column_1/win_w_in[38]      0.225        pass       u_column_0 tied off, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   3.935            u_column_3/win_w_in[35]      1.565        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.137            u_column_1/win_w_in[51]      0.263        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.291            u_column_3/win_w_in[62]      1.209        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.293            u_column_3/win_w_out[5]      1.353        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.462            u_column_3/win_w_out[19]     1.522        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.623            u_column_3/win_w_out[36]     1.683        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.864            u_column_3/win_w_out[56]     1.924        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.860           u_column_0/ctl_busy          15.120       pass
ctl_run           south-edge input          at most 16.00   2.555            u_column_0/ctl_run           13.445       pass
ctx_switch        south-edge input          at most 16.00   1.909            u_column_1/ctx_switch        14.091       pass
ctx_switch_id     south-edge input          at most 16.00   2.511            u_column_0/ctx_switch_id[0]  13.489       pass
ctx_waddr         south-edge input          at most 16.00   2.596            u_column_0/ctx_waddr[6]      13.404       pass
ctx_wdata         south-edge input          at most 16.00   2.609            u_column_0/ctx_wdata[3]      13.391       pass
ctx_wready        south-edge output         at least 23.74  38.837           u_column_0/ctx_wready        15.097       pass
ctx_wvalid        south-edge input          at most 16.00   2.404            u_column_0/ctx_wvalid        13.596       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.348            u_column_3/scan_in[7]        13.652       pass
scan_out          south-edge output         at least 21.74  23.413           u_column_3/scan_out[0]       1.673        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.685            u_column_3/xb_rdata[29]      13.315       pass
xb_rvalid         south-edge input          at most 16.00   2.444            u_column_0/xb_rvalid         13.556       pass
xb_wdata          south-edge output         at least 23.74  38.865           u_column_3/xb_wdata[43]      15.125       pass
xb_wvalid         south-edge output         at least 23.74  38.816           u_column_0/xb_wvalid         15.076       pass
win_e_in[15:0]    lane input to a register  at most 16.00   4.324            u_column_0/win_e_in[5]       11.676       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.276            u_column_0/win_e_in[19]      11.724       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.369            u_column_0/win_e_in[36]      11.631       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.275            u_column_0/win_e_in[56]      11.725       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  34.698           u_column_0/win_e_out[14]     10.958       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  34.854           u_column_0/win_e_out[31]     11.114       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  34.972           u_column_0/win_e_out[38]     11.232       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.960           u_column_0/win_e_out[52]     11.220       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   4.547            u_column_3/win_w_in[14]      11.453       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   4.269            u_column_3/win_w_in[31]      11.731       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   3.935            u_column_3/win_w_in[35]      12.065       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.291            u_column_3/win_w_in[62]      11.709       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.593           u_column_3/win_w_out[5]      10.853       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.762           u_column_3/win_w_out[19]     11.022       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.923           u_column_3/win_w_out[36]     11.183       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  35.164           u_column_3/win_w_out[56]     11.424       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
