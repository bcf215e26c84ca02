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

  logic                          core_reset_n;
  logic                          reg_reset_n;

  logic                          request_level;
  logic                          held_write;
  logic [15:0]                   held_addr;
  logic [31:0]                   held_wdata;
  logic                          ack_level;
  logic [31:0]                   core_read_data;

  logic                          ctrl_start;
  logic                          ctrl_abort;
  logic                          ctrl_clear;
  logic                          ctrl_swap;
  logic                          ctrl_stream;
  logic                          ctrl_run;
  logic [8:0]                    seq_start;
  logic                          stream_on;
  logic                          stream_on_run;
  logic                          stream_on_swap;
  logic                          stream_off;
  logic                          seq_busy;
  logic                          seq_waiting;
  logic [8:0]                    seq_pc;
  logic                          bad_record;
  logic                          overrun;
  logic [9:0]                    in_count;
  logic [9:0]                    out_count;
  logic                          sample_in;
  logic                          sample_out;
  logic                          steal;

  logic                          prog_request;
  logic                          prog_write;
  logic [8:0]                    prog_addr;
  logic [31:0]                   prog_wdata;
  logic                          prog_done;
  logic [31:0]                   prog_rdata;
  logic                          buffer_request;
  logic                          buffer_write;
  logic [10:0]                   buffer_addr;
  logic [31:0]                   buffer_wdata;
  logic                          buffer_done;
  logic [31:0]                   buffer_rdata;
  logic                          context_request;
  logic [10:0]                   context_addr;
  logic [31:0]                   context_data;
  logic                          context_done;

  logic                          in_word_valid;
  logic [63:0]                   in_word_data;
  logic                          in_word_take;
  logic                          out_room;
  logic                          out_read;
  logic                          out_word_valid;
  logic [63:0]                   out_word_data;
  logic                          xb_read;
  logic                          xb_read_valid;
  logic [63:0]                   xb_read_data;
  logic                          xb_write_valid;
  logic [63:0]                   xb_write_data;
  logic                          xb_write_take;
  logic [3:0]                    xb_in_flight;

  logic [3:0]                    seq_wvalid;
  logic [8:0]                    seq_waddr;
  logic [31:0]                   seq_wdata;
  logic [3:0]                    seq_switch;
  logic [3:0][6:0]               seq_switch_id;

  logic [3:0]                    column_rvalid;
  logic [3:0][63:0]              column_rdata;
  logic [3:0]                    column_wvalid;
  logic [3:0][63:0]              column_wdata;
  logic [3:0]                    column_ctx_wvalid;
  logic [3:0][8:0]               column_ctx_waddr;
  logic [3:0][31:0]              column_ctx_wdata;
  logic [3:0]                    column_ctx_wready;
  logic [3:0]                    column_ctx_switch;
  logic [3:0][6:0]               column_ctx_switch_id;
  logic [3:0]                    column_ctl_run;
  logic [3:0]                    column_ctl_busy;
  logic [3:0]                    wready_seen;
  logic [3:0]                    busy_seen;

  logic [3:1][63:0]              lane_east;
  logic [3:1][63:0]              lane_west;
  logic [4:0][COLUMN_SCAN_CHAINS-1:0] chain;

  // domain resets
  cgra_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  cgra_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_n)
  );

  // register port
  cgra_register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .core_rst_n     (core_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .core_read_data (core_read_data)
  );

  cgra_register_core u_register_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request_level  (request_level),
    .reg_rst_n      (reg_reset_n),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .read_data      (core_read_data),
    .ctrl_start     (ctrl_start),
    .ctrl_abort     (ctrl_abort),
    .ctrl_clear     (ctrl_clear),
    .ctrl_swap      (ctrl_swap),
    .ctrl_stream    (ctrl_stream),
    .ctrl_run       (ctrl_run),
    .seq_start      (seq_start),
    .stream_on      (stream_on),
    .stream_on_run  (stream_on_run),
    .stream_on_swap (stream_on_swap),
    .stream_off     (stream_off),
    .seq_busy       (seq_busy),
    .seq_waiting    (seq_waiting),
    .seq_pc         (seq_pc),
    .bad_record     (bad_record),
    .column_busy    (busy_seen != 4'd0),
    .overrun        (overrun),
    .in_count       (in_count),
    .out_count      (out_count),
    .sample_in      (sample_in),
    .sample_out     (sample_out),
    .steal          (steal),
    .prog_request   (prog_request),
    .prog_write     (prog_write),
    .prog_addr      (prog_addr),
    .prog_wdata     (prog_wdata),
    .prog_done      (prog_done),
    .prog_rdata     (prog_rdata),
    .buffer_request (buffer_request),
    .buffer_write   (buffer_write),
    .buffer_addr    (buffer_addr),
    .buffer_wdata   (buffer_wdata),
    .buffer_done    (buffer_done),
    .buffer_rdata   (buffer_rdata),
    .ctx_request    (context_request),
    .ctx_addr       (context_addr),
    .ctx_data       (context_data),
    .ctx_done       (context_done)
  );

  // sequencer and program memory
  cgra_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .start          (ctrl_start),
    .abort          (ctrl_abort),
    .seq_start      (seq_start),
    .stream_on      (stream_on),
    .stream_on_run  (stream_on_run),
    .stream_on_swap (stream_on_swap),
    .stream_off     (stream_off),
    .xb_read        (xb_read),
    .column_busy    (busy_seen),
    .column_wready  (wready_seen),
    .ctx_wvalid     (seq_wvalid),
    .ctx_waddr      (seq_waddr),
    .ctx_wdata      (seq_wdata),
    .ctx_switch     (seq_switch),
    .ctx_switch_id  (seq_switch_id),
    .prog_request   (prog_request),
    .prog_write     (prog_write),
    .prog_addr      (prog_addr),
    .prog_wdata     (prog_wdata),
    .prog_done      (prog_done),
    .prog_rdata     (prog_rdata),
    .ctx_request    (context_request),
    .ctx_addr       (context_addr),
    .ctx_data       (context_data),
    .ctx_done       (context_done),
    .busy           (seq_busy),
    .waiting        (seq_waiting),
    .pc             (seq_pc),
    .bad_record     (bad_record)
  );

  // streams
  cgra_stream_in u_stream_in (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear           (ctrl_clear),
    .si_valid        (si_valid),
    .si_data         (si_data),
    .si_ready        (si_ready),
    .word_valid      (in_word_valid),
    .word_data       (in_word_data),
    .word_take       (in_word_take),
    .sample_accepted (sample_in)
  );

  cgra_stream_out u_stream_out (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .clear       (ctrl_clear),
    .word_room   (out_room),
    .word_read   (out_read),
    .word_arrive (out_word_valid),
    .word_data   (out_word_data),
    .so_valid    (so_valid),
    .so_data     (so_data),
    .so_ready    (so_ready),
    .sample_sent (sample_out)
  );

  // sample buffers and crossbar
  cgra_sample_buffers u_sample_buffers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .clear          (ctrl_clear),
    .swap           (ctrl_swap),
    .stream         (ctrl_stream),
    .in_word_valid  (in_word_valid),
    .in_word_data   (in_word_data),
    .in_word_take   (in_word_take),
    .out_room       (out_room),
    .out_read       (out_read),
    .out_word_valid (out_word_valid),
    .out_word_data  (out_word_data),
    .xb_read        (xb_read),
    .xb_read_valid  (xb_read_valid),
    .xb_read_data   (xb_read_data),
    .xb_write_valid (xb_write_valid),
    .xb_write_data  (xb_write_data),
    .xb_write_take  (xb_write_take),
    .xb_in_flight   (xb_in_flight),
    .rp_request     (buffer_request),
    .rp_write       (buffer_write),
    .rp_addr        (buffer_addr),
    .rp_wdata       (buffer_wdata),
    .rp_done        (buffer_done),
    .rp_rdata       (buffer_rdata),
    .steal          (steal),
    .in_count       (in_count),
    .out_count      (out_count)
  );

  cgra_crossbar u_crossbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .clear         (ctrl_clear),
    .read_valid    (xb_read_valid),
    .read_data     (xb_read_data),
    .column_rvalid (column_rvalid),
    .column_rdata  (column_rdata),
    .column_wvalid (column_wvalid),
    .column_wdata  (column_wdata),
    .write_valid   (xb_write_valid),
    .write_data    (xb_write_data),
    .write_take    (xb_write_take),
    .in_flight     (xb_in_flight),
    .overrun       (overrun)
  );

  // context and control registers beside each column
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      column_ctx_wvalid <= 4'd0;
      column_ctx_switch <= 4'd0;
      column_ctl_run <= 4'd0;
      wready_seen <= 4'd0;
      busy_seen <= 4'd0;
    end else begin
      column_ctx_wvalid <= seq_wvalid;
      column_ctx_switch <= seq_switch;
      column_ctl_run <= {4{ctrl_run}};
      wready_seen <= column_ctx_wready;
      busy_seen <= column_ctl_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      column_ctx_waddr[c] <= seq_waddr;
      column_ctx_wdata[c] <= seq_wdata;
      column_ctx_switch_id[c] <= seq_switch_id[c];
    end
  end

  // columns west to east, outer lanes tied off or open
  // The first column's chains continue the array's own, which are stitched after placement,
  // so its scan inputs are low here as the gated chain ends keep them outside shift.
  assign chain[0] = '0;

  cgra_column u_column_0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[0]),
    .scan_out      (chain[1]),
    .win_w_in      (64'd0),
    .win_e_out     (lane_east[1]),
    .win_e_in      (lane_west[1]),
    .win_w_out     (),
    .xb_rvalid     (column_rvalid[0]),
    .xb_rdata      (column_rdata[0]),
    .xb_wvalid     (column_wvalid[0]),
    .xb_wdata      (column_wdata[0]),
    .ctx_wvalid    (column_ctx_wvalid[0]),
    .ctx_waddr     (column_ctx_waddr[0]),
    .ctx_wdata     (column_ctx_wdata[0]),
    .ctx_wready    (column_ctx_wready[0]),
    .ctx_switch    (column_ctx_switch[0]),
    .ctx_switch_id (column_ctx_switch_id[0]),
    .ctl_run       (column_ctl_run[0]),
    .ctl_busy      (column_ctl_busy[0])
  );

  cgra_column u_column_1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[1]),
    .scan_out      (chain[2]),
    .win_w_in      (lane_east[1]),
    .win_e_out     (lane_east[2]),
    .win_e_in      (lane_west[2]),
    .win_w_out     (lane_west[1]),
    .xb_rvalid     (column_rvalid[1]),
    .xb_rdata      (column_rdata[1]),
    .xb_wvalid     (column_wvalid[1]),
    .xb_wdata      (column_wdata[1]),
    .ctx_wvalid    (column_ctx_wvalid[1]),
    .ctx_waddr     (column_ctx_waddr[1]),
    .ctx_wdata     (column_ctx_wdata[1]),
    .ctx_wready    (column_ctx_wready[1]),
    .ctx_switch    (column_ctx_switch[1]),
    .ctx_switch_id (column_ctx_switch_id[1]),
    .ctl_run       (column_ctl_run[1]),
    .ctl_busy      (column_ctl_busy[1])
  );

  cgra_column u_column_2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[2]),
    .scan_out      (chain[3]),
    .win_w_in      (lane_east[2]),
    .win_e_out     (lane_east[3]),
    .win_e_in      (lane_west[3]),
    .win_w_out     (lane_west[2]),
    .xb_rvalid     (column_rvalid[2]),
    .xb_rdata      (column_rdata[2]),
    .xb_wvalid     (column_wvalid[2]),
    .xb_wdata      (column_wdata[2]),
    .ctx_wvalid    (column_ctx_wvalid[2]),
    .ctx_waddr     (column_ctx_waddr[2]),
    .ctx_wdata     (column_ctx_wdata[2]),
    .ctx_wready    (column_ctx_wready[2]),
    .ctx_switch    (column_ctx_switch[2]),
    .ctx_switch_id (column_ctx_switch_id[2]),
    .ctl_run       (column_ctl_run[2]),
    .ctl_busy      (column_ctl_busy[2])
  );

  cgra_column u_column_3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[3]),
    .scan_out      (chain[4]),
    .win_w_in      (lane_east[3]),
    .win_e_out     (),
    .win_e_in      (64'd0),
    .win_w_out     (lane_west[3]),
    .xb_rvalid     (column_rvalid[3]),
    .xb_rdata      (column_rdata[3]),
    .xb_wvalid     (column_wvalid[3]),
    .xb_wdata      (column_wdata[3]),
    .ctx_wvalid    (column_ctx_wvalid[3]),
    .ctx_waddr     (column_ctx_waddr[3]),
    .ctx_wdata     (column_ctx_wdata[3]),
    .ctx_wready    (column_ctx_wready[3]),
    .ctx_switch    (column_ctx_switch[3]),
    .ctx_switch_id (column_ctx_switch_id[3]),
    .ctl_run       (column_ctl_run[3]),
    .ctl_busy      (column_ctl_busy[3])
  );

  // scan outputs held low outside test mode
  assign scan_out[COLUMN_SCAN_CHAINS-1:0] = chain[4] & {COLUMN_SCAN_CHAINS{test_mode}};
  assign scan_out[ARRAY_SCAN_CHAINS-1] = 1'b0;

endmodule
