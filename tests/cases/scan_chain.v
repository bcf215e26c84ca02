module scan_case (core_clk, core_rst_n, scan_en, test_mode, d, q, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [5:0] stage;
  wire link;

  // chain 0: three flops straight through
  sg13g2_sdfrbpq_1 flop_a (.Q(stage[0]), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_b (.Q(stage[1]), .CLK(core_clk), .D(stage[0]), .RESET_B(core_rst_n), .SCD(stage[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_c (.Q(stage[2]), .CLK(core_clk), .D(stage[1]), .RESET_B(core_rst_n), .SCD(stage[1]), .SCE(scan_en));
  sg13g2_and2_1 gate_0 (.X(scan_out[0]), .A(stage[2]), .B(test_mode));

  // chain 1: an inverted output and a buffer on the way
  sg13g2_sdfrbp_1 flop_d (.Q(stage[3]), .Q_N(link), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_e (.Q(stage[4]), .CLK(core_clk), .D(stage[3]), .RESET_B(core_rst_n), .SCD(link), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_f (.Q(stage[5]), .CLK(core_clk), .D(stage[4]), .RESET_B(core_rst_n), .SCD(stage[4]), .SCE(scan_en));
  sg13g2_buf_1 drive_1 (.X(scan_out[1]), .A(stage[5]));
  sg13g2_xor2_1 logic_q (.X(q), .A(stage[2]), .B(stage[5]));
endmodule
