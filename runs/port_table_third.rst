Per-port table of the four column instances, third pass
=======================================================

Written by ``scripts/port_table.tcl`` (``make port-table``) on the final layout of
both levels with sign-off's extraction of each level, at the slow corner,
against the second budget set in func and the tester's budget in shift. In
func, six rows are outside their budget and are listed in
``signoff/pending``. Every row passes in shift.

The five lane feedthrough rows take 1.442 to 1.536 ns in context against
1.4 ns, while each column meets its own feedthrough bound. The lane port
buffers stand up to 342 um inside the column (``input126`` of ``win_w_in[18]``
at x = 342 um), so in context a column's output buffer, a ``sg13g2_buf_1``,
drives the neighbour's wire to that buffer (86 fF, 0.496 ns), where the
column's constraints give the output 10 fF and the input a ``sg13g2_buf_4``.
The ``ctx_switch_id[4]`` row of ``u_column_0`` comes from the array side,
where the column's copy register drives 191 fF and then a ``sg13g2_buf_1`` at
246 fF (1.15 and 1.21 ns). Flat timing meets both paths (func setup +0.096 ns
at slow).

A trial moved each lane port buffer to its pin after global placement and
rebuilt the column to global routing, which is where such changes are judged.
The column's own lane output paths then missed by 0.156 ns after repair at
global route (``win_e_out[21]``), against -0.036 ns on a non-lane path without
the move. The wire cost that the neighbour's output buffer carries in context
moves into the column, so the lane split (L, F and C) leaves no room for it
at this column width. The change was not kept. Closing these rows needs a new
lane budget or faster hop logic.

Functional mode
---------------

