module cgra_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_gate (
    .GATE(enable),
    .SCE(test_mode),
    .CLK(clock),
    .GCLK(gated_clock)
  );

endmodule
