module cgra_operand_mux
  import cgra_pkg::*;
(
  input  logic        clock,
  input  logic [4:0]  select,
  input  logic        swap_register_file,
  input  logic [63:0] west_lanes,
  input  logic [63:0] east_lanes,
  input  logic [63:0] rf_data,
  input  logic [63:0] bank_data,
  input  logic [63:0] xb_lanes,
  input  logic [63:0] dpu_outputs,
  input  logic [15:0] immediate,
  output logic [15:0] operand
);

  logic [4:0]  effective_select;
  logic [4:0]  select_q;
  logic [7:0]  lane_hit_q;
  logic [15:0] lane_value;
  logic [15:0] registered_value;
  logic [4:0]  source_offset;
  logic [2:0]  source_group;
  logic [1:0]  source_index;

  // odd-phase swap of the register files (10<->12, 11<->13)
  always_comb begin
    effective_select = select;
    if (swap_register_file && (select >= SEL_RF_PORT) && (select < SEL_BANK_WORD)) begin
      effective_select = select ^ 5'd6;
    end
  end

  // selects registered one stage ahead
  always_ff @(posedge clock) begin
    select_q <= effective_select;
    for (int k = 0; k < 8; k++) begin
      lane_hit_q[k] <= (effective_select == SEL_WEST_LANE + 5'(k));
    end
  end

  // lane inputs arrive late and meet only an and-or ahead of the operand register
  always_comb begin
    lane_value = '0;
    for (int k = 0; k < 4; k++) begin
      lane_value = lane_value | ({16{lane_hit_q[k]}} & west_lanes[16*k +: 16]);
      lane_value = lane_value | ({16{lane_hit_q[k+4]}} & east_lanes[16*k +: 16]);
    end
  end

  // sources held in registers
  assign source_offset = select_q - SEL_RF_PORT;
  assign source_group = source_offset[4:2];
  assign source_index = source_offset[1:0];

  always_comb begin
    registered_value = '0;
    if (select_q == SEL_IMMEDIATE) begin
      registered_value = immediate;
    end else if ((select_q >= SEL_RF_PORT) && (select_q < SEL_DPU_OUTPUT + 5'd4)) begin
      case (source_group)
        3'd0: registered_value = rf_data[16*source_index +: 16];
        3'd1: registered_value = bank_data[16*source_index +: 16];
        3'd2: registered_value = xb_lanes[16*source_index +: 16];
        default: registered_value = dpu_outputs[16*source_index +: 16];
      endcase
    end
  end

  assign operand = lane_value | registered_value;

endmodule