================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                     Limit (ns)     In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input               at most 3.20   2.769            u_column_1/core_rst_n        0.431        pass
ctl_busy          south-edge output              at least 5.94  6.856            u_column_0/ctl_busy          0.916        pass
ctl_run           south-edge input               at most 3.20   2.242            u_column_0/ctl_run           0.958        pass
ctx_switch        south-edge input               at most 3.20   1.731            u_column_1/ctx_switch        1.469        pass
ctx_switch_id     south-edge input               at most 3.20   3.349            u_column_0/ctx_switch_id[4]  -0.149       FAIL
ctx_waddr         south-edge input               at most 3.20   2.517            u_column_0/ctx_waddr[2]      0.683        pass
ctx_wdata         south-edge input               at most 3.20   2.928            u_column_0/ctx_wdata[31]     0.272        pass
ctx_wready        south-edge output              at least 5.94  6.979            u_column_0/ctx_wready        1.039        pass
ctx_wvalid        south-edge input               at most 3.20   2.809            u_column_0/ctx_wvalid        0.391        pass
scan_en           south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input               at most 3.65   2.134            u_column_3/scan_in[4]        1.516        pass       u_column_0 constant
scan_out          south-edge output              at least 5.54  6.857            u_column_2/scan_out[2]       1.317        pass       u_column_3 no path
test_mode         south-edge input               at most 3.65                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input               at most 3.20   2.977            u_column_3/xb_rdata[26]      0.223        pass
xb_rvalid         south-edge input               at most 3.20   2.421            u_column_0/xb_rvalid         0.779        pass
xb_wdata          south-edge output              at least 5.94  6.908            u_column_3/xb_wdata[41]      0.968        pass
xb_wvalid         south-edge output              at least 5.94  6.311            u_column_0/xb_wvalid         0.371        pass
win_e_in[15:0]    lane feedthrough to win_w_out  at most 1.40   1.487            u_column_1/win_e_in[15]      -0.087       FAIL       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[15:0]    lane input to a register       at most 5.50   5.470            u_column_0/win_e_in[2]       0.030        pass       u_column_3 tied off
win_e_in[31:16]   lane feedthrough to win_w_out  at most 1.40   1.355            u_column_1/win_e_in[31]      0.045        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[31:16]   lane input to a register       at most 5.50   4.962            u_column_0/win_e_in[22]      0.538        pass       u_column_3 tied off
win_e_in[47:32]   lane feedthrough to win_w_out  at most 1.40   1.313            u_column_1/win_e_in[38]      0.087        pass       u_column_0 open, u_column_1 no path, u_column_2 no path, u_column_3 tied off
win_e_in[47:32]   lane input to a register       at most 5.50   4.680            u_column_0/win_e_in[38]      0.820        pass       u_column_3 tied off
win_e_in[63:48]   lane feedthrough to win_w_out  at most 1.40   1.336            u_column_1/win_e_in[54]      0.064        pass       u_column_0 open, u_column_3 tied off
win_e_in[63:48]   lane input to a register       at most 5.50   4.867            u_column_0/win_e_in[54]      0.633        pass       u_column_3 tied off
win_e_out[15:0]   register to lane output        at least 1.94  3.064            u_column_0/win_e_out[8]      1.124        pass       u_column_3 open
win_e_out[31:16]  register to lane output        at least 1.94  3.004            u_column_0/win_e_out[20]     1.064        pass       u_column_3 open
win_e_out[47:32]  register to lane output        at least 1.94  2.955            u_column_0/win_e_out[37]     1.015        pass       u_column_3 open
win_e_out[63:48]  register to lane output        at least 1.94  3.196            u_column_0/win_e_out[55]     1.256        pass       u_column_3 open
win_w_in[15:0]    lane feedthrough to win_e_out  at most 1.40   1.460            u_column_2/win_w_in[8]       -0.060       FAIL       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[15:0]    lane input to a register       at most 5.50   5.071            u_column_3/win_w_in[10]      0.429        pass       u_column_0 tied off
win_w_in[31:16]   lane feedthrough to win_e_out  at most 1.40   1.536            u_column_1/win_w_in[18]      -0.136       FAIL       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[31:16]   lane input to a register       at most 5.50   5.364            u_column_3/win_w_in[18]      0.136        pass       u_column_0 tied off
win_w_in[47:32]   lane feedthrough to win_e_out  at most 1.40   1.442            u_column_2/win_w_in[46]      -0.042       FAIL       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[47:32]   lane input to a register       at most 5.50   5.158            u_column_3/win_w_in[37]      0.342        pass       u_column_0 tied off
win_w_in[63:48]   lane feedthrough to win_e_out  at most 1.40   1.459            u_column_2/win_w_in[56]      -0.059       FAIL       u_column_0 tied off, u_column_1 no path, u_column_2 no path, u_column_3 open
win_w_in[63:48]   lane input to a register       at most 5.50   4.971            u_column_3/win_w_in[62]      0.529        pass       u_column_0 tied off
win_w_out[15:0]   register to lane output        at least 1.94  2.821            u_column_3/win_w_out[2]      0.881        pass       u_column_0 open
win_w_out[31:16]  register to lane output        at least 1.94  3.210            u_column_3/win_w_out[26]     1.270        pass       u_column_0 open
win_w_out[47:32]  register to lane output        at least 1.94  3.283            u_column_3/win_w_out[44]     1.343        pass       u_column_0 open
win_w_out[63:48]  register to lane output        at least 1.94  3.189            u_column_3/win_w_out[55]     1.249        pass       u_column_0 open
================  =============================  =============  ===============  ===========================  ===========  =========  ==================================================================================

Shift mode
----------

