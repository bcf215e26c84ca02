`timescale 1ns/10ps

module reset_x_tb;
  import cgra_pkg::*;

  localparam real CORE_HALF_NS = 4.35;
  localparam real REG_HALF_NS = 20.0;
  localparam real RESET_NS = 200.0;

  logic                         core_clk = 1'b0;
  logic                         reg_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         reg_rst_n = 1'b0;
  logic                         si_valid = 1'b0;
  logic [31:0]                  si_data = 'x;
  logic                         si_ready;
  logic                         so_valid;
  logic [31:0]                  so_data;
  logic                         so_ready = 1'b0;
  logic                         reg_req = 1'b0;
  logic                         reg_write = 1'bx;
  logic [15:0]                  reg_addr = 'x;
  logic [31:0]                  reg_wdata = 'x;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [ARRAY_SCAN_CHAINS-1:0] scan_in = 'x;
  logic [ARRAY_SCAN_CHAINS-1:0] scan_out;

  cgra_array dut (.*);

  // The register clock starts out of phase, since it is asynchronous to the core.
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  initial begin
    #7.3;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  bit checking = 1'b0;
  int unknown = 0;

  task automatic look(input string edge_name);
    if (checking && ^{si_ready, so_valid, reg_ack, scan_out} === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("%0.1f ns at %s: si_ready %b so_valid %b reg_ack %b scan_out %b", $realtime, edge_name,
                 si_ready, so_valid, reg_ack, scan_out);
    end
  endtask

  always @(negedge core_clk) look("core_clk");
  always @(negedge reg_clk) look("reg_clk");

  // both resets from an unknown start, then each alone with the other domain running
  initial begin
    #(RESET_NS);
    checking = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(40 * 2 * CORE_HALF_NS);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(40 * 2 * CORE_HALF_NS);
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    #(40 * 2 * CORE_HALF_NS);
    if (unknown == 0)
      $display("PASS no control output unknown after reset");
    else
      $display("FAIL %0d samples with an unknown control output", unknown);
    $finish;
  end
endmodule
