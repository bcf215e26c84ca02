Per-port table of the four column instances
===========================================

Written by ``scripts/port_table.tcl`` (``make port-table``) on the final layout of
both levels with the flow's nominal extraction, in func at the slow corner.
Every column port is within its first budget. The rebudget from these figures
has not been made yet.

================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                     Limit (ns)     In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input               at most 4.22   2.866            u_column_2/core_rst_n        1.354        pass
ctl_busy          south-edge output              at least 4.22  6.646            u_column_0/ctl_busy          2.426        pass
ctl_run           south-edge input               at most 4.22   1.387            u_column_0/ctl_run           2.833        pass
ctx_switch        south-edge input               at most 4.22   1.383            u_column_1/ctx_switch        2.837        pass
ctx_switch_id     south-edge input               at most 4.22   2.135            u_column_1/ctx_switch_id[3]  2.085        pass
ctx_waddr         south-edge input               at most 4.22   1.831            u_column_0/ctx_waddr[3]      2.389        pass
ctx_wdata         south-edge input               at most 4.22   1.841            u_column_0/ctx_wdata[14]     2.379        pass
ctx_wready        south-edge output              at least 4.22  6.267            u_column_0/ctx_wready        2.047        pass
ctx_wvalid        south-edge input               at most 4.22   0.999            u_column_0/ctx_wvalid        3.221        pass
scan_en           south-edge input               at most 4.22                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 4.22   3.343            u_column_2/scan_in[7]        0.877        pass
scan_out          south-edge output              at least 4.22  5.847            u_column_0/scan_out[5]       1.627        pass       u_column_3 no path
test_mode         south-edge input               at most 4.22                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 4.22   1.821            u_column_3/xb_rdata[13]      2.399        pass
xb_rvalid         south-edge input               at most 4.22   1.631            u_column_0/xb_rvalid         2.589        pass
xb_wdata          south-edge output              at least 4.22  6.508            u_column_2/xb_wdata[53]      2.288        pass
xb_wvalid         south-edge output              at least 4.22  6.832            u_column_2/xb_wvalid         2.612        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.324            u_column_1/win_e_in[2]       0.076        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   5.307            u_column_0/win_e_in[10]      0.193        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.346            u_column_1/win_e_in[16]      0.054        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.885            u_column_0/win_e_in[16]      0.615        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.224            u_column_1/win_e_in[42]      0.176        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.795            u_column_0/win_e_in[39]      0.705        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.346            u_column_1/win_e_in[53]      0.054        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.861            u_column_0/win_e_in[53]      0.639        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.464            u_column_0/win_e_out[11]     1.524        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.784            u_column_0/win_e_out[18]     1.844        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.449            u_column_0/win_e_out[38]     1.509        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.594            u_column_0/win_e_out[61]     1.654        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.205            u_column_1/win_w_in[0]       0.195        pass       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.672            u_column_3/win_w_in[11]      0.828        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.173            u_column_2/win_w_in[19]      0.227        pass       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.369            u_column_3/win_w_in[19]      1.131        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.386            u_column_2/win_w_in[41]      0.014        pass       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   5.163            u_column_3/win_w_in[41]      0.337        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.318            u_column_1/win_w_in[61]      0.082        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.933            u_column_3/win_w_in[59]      0.567        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  2.820            u_column_3/win_w_out[10]     0.880        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.258            u_column_3/win_w_out[16]     1.318        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.572            u_column_3/win_w_out[42]     1.632        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.256            u_column_3/win_w_out[53]     1.316        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
