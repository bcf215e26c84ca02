Per-port table of the four column instances, second pass
========================================================

Written by ``scripts/port_table.tcl`` (``make port-table``) on the final layout of
both levels with sign-off's extraction of each level, in func at the slow
corner, against the second budget set. One row is outside its budget
(``core_rst_n`` of ``u_column_2``, 3.593 ns against 3.20 ns), which is listed in
``signoff/pending``.

================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                     Limit (ns)     In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input               at most 3.20   3.593            u_column_2/core_rst_n        -0.393       FAIL
ctl_busy          south-edge output              at least 5.94  6.865            u_column_0/ctl_busy          0.925        pass
ctl_run           south-edge input               at most 3.20   2.036            u_column_0/ctl_run           1.164        pass
ctx_switch        south-edge input               at most 3.20   2.089            u_column_0/ctx_switch        1.111        pass
ctx_switch_id     south-edge input               at most 3.20   3.006            u_column_0/ctx_switch_id[4]  0.194        pass
ctx_waddr         south-edge input               at most 3.20   2.585            u_column_0/ctx_waddr[5]      0.615        pass
ctx_wdata         south-edge input               at most 3.20   2.670            u_column_0/ctx_wdata[14]     0.530        pass
ctx_wready        south-edge output              at least 5.94  6.583            u_column_0/ctx_wready        0.643        pass
ctx_wvalid        south-edge input               at most 3.20   2.784            u_column_0/ctx_wvalid        0.416        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.445            u_column_3/scan_in[2]        1.205        pass       u_column_0 constant
scan_out          south-edge output              at least 5.94  6.647            u_column_2/scan_out[5]       0.707        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.894            u_column_3/xb_rdata[28]      0.306        pass
xb_rvalid         south-edge input               at most 3.20   2.264            u_column_0/xb_rvalid         0.936        pass
xb_wdata          south-edge output              at least 5.94  7.036            u_column_3/xb_wdata[62]      1.096        pass
xb_wvalid         south-edge output              at least 5.94  6.739            u_column_1/xb_wvalid         0.799        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.289            u_column_1/win_e_in[10]      0.111        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.790            u_column_0/win_e_in[10]      0.710        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.150            u_column_1/win_e_in[22]      0.250        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.872            u_column_0/win_e_in[21]      0.628        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.214            u_column_1/win_e_in[39]      0.186        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.582            u_column_0/win_e_in[39]      0.918        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.203            u_column_1/win_e_in[56]      0.197        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.599            u_column_0/win_e_in[56]      0.901        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.616            u_column_0/win_e_out[11]     1.676        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.891            u_column_0/win_e_out[16]     1.951        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.452            u_column_0/win_e_out[33]     1.512        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.592            u_column_0/win_e_out[54]     1.652        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.133            u_column_1/win_w_in[13]      0.267        pass       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.370            u_column_3/win_w_in[11]      1.130        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.124            u_column_2/win_w_in[24]      0.276        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.363            u_column_3/win_w_in[19]      1.137        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.174            u_column_1/win_w_in[33]      0.226        pass       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   4.784            u_column_3/win_w_in[38]      0.716        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.150            u_column_2/win_w_in[50]      0.250        pass       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.423            u_column_3/win_w_in[50]      1.077        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.502            u_column_3/win_w_out[10]     1.562        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.361            u_column_3/win_w_out[21]     1.421        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.780            u_column_3/win_w_out[39]     1.840        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.622            u_column_3/win_w_out[56]     1.682        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
