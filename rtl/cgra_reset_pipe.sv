module cgra_reset_pipe (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic reset_n_delayed;

  always_ff @(posedge clock) begin
    reset_n_delayed <= reset_n_in;
  end

  // the pin drives the reset directly in test mode to keep a shifted pattern from clearing the column
  assign reset_n_out = test_mode ? reset_n_in : reset_n_delayed;

endmodule
