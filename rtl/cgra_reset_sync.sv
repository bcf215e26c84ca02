module cgra_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  // both stages sample the pin to synchronize assertion as well as release
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_pin_n};
  end

  // test bypass
  assign rst_n = test_mode ? rst_pin_n : stage[1];

endmodule
