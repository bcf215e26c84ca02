module cgra_column
  import cgra_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [COLUMN_SCAN_CHAINS-1:0] scan_in,
  output logic [COLUMN_SCAN_CHAINS-1:0] scan_out,
  input  logic [63:0]                   win_w_in,
  output logic [63:0]                   win_e_out,
  input  logic [63:0]                   win_e_in,
  output logic [63:0]                   win_w_out,
  input  logic                          xb_rvalid,
  input  logic [63:0]                   xb_rdata,
  output logic                          xb_wvalid,
  output logic [63:0]                   xb_wdata,
  input  logic                          ctx_wvalid,
  input  logic [8:0]                    ctx_waddr,
  input  logic [31:0]                   ctx_wdata,
  output logic                          ctx_wready,
  input  logic                          ctx_switch,
  input  logic [6:0]                    ctx_switch_id,
  input  logic                          ctl_run,
  output logic                          ctl_busy
);

  logic reset_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  cgra_reset_pipe u_reset_pipe (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_n)
  );

  // south-edge input registers
  logic        xb_valid;
  logic [63:0] xb_data;
  logic        ctx_write_valid;
  logic [8:0]  ctx_write_address;
  logic [31:0] ctx_write_data;
  logic        ctx_switch_valid;
  logic [6:0]  ctx_switch_context;
  logic        run;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      xb_valid <= 1'b0;
      ctx_write_valid <= 1'b0;
      ctx_switch_valid <= 1'b0;
      run <= 1'b0;
    end else begin
      xb_valid <= xb_rvalid;
      ctx_write_valid <= ctx_wvalid;
      ctx_switch_valid <= ctx_switch;
      run <= ctl_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (xb_rvalid) begin
      xb_data <= xb_rdata;
    end
    ctx_write_address <= ctx_waddr;
    ctx_write_data <= ctx_wdata;
    ctx_switch_context <= ctx_switch_id;
  end

  // context unit
  logic         busy;
  logic         copy;
  logic [CONTEXT_WIDTH-1:0] active_context;

  cgra_context_unit u_context (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .write_valid(ctx_write_valid),
    .write_address(ctx_write_address),
    .write_data(ctx_write_data),
    .switch_valid(ctx_switch_valid),
    .switch_id(ctx_switch_context),
    .write_ready(ctx_wready),
    .busy(busy),
    .copy(copy),
    .active_context(active_context)
  );

  // column fields of the active context
  logic [15:0] immediate;
  logic [3:0]  shift;
  logic [3:0]  group_length;
  logic        stream;
  logic [1:0]  rf_write_mode;
  logic [1:0]  bank_mode;
  logic [8:0]  bank_base;
  logic [3:0]  trigger;
  logic        xb_send;
  logic [15:0] rf_address_fields;

  assign immediate = active_context[FIELD_IMMEDIATE +: 16];
  assign shift = active_context[FIELD_SHIFT +: 4];
  assign group_length = active_context[FIELD_GROUP_LENGTH +: 4];
  assign stream = active_context[FIELD_STREAM];
  assign rf_write_mode = active_context[FIELD_RF_WRITE_MODE +: 2];
  assign bank_mode = active_context[FIELD_BANK_MODE +: 2];
  assign bank_base = active_context[FIELD_BANK_BASE +: 9];
  assign trigger = active_context[FIELD_TRIGGER +: 4];
  assign xb_send = active_context[FIELD_XB_SEND];

  for (genvar d = 0; d < RF_READ_PORTS; d++) begin : g_rf_address_field
    assign rf_address_fields[4*d +: 4] = active_context[DPU_FIELD_WIDTH*d + FIELD_RF_ADDRESS +: 4];
  end

  // issue control
  logic        issue;
  logic [8:0]  issue_phase;
  logic [15:0] rf_read_addresses;
  logic        rf_write_enable;
  logic [3:0]  rf_write_address;
  logic [15:0] rf0_write_data;
  logic [15:0] rf1_write_data;
  logic        select_odd;
  logic        execute_valid;
  logic        execute_first;
  logic        output_update;
  logic        xb_send_valid;
  logic [63:0] dpu_outputs;

  cgra_issue u_issue (
    .clock(core_clk),
    .reset_n(reset_n),
    .run(run),
    .restart(copy),
    .stream(stream),
    .group_length(group_length),
    .rf_write_mode(rf_write_mode),
    .trigger(trigger),
    .xb_send(xb_send),
    .rf_address_fields(rf_address_fields),
    .xb_valid(xb_valid),
    .xb_data(xb_data),
    .dpu_outputs(dpu_outputs),
    .issue(issue),
    .issue_phase(issue_phase),
    .rf_read_addresses(rf_read_addresses),
    .rf_write_enable(rf_write_enable),
    .rf_write_address(rf_write_address),
    .rf0_write_data(rf0_write_data),
    .rf1_write_data(rf1_write_data),
    .select_odd(select_odd),
    .execute_valid(execute_valid),
    .execute_first(execute_first),
    .output_update(output_update),
    .xb_send_valid(xb_send_valid)
  );

  // register files, rf0 holds ports 0 and 1, rf1 ports 2 and 3
  logic [63:0] rf_read_data;
  logic [63:0] rf_data;

  cgra_regfile u_rf0 (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .write_enable(rf_write_enable),
    .write_address(rf_write_address),
    .write_data(rf0_write_data),
    .read_address_a(rf_read_addresses[3:0]),
    .read_address_b(rf_read_addresses[7:4]),
    .read_data_a(rf_read_data[15:0]),
    .read_data_b(rf_read_data[31:16])
  );

  cgra_regfile u_rf1 (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .write_enable(rf_write_enable),
    .write_address(rf_write_address),
    .write_data(rf1_write_data),
    .read_address_a(rf_read_addresses[11:8]),
    .read_address_b(rf_read_addresses[15:12]),
    .read_data_a(rf_read_data[47:32]),
    .read_data_b(rf_read_data[63:48])
  );

  // register-file data waits two stages for the bank read
  logic [63:0] rf_read_delayed;

  always_ff @(posedge core_clk) begin
    rf_read_delayed <= rf_read_data;
    rf_data <= rf_read_delayed;
  end

  // operand banks, one address for both
  logic [63:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cgra_operand_bank u_bank (
      .clock(core_clk),
      .reset_n(reset_n),
      .bank_mode(bank_mode),
      .bank_base(bank_base),
      .restart(copy),
      .issue(issue),
      .phase(issue_phase),
      .load_valid(xb_valid),
      .load_data(xb_data[32*b +: 32]),
      .read_data(bank_data[32*b +: 32])
    );
  end

  // dpu cells with their operand multiplexers
  for (genvar d = 0; d < DPU_COUNT; d++) begin : g_dpu
    localparam int BASE = DPU_FIELD_WIDTH * d;

    logic [15:0] operand_a;
    logic [15:0] operand_b;

    cgra_operand_mux u_operand_a (
      .clock(core_clk),
      .select(active_context[BASE + FIELD_OPA_SELECT +: 5]),
      .swap_register_file(active_context[BASE + FIELD_SWAP] && select_odd),
      .west_lanes(win_w_in),
      .east_lanes(win_e_in),
      .rf_data(rf_data),
      .bank_data(bank_data),
      .xb_lanes(xb_data),
      .dpu_outputs(dpu_outputs),
      .immediate(immediate),
      .operand(operand_a)
    );

    cgra_operand_mux u_operand_b (
      .clock(core_clk),
      .select(active_context[BASE + FIELD_OPB_SELECT +: 5]),
      .swap_register_file(1'b0),
      .west_lanes(win_w_in),
      .east_lanes(win_e_in),
      .rf_data(rf_data),
      .bank_data(bank_data),
      .xb_lanes(xb_data),
      .dpu_outputs(dpu_outputs),
      .immediate(immediate),
      .operand(operand_b)
    );

    cgra_dpu u_dpu (
      .clock(core_clk),
      .reset_n(reset_n),
      .op(dpu_op_t'(active_context[BASE + FIELD_OP +: 3])),
      .shift(shift),
      .operand_a_next(operand_a),
      .operand_b_next(operand_b),
      .execute_valid(execute_valid),
      .execute_first(execute_first),
      .output_update(output_update),
      .result(dpu_outputs[16*d +: 16])
    );
  end

  // window lane hops, lane k driven by dpu k
  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    cgra_lane_hop u_east_hop (
      .lane_in(win_w_in[16*k +: 16]),
      .own_output(dpu_outputs[16*k +: 16]),
      .drive(active_context[DPU_FIELD_WIDTH*k + FIELD_DRIVE_EAST]),
      .lane_out(win_e_out[16*k +: 16])
    );

    cgra_lane_hop u_west_hop (
      .lane_in(win_e_in[16*k +: 16]),
      .own_output(dpu_outputs[16*k +: 16]),
      .drive(active_context[DPU_FIELD_WIDTH*k + FIELD_DRIVE_WEST]),
      .lane_out(win_w_out[16*k +: 16])
    );
  end

  // south-edge output registers
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      xb_wvalid <= 1'b0;
      xb_wdata <= '0;
      ctl_busy <= 1'b0;
    end else begin
      xb_wvalid <= xb_send_valid;
      xb_wdata <= dpu_outputs;
      ctl_busy <= busy;
    end
  end

endmodule
