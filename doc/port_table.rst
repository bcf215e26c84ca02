Per-port table of the release 1.4 run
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
core_rst_n        south-edge input               at most 3.20   2.077            u_column_0/core_rst_n        1.123        pass
ctl_busy          south-edge output              at least 5.94  7.612            u_column_1/ctl_busy          1.672        pass
ctl_run           south-edge input               at most 3.20   2.239            u_column_0/ctl_run           0.961        pass
ctx_switch        south-edge input               at most 3.20   1.805            u_column_0/ctx_switch        1.395        pass
ctx_switch_id     south-edge input               at most 3.20   2.377            u_column_0/ctx_switch_id[0]  0.823        pass
ctx_waddr         south-edge input               at most 3.20   2.403            u_column_0/ctx_waddr[4]      0.797        pass
ctx_wdata         south-edge input               at most 3.20   2.578            u_column_0/ctx_wdata[22]     0.622        pass
ctx_wready        south-edge output              at least 5.94  7.358            u_column_0/ctx_wready        1.418        pass
ctx_wvalid        south-edge input               at most 3.20   1.782            u_column_0/ctx_wvalid        1.418        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.390            u_column_3/scan_in[5]        1.260        pass       u_column_0 constant
scan_out          south-edge output              at least 5.54  6.248            u_column_2/scan_out[5]       0.708        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.714            u_column_0/xb_rdata[21]      0.486        pass
xb_rvalid         south-edge input               at most 3.20   2.160            u_column_0/xb_rvalid         1.040        pass
xb_wdata          south-edge output              at least 5.94  7.642            u_column_3/xb_wdata[41]      1.702        pass
xb_wvalid         south-edge output              at least 5.94  7.581            u_column_3/xb_wvalid         1.641        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.221            u_column_2/win_e_in[9]       0.179        pass       u_column_0 open, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.343            u_column_0/win_e_in[0]       1.157        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.297            u_column_1/win_e_in[19]      0.103        pass       u_column_0 open, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.458            u_column_0/win_e_in[19]      1.042        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.151            u_column_1/win_e_in[41]      0.249        pass       u_column_0 open, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.312            u_column_0/win_e_in[33]      1.188        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.147            u_column_1/win_e_in[53]      0.253        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.176            u_column_0/win_e_in[53]      1.324        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.800            u_column_0/win_e_out[13]     1.860        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.890            u_column_0/win_e_out[24]     1.950        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.615            u_column_0/win_e_out[32]     1.675        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.576            u_column_0/win_e_out[60]     1.636        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.062            u_column_1/win_w_in[2]       0.338        pass       u_column_0 tied off, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   3.935            u_column_3/win_w_in[14]      1.565        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.091            u_column_1/win_w_in[18]      0.309        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   3.871            u_column_3/win_w_in[18]      1.629        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.250            u_column_1/win_w_in[32]      0.150        pass       u_column_0 tied off, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   4.253            u_column_3/win_w_in[32]      1.247        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.253            u_column_1/win_w_in[60]      0.147        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.296            u_column_3/win_w_in[60]      1.204        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.395            u_column_3/win_w_out[0]      1.455        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.284            u_column_3/win_w_out[19]     1.344        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.699            u_column_3/win_w_out[41]     1.759        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.572            u_column_3/win_w_out[53]     1.632        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.912           u_column_1/ctl_busy          15.172       pass
ctl_run           south-edge input          at most 16.00   2.239            u_column_0/ctl_run           13.761       pass
ctx_switch        south-edge input          at most 16.00   1.805            u_column_0/ctx_switch        14.195       pass
ctx_switch_id     south-edge input          at most 16.00   2.377            u_column_0/ctx_switch_id[0]  13.623       pass
ctx_waddr         south-edge input          at most 16.00   2.403            u_column_0/ctx_waddr[4]      13.597       pass
ctx_wdata         south-edge input          at most 16.00   2.578            u_column_0/ctx_wdata[22]     13.422       pass
ctx_wready        south-edge output         at least 23.74  38.658           u_column_0/ctx_wready        14.918       pass
ctx_wvalid        south-edge input          at most 16.00   1.782            u_column_0/ctx_wvalid        14.218       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.390            u_column_3/scan_in[5]        13.610       pass
scan_out          south-edge output         at least 21.74  23.442           u_column_3/scan_out[7]       1.702        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.714            u_column_0/xb_rdata[21]      13.286       pass
xb_rvalid         south-edge input          at most 16.00   2.160            u_column_0/xb_rvalid         13.840       pass
xb_wdata          south-edge output         at least 23.74  38.942           u_column_3/xb_wdata[41]      15.202       pass
xb_wvalid         south-edge output         at least 23.74  38.881           u_column_3/xb_wvalid         15.141       pass
win_e_in[15:0]    lane input to a register  at most 16.00   4.343            u_column_0/win_e_in[0]       11.657       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.458            u_column_0/win_e_in[19]      11.542       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.312            u_column_0/win_e_in[33]      11.688       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.176            u_column_0/win_e_in[53]      11.824       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  35.100           u_column_0/win_e_out[13]     11.360       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  35.190           u_column_0/win_e_out[24]     11.450       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  34.915           u_column_0/win_e_out[32]     11.175       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.876           u_column_0/win_e_out[60]     11.136       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   3.935            u_column_3/win_w_in[14]      12.065       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   3.871            u_column_3/win_w_in[18]      12.129       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   4.253            u_column_3/win_w_in[32]      11.747       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.296            u_column_3/win_w_in[60]      11.704       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.695           u_column_3/win_w_out[0]      10.955       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.584           u_column_3/win_w_out[19]     10.844       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.999           u_column_3/win_w_out[41]     11.259       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  34.872           u_column_3/win_w_out[53]     11.132       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
