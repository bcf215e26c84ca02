module cgra_lane_hop (
  input  logic [15:0] lane_in,
  input  logic [15:0] own_output,
  input  logic        drive,
  output logic [15:0] lane_out
);

  assign lane_out = drive ? own_output : lane_in;

endmodule
