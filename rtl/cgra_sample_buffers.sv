module cgra_sample_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        swap,
  input  logic        stream,
  input  logic        in_word_valid,
  input  logic [63:0] in_word_data,
  output logic        in_word_take,
  input  logic        out_room,
  output logic        out_read,
  output logic        out_word_valid,
  output logic [63:0] out_word_data,
  output logic        xb_read,
  output logic        xb_read_valid,
  output logic [63:0] xb_read_data,
  input  logic        xb_write_valid,
  input  logic [63:0] xb_write_data,
  output logic        xb_write_take,
  input  logic [3:0]  xb_in_flight,
  input  logic        rp_request,
  input  logic        rp_write,
  input  logic [10:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_done,
  output logic [31:0] rp_rdata,
  output logic        steal,
  output logic [9:0]  in_count,
  output logic [9:0]  out_count
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_STREAM = 2'd1;
  localparam logic [1:0] KIND_CROSSBAR = 2'd2;
  localparam logic [1:0] KIND_REGISTER = 2'd3;

  logic        slot_odd;
  logic [8:0]  in_write_pointer;
  logic [8:0]  in_read_pointer;
  logic [8:0]  out_write_pointer;
  logic [8:0]  out_read_pointer;
  logic        rp_busy;
  logic [4:0]  rp_wait_count;

  logic        in_empty;
  logic        in_full;
  logic        out_empty;
  logic        out_full;
  logic [10:0] out_committed;
  logic        reserve_ok;
  logic        want_stream_write;
  logic        want_stream_read;
  logic        want_crossbar_read;
  logic        want_crossbar_write;
  logic        owner_in;
  logic        owner_out;
  logic        rp_pending;
  logic        rp_to_in;
  logic        rp_forced;
  logic        rp_take_in;
  logic        rp_take_out;
  logic        do_stream_write;
  logic        do_stream_read;
  logic        do_crossbar_read;
  logic        do_crossbar_write;

  logic        in_enable;
  logic        in_write;
  logic [8:0]  in_addr;
  logic [63:0] in_wdata;
  logic [63:0] in_mask;
  logic [1:0]  in_kind;
  logic        out_enable;
  logic        out_write;
  logic [8:0]  out_addr;
  logic [63:0] out_wdata;
  logic [63:0] out_mask;
  logic [1:0]  out_kind;
  logic [63:0] rp_mask;

  logic        enable [2];
  logic        write [2];
  logic [8:0]  addr [2];
  logic [63:0] wdata [2];
  logic [63:0] mask [2];
  logic [63:0] rdata [2];
  logic [63:0] capture [2];
  logic [1:0]  kind [2];
  logic [1:0]  tag_access [2];
  logic [1:0]  tag_capture [2];
  logic [63:0] rp_word;

  // fifo state
  assign in_empty = in_count == 10'd0;
  assign in_full = in_count[9];
  assign out_empty = out_count == 10'd0;
  assign out_full = out_count[9];

  // crossbar reads need room for their results in the out-buffer
  assign out_committed = {1'b0, out_count} + {7'd0, xb_in_flight};
  assign reserve_ok = out_committed <= 11'd504;

  // slot owners
  assign want_stream_write = ~slot_odd & in_word_valid & ~in_full;
  assign want_stream_read = ~slot_odd & out_room & ~out_empty;
  assign want_crossbar_read = slot_odd & stream & ~in_empty & reserve_ok;
  assign want_crossbar_write = slot_odd & xb_write_valid & ~out_full;
  assign owner_in = want_stream_write | want_crossbar_read;
  assign owner_out = want_stream_read | want_crossbar_write;

  // register port takes a free slot, or a stream slot after 16 cycles
  assign rp_pending = rp_request & ~rp_busy;
  assign rp_to_in = rp_addr[10] == swap;
  assign rp_forced = ~slot_odd & rp_wait_count[4];
  assign rp_take_in = rp_pending & rp_to_in & (~owner_in | rp_forced);
  assign rp_take_out = rp_pending & ~rp_to_in & (~owner_out | rp_forced);
  assign steal = (rp_take_in & owner_in) | (rp_take_out & owner_out);

  assign do_stream_write = want_stream_write & ~rp_take_in;
  assign do_crossbar_read = want_crossbar_read & ~rp_take_in;
  assign do_stream_read = want_stream_read & ~rp_take_out;
  assign do_crossbar_write = want_crossbar_write & ~rp_take_out;

  assign in_word_take = do_stream_write;
  assign xb_read = do_crossbar_read;
  assign out_read = do_stream_read;
  assign xb_write_take = do_crossbar_write;

  // port of each role
  assign rp_mask = rp_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign in_enable = do_stream_write | do_crossbar_read | rp_take_in;
  assign in_write = do_stream_write | (rp_take_in & rp_write);
  assign in_addr = rp_take_in ? rp_addr[9:1] : (slot_odd ? in_read_pointer : in_write_pointer);
  assign in_wdata = rp_take_in ? {rp_wdata, rp_wdata} : in_word_data;
  assign in_mask = rp_take_in ? rp_mask : {64{1'b1}};
  assign in_kind = rp_take_in ? KIND_REGISTER : (do_crossbar_read ? KIND_CROSSBAR : KIND_NONE);

  assign out_enable = do_stream_read | do_crossbar_write | rp_take_out;
  assign out_write = do_crossbar_write | (rp_take_out & rp_write);
  assign out_addr = rp_take_out ? rp_addr[9:1] : (slot_odd ? out_write_pointer : out_read_pointer);
  assign out_wdata = rp_take_out ? {rp_wdata, rp_wdata} : xb_write_data;
  assign out_mask = rp_take_out ? rp_mask : {64{1'b1}};
  assign out_kind = rp_take_out ? KIND_REGISTER : (do_stream_read ? KIND_STREAM : KIND_NONE);

  // roles to buffers
  assign enable[0] = swap ? out_enable : in_enable;
  assign write[0] = swap ? out_write : in_write;
  assign addr[0] = swap ? out_addr : in_addr;
  assign wdata[0] = swap ? out_wdata : in_wdata;
  assign mask[0] = swap ? out_mask : in_mask;
  assign kind[0] = swap ? out_kind : in_kind;
  assign enable[1] = swap ? in_enable : out_enable;
  assign write[1] = swap ? in_write : out_write;
  assign addr[1] = swap ? in_addr : out_addr;
  assign wdata[1] = swap ? in_wdata : out_wdata;
  assign mask[1] = swap ? in_mask : out_mask;
  assign kind[1] = swap ? in_kind : out_kind;

  // buffers and read data capture
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    cgra_sram_1p_512x64 u_sram (
      .clock        (clk),
      .enable       (enable[b]),
      .write_enable (write[b]),
      .address      (addr[b]),
      .write_data   (wdata[b]),
      .write_mask   (mask[b]),
      .read_data    (rdata[b])
    );

    always_ff @(posedge clk) begin
      capture[b] <= rdata[b];
    end

    // clear drops stream and crossbar reads in flight, never a register access
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_access[b] <= KIND_NONE;
        tag_capture[b] <= KIND_NONE;
      end else if (clear) begin
        tag_access[b] <= (kind[b] == KIND_REGISTER) ? KIND_REGISTER : KIND_NONE;
        tag_capture[b] <= (tag_access[b] == KIND_REGISTER) ? KIND_REGISTER : KIND_NONE;
      end else begin
        tag_access[b] <= kind[b];
        tag_capture[b] <= tag_access[b];
      end
    end
  end

  // captured words to their readers
  assign xb_read_valid = (tag_capture[0] == KIND_CROSSBAR) | (tag_capture[1] == KIND_CROSSBAR);
  assign xb_read_data = (tag_capture[1] == KIND_CROSSBAR) ? capture[1] : capture[0];
  assign out_word_valid = (tag_capture[0] == KIND_STREAM) | (tag_capture[1] == KIND_STREAM);
  assign out_word_data = (tag_capture[1] == KIND_STREAM) ? capture[1] : capture[0];
  assign rp_done = (tag_capture[0] == KIND_REGISTER) | (tag_capture[1] == KIND_REGISTER);
  assign rp_word = (tag_capture[1] == KIND_REGISTER) ? capture[1] : capture[0];
  assign rp_rdata = rp_addr[0] ? rp_word[63:32] : rp_word[31:0];

  // slot toggle and fifo pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_write_pointer <= 9'd0;
      in_read_pointer <= 9'd0;
      in_count <= 10'd0;
      out_write_pointer <= 9'd0;
      out_read_pointer <= 9'd0;
      out_count <= 10'd0;
    end else if (clear) begin
      in_write_pointer <= 9'd0;
      in_read_pointer <= 9'd0;
      in_count <= 10'd0;
      out_write_pointer <= 9'd0;
      out_read_pointer <= 9'd0;
      out_count <= 10'd0;
    end else begin
      if (do_stream_write) begin
        in_write_pointer <= in_write_pointer + 9'd1;
        in_count <= in_count + 10'd1;
      end
      if (do_crossbar_read) begin
        in_read_pointer <= in_read_pointer + 9'd1;
        in_count <= in_count - 10'd1;
      end
      if (do_crossbar_write) begin
        out_write_pointer <= out_write_pointer + 9'd1;
        out_count <= out_count + 10'd1;
      end
      if (do_stream_read) begin
        out_read_pointer <= out_read_pointer + 9'd1;
        out_count <= out_count - 10'd1;
      end
    end
  end

  // register port access state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rp_busy <= 1'b0;
      rp_wait_count <= 5'd0;
    end else begin
      if (rp_take_in | rp_take_out) begin
        rp_busy <= 1'b1;
      end else if (rp_done) begin
        rp_busy <= 1'b0;
      end
      if (~rp_pending | rp_take_in | rp_take_out) begin
        rp_wait_count <= 5'd0;
      end else if (~rp_wait_count[4]) begin
        rp_wait_count <= rp_wait_count + 5'd1;
      end
    end
  end

endmodule
