module cgra_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_DISCARD,
    P_ACK
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   core_running;
  logic   accept;

  // crossings from the core
  cgra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  cgra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // held request, qualified by the request level
  assign accept = (state == P_IDLE) & reg_req & ~ack_seen & core_running;

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // an access cut off by a core reset is acknowledged once with zero data
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= P_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        P_IDLE: begin
          if (accept) begin
            request_level <= 1'b1;
            state <= P_WAIT;
          end
        end

        P_WAIT: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_read_data;
            state <= P_ACK;
          end else if (~core_running) begin
            request_level <= 1'b0;
            state <= P_DISCARD;
          end
        end

        P_DISCARD: begin
          if (core_running & ~ack_seen) begin
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
            state <= P_ACK;
          end
        end

        P_ACK: begin
          if (~reg_req) begin
            reg_ack <= 1'b0;
            state <= P_IDLE;
          end
        end

        default: begin
          state <= P_IDLE;
        end
      endcase
    end
  end

endmodule
