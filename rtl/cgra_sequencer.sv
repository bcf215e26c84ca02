module cgra_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            abort,
  input  logic [8:0]      seq_start,
  output logic            stream_on,
  output logic            stream_on_run,
  output logic            stream_on_swap,
  output logic            stream_off,
  input  logic            xb_read,
  input  logic [3:0]      column_busy,
  input  logic [3:0]      column_wready,
  output logic [3:0]      ctx_wvalid,
  output logic [8:0]      ctx_waddr,
  output logic [31:0]     ctx_wdata,
  output logic [3:0]      ctx_switch,
  output logic [3:0][6:0] ctx_switch_id,
  input  logic            prog_request,
  input  logic            prog_write,
  input  logic [8:0]      prog_addr,
  input  logic [31:0]     prog_wdata,
  output logic            prog_done,
  output logic [31:0]     prog_rdata,
  input  logic            ctx_request,
  input  logic [10:0]     ctx_addr,
  input  logic [31:0]     ctx_data,
  output logic            ctx_done,
  output logic            busy,
  output logic            waiting,
  output logic [8:0]      pc,
  output logic            bad_record
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_FETCH,
    S_LATENCY,
    S_DECODE,
    S_COUNT,
    S_SWITCH_WAIT,
    S_REWRITE_HOLD,
    S_STREAM_WAIT
  } state_t;

  localparam logic [3:0] OP_HALT = 4'd0;
  localparam logic [3:0] OP_WAIT = 4'd1;
  localparam logic [3:0] OP_LOOP = 4'd2;
  localparam logic [3:0] OP_SWITCH = 4'd3;
  localparam logic [3:0] OP_REWRITE = 4'd4;
  localparam logic [3:0] OP_STREAM = 4'd5;

  // a switch is seen as busy at the sequencer after this many cycles at most
  localparam logic [23:0] SWITCH_GUARD = 24'd8;

  state_t      state;
  logic [3:0]  opcode;
  logic [2:0]  word_index;
  logic [3:0]  mask;
  logic [6:0]  context_id;
  logic [23:0] counter;
  logic        loop_active;
  logic [8:0]  loop_start;
  logic [8:0]  loop_end;
  logic [15:0] loop_remaining;
  logic        rewrite_active;
  logic [8:0]  next_pc;
  logic        loop_back;
  logic        last_write;
  logic        writes_ready;

  logic        fetch_want;
  logic        fetch;
  logic        prog_busy;
  logic [4:0]  prog_wait_count;
  logic        prog_pending;
  logic        prog_take;
  logic        prog_access;
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_addr;
  logic [31:0] memory_rdata;
  logic [31:0] record;
  logic        ctx_take;
  logic [3:0]  ctx_column;

  // program memory, register port takes cycles without a fetch
  assign fetch_want = state == S_FETCH;
  assign prog_pending = prog_request & ~prog_busy;
  assign prog_take = prog_pending & (~fetch_want | prog_wait_count[4]);
  assign fetch = fetch_want & ~prog_take;

  assign memory_enable = fetch | prog_take;
  assign memory_write = prog_take & prog_write;
  assign memory_addr = prog_take ? prog_addr : pc;

  cgra_sram_1p_512x32 u_program (
    .clock        (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_addr),
    .write_data   (prog_wdata),
    .read_data    (memory_rdata)
  );

  always_ff @(posedge clk) begin
    record <= memory_rdata;
  end

  assign prog_rdata = record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_busy <= 1'b0;
      prog_access <= 1'b0;
      prog_done <= 1'b0;
      prog_wait_count <= 5'd0;
    end else begin
      prog_access <= prog_take;
      prog_done <= prog_access;
      if (prog_take) begin
        prog_busy <= 1'b1;
      end else if (prog_done) begin
        prog_busy <= 1'b0;
      end
      if (~prog_pending | prog_take) begin
        prog_wait_count <= 5'd0;
      end else if (~prog_wait_count[4]) begin
        prog_wait_count <= prog_wait_count + 5'd1;
      end
    end
  end

  // record stepping
  assign next_pc = pc + 9'd1;
  assign loop_back = loop_active & (pc >= loop_end) & (loop_remaining != 16'd1);
  assign writes_ready = (column_wready & mask) == mask;
  assign last_write = word_index == 3'd4;

  assign busy = state != S_IDLE;
  assign waiting = ((state == S_COUNT) & (counter != 24'd0)) | (state == S_SWITCH_WAIT) | (state == S_REWRITE_HOLD) | (state == S_STREAM_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pc <= 9'd0;
      opcode <= OP_HALT;
      word_index <= 3'd0;
      mask <= 4'd0;
      context_id <= 7'd0;
      counter <= 24'd0;
      loop_active <= 1'b0;
      loop_start <= 9'd0;
      loop_end <= 9'd0;
      loop_remaining <= 16'd0;
      rewrite_active <= 1'b0;
      bad_record <= 1'b0;
      stream_on <= 1'b0;
      stream_on_run <= 1'b0;
      stream_on_swap <= 1'b0;
      stream_off <= 1'b0;
      ctx_switch <= 4'd0;
      ctx_switch_id <= '0;
    end else begin
      stream_on <= 1'b0;
      stream_off <= 1'b0;
      ctx_switch <= 4'd0;

      if (abort) begin
        state <= S_IDLE;
        loop_active <= 1'b0;
        rewrite_active <= 1'b0;
      end else if (start) begin
        state <= S_FETCH;
        pc <= seq_start;
        word_index <= 3'd0;
        loop_active <= 1'b0;
        rewrite_active <= 1'b0;
        bad_record <= 1'b0;
      end else begin
        case (state)
          S_FETCH: begin
            if (fetch) begin
              state <= S_LATENCY;
            end
          end

          S_LATENCY: begin
            state <= S_DECODE;
          end

          S_DECODE: begin
            if (word_index == 3'd0) begin
              opcode <= record[31:28];
              mask <= record[3:0];
              context_id <= record[14:8];
              case (record[31:28])
                OP_HALT: begin
                  state <= S_IDLE;
                end

                OP_WAIT: begin
                  counter <= record[23:0];
                  state <= S_COUNT;
                end

                OP_LOOP: begin
                  if (record[15:0] == 16'd0) begin
                    loop_active <= 1'b0;
                    pc <= record[24:16] + 9'd1;
                  end else begin
                    loop_active <= 1'b1;
                    loop_start <= next_pc;
                    loop_end <= record[24:16];
                    loop_remaining <= record[15:0];
                    pc <= next_pc;
                  end
                  state <= S_FETCH;
                end

                OP_SWITCH: begin
                  word_index <= 3'd1;
                  pc <= next_pc;
                  state <= S_FETCH;
                end

                OP_REWRITE: begin
                  rewrite_active <= 1'b1;
                  word_index <= 3'd1;
                  pc <= next_pc;
                  state <= S_FETCH;
                end

                OP_STREAM: begin
                  stream_on <= 1'b1;
                  stream_on_run <= record[16];
                  stream_on_swap <= record[17];
                  counter <= {8'd0, record[15:0]};
                  state <= S_STREAM_WAIT;
                end

                default: begin
                  bad_record <= 1'b1;
                  state <= S_IDLE;
                end
              endcase
            end else if (opcode == OP_SWITCH) begin
              ctx_switch <= mask;
              for (int c = 0; c < 4; c++) begin
                ctx_switch_id[c] <= record[8*c +: 7];
              end
              counter <= SWITCH_GUARD;
              state <= S_SWITCH_WAIT;
            end else if (writes_ready & last_write) begin
              rewrite_active <= 1'b0;
              word_index <= 3'd0;
              state <= S_COUNT;
              counter <= 24'd0;
            end else if (writes_ready) begin
              word_index <= word_index + 3'd1;
              pc <= next_pc;
              state <= S_FETCH;
            end else begin
              state <= S_REWRITE_HOLD;
            end
          end

          S_REWRITE_HOLD: begin
            if (writes_ready & last_write) begin
              rewrite_active <= 1'b0;
              word_index <= 3'd0;
              state <= S_COUNT;
              counter <= 24'd0;
            end else if (writes_ready) begin
              word_index <= word_index + 3'd1;
              pc <= next_pc;
              state <= S_FETCH;
            end
          end

          S_SWITCH_WAIT: begin
            if (counter != 24'd0) begin
              counter <= counter - 24'd1;
            end else if ((column_busy & mask) == 4'd0) begin
              word_index <= 3'd0;
              counter <= 24'd0;
              state <= S_COUNT;
            end
          end

          S_STREAM_WAIT: begin
            if (counter[15:0] == 16'd0) begin
              state <= S_COUNT;
            end else if (xb_read & (counter[15:0] == 16'd1)) begin
              stream_off <= 1'b1;
              counter <= 24'd0;
              state <= S_COUNT;
            end else if (xb_read) begin
              counter <= counter - 24'd1;
            end
          end

          // wait cycles, then step to the next record
          S_COUNT: begin
            if (counter > 24'd1) begin
              counter <= counter - 24'd1;
            end else if (loop_back) begin
              loop_remaining <= loop_remaining - 16'd1;
              pc <= loop_start;
              state <= S_FETCH;
            end else begin
              if (pc >= loop_end) begin
                loop_active <= 1'b0;
              end
              pc <= next_pc;
              state <= S_FETCH;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // context writes, from records and from the register port between records
  assign ctx_column = 4'd1 << ctx_addr[10:9];
  assign ctx_take = ctx_request & ~rewrite_active & ((column_wready & ctx_column) != 4'd0);
  assign ctx_done = ctx_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wvalid <= 4'd0;
      ctx_waddr <= 9'd0;
      ctx_wdata <= 32'd0;
    end else if (ctx_take) begin
      ctx_wvalid <= ctx_column;
      ctx_waddr <= ctx_addr[8:0];
      ctx_wdata <= ctx_data;
    end else if (rewrite_active & (word_index != 3'd0) & ((state == S_DECODE) | (state == S_REWRITE_HOLD))) begin
      ctx_wvalid <= writes_ready ? mask : 4'd0;
      ctx_waddr <= {context_id, word_index[1:0] - 2'd1};
      if (state == S_DECODE) begin
        ctx_wdata <= record;
      end
    end else begin
      ctx_wvalid <= 4'd0;
    end
  end

endmodule
