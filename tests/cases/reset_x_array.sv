module cgra_array
  import cgra_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         si_valid,
  input  logic [31:0]                  si_data,
  output logic                         si_ready,
  output logic                         so_valid,
  output logic [31:0]                  so_data,
  input  logic                         so_ready,
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [ARRAY_SCAN_CHAINS-1:0] scan_in,
  output logic [ARRAY_SCAN_CHAINS-1:0] scan_out
);

  // so_valid has no reset, so it keeps its unknown start value
  always_ff @(posedge core_clk)
    so_valid <= so_valid & ~so_ready;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      si_ready <= 1'b0;
    else
      si_ready <= 1'b1;

  always_ff @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;

  assign so_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