================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
Port              Path class                Limit (ns)      In context (ns)  Worst at                     Margin (ns)  Result     Not counted
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
core_rst_n        south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
ctl_busy          south-edge output         at least 23.74  38.156           u_column_0/ctl_busy          14.416       pass
ctl_run           south-edge input          at most 16.00   2.242            u_column_0/ctl_run           13.758       pass
ctx_switch        south-edge input          at most 16.00   1.731            u_column_1/ctx_switch        14.269       pass
ctx_switch_id     south-edge input          at most 16.00   3.349            u_column_0/ctx_switch_id[4]  12.651       pass
ctx_waddr         south-edge input          at most 16.00   2.517            u_column_0/ctx_waddr[2]      13.483       pass
ctx_wdata         south-edge input          at most 16.00   2.928            u_column_0/ctx_wdata[31]     13.072       pass
ctx_wready        south-edge output         at least 23.74  38.279           u_column_0/ctx_wready        14.539       pass
ctx_wvalid        south-edge input          at most 16.00   2.809            u_column_0/ctx_wvalid        13.191       pass
scan_en           south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
scan_in           south-edge input          at most 16.00   2.419            u_column_0/scan_in[4]        13.581       pass
scan_out          south-edge output         at least 21.74  23.092           u_column_3/scan_out[7]       1.352        pass
test_mode         south-edge input          at most 16.00                                                              not timed  u_column_0 constant, u_column_1 constant, u_column_2 constant, u_column_3 constant
xb_rdata          south-edge input          at most 16.00   2.977            u_column_3/xb_rdata[26]      13.023       pass
xb_rvalid         south-edge input          at most 16.00   2.421            u_column_0/xb_rvalid         13.579       pass
xb_wdata          south-edge output         at least 23.74  38.208           u_column_3/xb_wdata[41]      14.468       pass
xb_wvalid         south-edge output         at least 23.74  37.611           u_column_0/xb_wvalid         13.871       pass
win_e_in[15:0]    lane input to a register  at most 16.00   5.470            u_column_0/win_e_in[2]       10.530       pass       u_column_3 tied off
win_e_in[31:16]   lane input to a register  at most 16.00   4.962            u_column_0/win_e_in[22]      11.038       pass       u_column_3 tied off
win_e_in[47:32]   lane input to a register  at most 16.00   4.680            u_column_0/win_e_in[38]      11.320       pass       u_column_3 tied off
win_e_in[63:48]   lane input to a register  at most 16.00   4.867            u_column_0/win_e_in[54]      11.133       pass       u_column_3 tied off
win_e_out[15:0]   register to lane output   at least 23.74  34.364           u_column_0/win_e_out[8]      10.624       pass       u_column_3 open
win_e_out[31:16]  register to lane output   at least 23.74  34.304           u_column_0/win_e_out[20]     10.564       pass       u_column_3 open
win_e_out[47:32]  register to lane output   at least 23.74  34.255           u_column_0/win_e_out[37]     10.515       pass       u_column_3 open
win_e_out[63:48]  register to lane output   at least 23.74  34.496           u_column_0/win_e_out[55]     10.756       pass       u_column_3 open
win_w_in[15:0]    lane input to a register  at most 16.00   5.072            u_column_3/win_w_in[10]      10.928       pass       u_column_0 tied off
win_w_in[31:16]   lane input to a register  at most 16.00   5.364            u_column_3/win_w_in[18]      10.636       pass       u_column_0 tied off
win_w_in[47:32]   lane input to a register  at most 16.00   5.158            u_column_3/win_w_in[37]      10.842       pass       u_column_0 tied off
win_w_in[63:48]   lane input to a register  at most 16.00   4.971            u_column_3/win_w_in[62]      11.029       pass       u_column_0 tied off
win_w_out[15:0]   register to lane output   at least 23.74  34.121           u_column_3/win_w_out[2]      10.381       pass       u_column_0 open
win_w_out[31:16]  register to lane output   at least 23.74  34.510           u_column_3/win_w_out[26]     10.770       pass       u_column_0 open
win_w_out[47:32]  register to lane output   at least 23.74  34.583           u_column_3/win_w_out[44]     10.843       pass       u_column_0 open
win_w_out[63:48]  register to lane output   at least 23.74  34.489           u_column_3/win_w_out[55]     10.749       pass       u_column_0 open
================  ========================  ==============  ===============  ===========================  ===========  =========  ==================================================================================
