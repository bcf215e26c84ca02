module cgra_context_unit
  import cgra_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         switch_valid,
  input  logic [6:0]   switch_id,
  output logic         write_ready,
  output logic         busy,
  output logic         copy,
  output logic [CONTEXT_WIDTH-1:0] active_context
);

  localparam int QUEUE_DEPTH = 4;

  // write queue, entry 0 is the head
  logic        queue_valid [QUEUE_DEPTH];
  logic [8:0]  queue_address [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        head_write;

  // shadow load sequence: 1-4 read words 0-3, 2-5 capture them, 6 copies
  logic [2:0]  load_step;
  logic [6:0]  load_id;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  assign read_enable = (load_step >= 3'd1) && (load_step <= 3'd4);
  assign read_address = {load_id, 2'(load_step - 3'd1)};

  // a write to the word being read in the same cycle is held for one cycle, and the shadow takes the old word
  assign head_write = queue_valid[0] && !(read_enable && (read_address == queue_address[0]));

  always_comb begin
    queue_count_next = queue_count;
    if (write_valid && !head_write) begin
      queue_count_next = queue_count + 3'd1;
    end else if (!write_valid && head_write) begin
      queue_count_next = queue_count - 3'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      write_ready <= 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      queue_count <= queue_count_next;
      write_ready <= (queue_count_next <= 3'd1);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= (3'(i) < queue_count_next);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (head_write) begin
        if (write_valid && (3'(i) == queue_count - 3'd1)) begin
          queue_address[i] <= write_address;
          queue_data[i] <= write_data;
        end else if (i < QUEUE_DEPTH - 1) begin
          queue_address[i] <= queue_address[(i + 1) % QUEUE_DEPTH];
          queue_data[i] <= queue_data[(i + 1) % QUEUE_DEPTH];
        end
      end else if (write_valid && (3'(i) == queue_count)) begin
        queue_address[i] <= write_address;
        queue_data[i] <= write_data;
      end
    end
  end

  // context memory
  cgra_sram_2p_512x32 u_sram (
    .clock(clock),
    .write_enable(head_write),
    .write_address(queue_address[0]),
    .write_data(queue_data[0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // switch sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_step <= '0;
      load_id <= '0;
    end else if (load_step != 3'd0) begin
      load_step <= (load_step == 3'd6) ? 3'd0 : load_step + 3'd1;
    end else if (switch_valid) begin
      load_step <= 3'd1;
      load_id <= switch_id;
    end
  end

  assign busy = switch_valid || (load_step != 3'd0);
  assign copy = (load_step == 3'd6);

  // shadow register, one gated word per read
  // the gated clocks run during reset, as in the register file
  logic [CONTEXT_WIDTH-1:0] shadow_context;
  logic [3:0]   shadow_clock;
  logic         active_clock;

  for (genvar w = 0; w < CONTEXT_WORDS; w++) begin : g_shadow_word
    cgra_clock_gate u_gate (
      .clock(clock),
      .enable(!reset_n || (load_step == 3'(w + 2))),
      .test_mode(test_mode),
      .gated_clock(shadow_clock[w])
    );

    logic [31:0] shadow_word;

    always_ff @(posedge shadow_clock[w] or negedge reset_n) begin
      if (!reset_n) begin
        shadow_word <= '0;
      end else begin
        shadow_word <= read_data;
      end
    end

    assign shadow_context[32*w +: 32] = shadow_word;
  end

  // active register
  cgra_clock_gate u_active_gate (
    .clock(clock),
    .enable(!reset_n || copy),
    .test_mode(test_mode),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock or negedge reset_n) begin
    if (!reset_n) begin
      active_context <= '0;
    end else begin
      active_context <= shadow_context;
    end
  end

endmodule
