module cgra_register_core
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_level,
  input  logic        reg_rst_n,
  input  logic        held_write,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,
  output logic        ctrl_start,
  output logic        ctrl_abort,
  output logic        ctrl_clear,
  output logic        ctrl_swap,
  output logic        ctrl_stream,
  output logic        ctrl_run,
  output logic [8:0]  seq_start,
  input  logic        stream_on,
  input  logic        stream_on_run,
  input  logic        stream_on_swap,
  input  logic        stream_off,
  input  logic        seq_busy,
  input  logic        seq_waiting,
  input  logic [8:0]  seq_pc,
  input  logic        bad_record,
  input  logic        column_busy,
  input  logic        overrun,
  input  logic [9:0]  in_count,
  input  logic [9:0]  out_count,
  input  logic        sample_in,
  input  logic        sample_out,
  input  logic        steal,
  output logic        prog_request,
  output logic        prog_write,
  output logic [8:0]  prog_addr,
  output logic [31:0] prog_wdata,
  input  logic        prog_done,
  input  logic [31:0] prog_rdata,
  output logic        buffer_request,
  output logic        buffer_write,
  output logic [10:0] buffer_addr,
  output logic [31:0] buffer_wdata,
  input  logic        buffer_done,
  input  logic [31:0] buffer_rdata,
  output logic        ctx_request,
  output logic [10:0] ctx_addr,
  output logic [31:0] ctx_data,
  input  logic        ctx_done
);

  typedef enum logic [2:0] {
    A_IDLE,
    A_DECODE,
    A_WAIT,
    A_DONE,
    A_ACKED
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h5643_4741;

  state_t      state;
  logic        request_seen;
  logic        reg_running;
  logic        orphan;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        region_register;
  logic        region_program;
  logic        region_buffer;
  logic        region_context;
  logic        ctrl_write;
  logic        overrun_sticky;
  logic [31:0] samples_in;
  logic [31:0] samples_out;
  logic [31:0] steals;
  logic        sample_in_seen;
  logic        sample_out_seen;
  logic        steal_seen;
  logic [3:0]  register_index;
  logic [31:0] register_value;

  // crossings from the reg_clk front end
  cgra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  cgra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reg_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_rst_n),
    .q     (reg_running)
  );

  // copy of the held request, taken once the request level is seen
  always_ff @(posedge clk) begin
    if ((state == A_IDLE) & request_seen & reg_running) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // address regions
  assign region_register = access_addr[15:4] == 12'h000;
  assign region_program = access_addr[15:9] == 7'b0001_000;
  assign region_buffer = access_addr[15:11] == 5'b0010_0;
  assign region_context = access_addr[15:11] == 5'b0100_0;

  assign prog_write = access_write;
  assign prog_addr = access_addr[8:0];
  assign prog_wdata = access_wdata;
  assign buffer_write = access_write;
  assign buffer_addr = access_addr[10:0];
  assign buffer_wdata = access_wdata;
  assign ctx_addr = access_addr[10:0];
  assign ctx_data = access_wdata;

  // control and status registers
  assign register_index = access_addr[3:0];

  always_comb begin
    case (register_index)
      4'h0: register_value = ID_VALUE;
      4'h1: register_value = {26'd0, ctrl_run, ctrl_stream, ctrl_swap, 3'd0};
      4'h2: register_value = {27'd0, bad_record, overrun_sticky, column_busy, seq_waiting, seq_busy};
      4'h3: register_value = {23'd0, seq_start};
      4'h4: register_value = {23'd0, seq_pc};
      4'h5: register_value = 32'(DPU_COUNT);
      4'h6: register_value = {22'd0, in_count};
      4'h7: register_value = {22'd0, out_count};
      4'h8: register_value = samples_in;
      4'h9: register_value = samples_out;
      4'hA: register_value = steals;
      default: register_value = 32'd0;
    endcase
  end

  assign ctrl_write = (state == A_DECODE) & region_register & access_write & (register_index == 4'h1);

  // a register write to CTRL takes precedence over a record in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_start <= 1'b0;
      ctrl_abort <= 1'b0;
      ctrl_clear <= 1'b0;
      ctrl_swap <= 1'b0;
      ctrl_stream <= 1'b0;
      ctrl_run <= 1'b0;
      seq_start <= 9'd0;
    end else begin
      ctrl_start <= ctrl_write & access_wdata[0];
      ctrl_abort <= ctrl_write & access_wdata[1];
      ctrl_clear <= ctrl_write & access_wdata[2];
      if (ctrl_write) begin
        ctrl_swap <= access_wdata[3];
        ctrl_stream <= access_wdata[4];
        ctrl_run <= access_wdata[5];
      end else if (stream_on) begin
        ctrl_swap <= stream_on_swap;
        ctrl_stream <= 1'b1;
        ctrl_run <= stream_on_run;
      end else if (stream_off) begin
        ctrl_stream <= 1'b0;
      end
      if ((state == A_DECODE) & region_register & access_write & (register_index == 4'h3)) begin
        seq_start <= access_wdata[8:0];
      end
    end
  end

  // counters take the late stream handshakes one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_in_seen <= 1'b0;
      sample_out_seen <= 1'b0;
      steal_seen <= 1'b0;
    end else begin
      sample_in_seen <= sample_in & ~ctrl_clear;
      sample_out_seen <= sample_out & ~ctrl_clear;
      steal_seen <= steal & ~ctrl_clear;
    end
  end

  // status counters, cleared by CTRL.clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
      samples_in <= 32'd0;
      samples_out <= 32'd0;
      steals <= 32'd0;
    end else if (ctrl_clear) begin
      overrun_sticky <= 1'b0;
      samples_in <= 32'd0;
      samples_out <= 32'd0;
      steals <= 32'd0;
    end else begin
      if (overrun) begin
        overrun_sticky <= 1'b1;
      end
      if (sample_in_seen) begin
        samples_in <= samples_in + 32'd1;
      end
      if (sample_out_seen) begin
        samples_out <= samples_out + 32'd1;
      end
      if (steal_seen) begin
        steals <= steals + 32'd1;
      end
    end
  end

  // read data is held without reset for the front end to capture
  always_ff @(posedge clk) begin
    if (state == A_DECODE) begin
      if (region_register & ~access_write) begin
        read_data <= register_value;
      end else if (~(region_program | region_buffer)) begin
        read_data <= 32'd0;
      end
    end else if ((state == A_WAIT) & ~access_write) begin
      if (prog_done) begin
        read_data <= prog_rdata;
      end else if (buffer_done) begin
        read_data <= buffer_rdata;
      end
    end
  end

  // an access whose request drops early completes without acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= A_IDLE;
      orphan <= 1'b0;
      ack_level <= 1'b0;
      prog_request <= 1'b0;
      buffer_request <= 1'b0;
      ctx_request <= 1'b0;
    end else begin
      case (state)
        A_IDLE: begin
          orphan <= 1'b0;
          if (request_seen & reg_running) begin
            state <= A_DECODE;
          end
        end

        A_DECODE: begin
          orphan <= orphan | ~request_seen | ~reg_running;
          if (region_program) begin
            prog_request <= 1'b1;
            state <= A_WAIT;
          end else if (region_buffer) begin
            buffer_request <= 1'b1;
            state <= A_WAIT;
          end else if (region_context & access_write) begin
            ctx_request <= 1'b1;
            state <= A_WAIT;
          end else begin
            state <= A_DONE;
          end
        end

        A_WAIT: begin
          orphan <= orphan | ~request_seen | ~reg_running;
          if (prog_done) begin
            prog_request <= 1'b0;
            state <= A_DONE;
          end
          if (buffer_done) begin
            buffer_request <= 1'b0;
            state <= A_DONE;
          end
          if (ctx_done) begin
            ctx_request <= 1'b0;
            state <= A_DONE;
          end
        end

        A_DONE: begin
          if (orphan | ~request_seen | ~reg_running) begin
            state <= A_IDLE;
          end else begin
            ack_level <= 1'b1;
            state <= A_ACKED;
          end
        end

        A_ACKED: begin
          if (~request_seen) begin
            ack_level <= 1'b0;
            state <= A_IDLE;
          end
        end

        default: begin
          state <= A_IDLE;
        end
      endcase
    end
  end

endmodule
