Per-port table of the release 1.1 run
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
core_rst_n        south-edge input               at most 3.20   2.259            u_column_1/core_rst_n        0.941        pass
ctl_busy          south-edge output              at least 5.94  7.404            u_column_0/ctl_busy          1.464        pass
ctl_run           south-edge input               at most 3.20   2.420            u_column_0/ctl_run           0.780        pass
ctx_switch        south-edge input               at most 3.20   1.893            u_column_1/ctx_switch        1.307        pass
ctx_switch_id     south-edge input               at most 3.20   2.455            u_column_0/ctx_switch_id[6]  0.745        pass
ctx_waddr         south-edge input               at most 3.20   2.431            u_column_0/ctx_waddr[6]      0.769        pass
ctx_wdata         south-edge input               at most 3.20   2.706            u_column_0/ctx_wdata[13]     0.494        pass
ctx_wready        south-edge output              at least 5.94  7.490            u_column_0/ctx_wready        1.550        pass
ctx_wvalid        south-edge input               at most 3.20   2.075            u_column_1/ctx_wvalid        1.125        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.599            u_column_3/scan_in[2]        1.051        pass       u_column_0 constant
scan_out          south-edge output              at least 5.54  6.372            u_column_0/scan_out[4]       0.832        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.735            u_column_0/xb_rdata[31]      0.465        pass
xb_rvalid         south-edge input               at most 3.20   2.212            u_column_0/xb_rvalid         0.988        pass
xb_wdata          south-edge output              at least 5.94  7.553            u_column_3/xb_wdata[43]      1.613        pass
xb_wvalid         south-edge output              at least 5.94  7.510            u_column_0/xb_wvalid         1.570        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.163            u_column_1/win_e_in[4]       0.237        pass       u_column_0 open, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   4.256            u_column_0/win_e_in[4]       1.244        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.112            u_column_1/win_e_in[19]      0.288        pass       u_column_0 open, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.205            u_column_0/win_e_in[22]      1.295        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.261            u_column_1/win_e_in[42]      0.139        pass       u_column_0 open, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.713            u_column_0/win_e_in[42]      0.787        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.171            u_column_2/win_e_in[56]      0.229        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.494            u_column_0/win_e_in[56]      1.006        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.681            u_column_0/win_e_out[1]      1.741        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.734            u_column_0/win_e_out[31]     1.794        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  3.871            u_column_0/win_e_out[38]     1.931        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.646            u_column_0/win_e_out[52]     1.706        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.182            u_column_2/win_w_in[1]       0.218        pass       u_column_0 tied off, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   4.412            u_column_3/win_w_in[1]       1.088        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.184            u_column_2/win_w_in[31]      0.216        pass       u_column_0 tied off, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   4.139            u_column_3/win_w_in[31]      1.361        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.117            u_column_1/win_w_in[38]      0.283        pass       u_column_0 tied off, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   3.886            u_column_3/win_w_in[34]      1.614        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.171            u_column_1/win_w_in[52]      0.229        pass       u_column_0 tied off, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.271            u_column_3/win_w_in[52]      1.229        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  3.487            u_column_3/win_w_out[4]      1.547        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.497            u_column_3/win_w_out[19]     1.557        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.182            u_column_3/win_w_out[42]     1.242        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.643            u_column_3/win_w_out[56]     1.703        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.704           u_column_0/ctl_busy          14.964       pass
ctl_run           south-edge input          at most 16.00   2.420            u_column_0/ctl_run           13.580       pass
ctx_switch        south-edge input          at most 16.00   1.893            u_column_1/ctx_switch        14.107       pass
ctx_switch_id     south-edge input          at most 16.00   2.455            u_column_0/ctx_switch_id[6]  13.545       pass
ctx_waddr         south-edge input          at most 16.00   2.431            u_column_0/ctx_waddr[6]      13.569       pass
ctx_wdata         south-edge input          at most 16.00   2.706            u_column_0/ctx_wdata[13]     13.294       pass
ctx_wready        south-edge output         at least 23.74  38.790           u_column_0/ctx_wready        15.050       pass
ctx_wvalid        south-edge input          at most 16.00   2.074            u_column_1/ctx_wvalid        13.926       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.598            u_column_3/scan_in[2]        13.402       pass
scan_out          south-edge output         at least 21.74  23.417           u_column_3/scan_out[1]       1.677        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.735            u_column_0/xb_rdata[31]      13.265       pass
xb_rvalid         south-edge input          at most 16.00   2.212            u_column_0/xb_rvalid         13.788       pass
xb_wdata          south-edge output         at least 23.74  38.853           u_column_3/xb_wdata[43]      15.113       pass
xb_wvalid         south-edge output         at least 23.74  38.810           u_column_0/xb_wvalid         15.070       pass
win_e_in[15:0]    lane input to a register  at most 16.00   4.256            u_column_0/win_e_in[4]       11.744       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.205            u_column_0/win_e_in[22]      11.795       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.713            u_column_0/win_e_in[42]      11.287       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.494            u_column_0/win_e_in[56]      11.506       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  34.981           u_column_0/win_e_out[1]      11.241       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  35.034           u_column_0/win_e_out[31]     11.294       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  35.171           u_column_0/win_e_out[38]     11.431       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.946           u_column_0/win_e_out[52]     11.206       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   4.412            u_column_3/win_w_in[1]       11.588       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   4.139            u_column_3/win_w_in[31]      11.861       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   3.886            u_column_3/win_w_in[34]      12.114       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.271            u_column_3/win_w_in[52]      11.729       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.787           u_column_3/win_w_out[4]      11.047       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.797           u_column_3/win_w_out[19]     11.057       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.482           u_column_3/win_w_out[42]     10.742       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  34.943           u_column_3/win_w_out[56]     11.203       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
