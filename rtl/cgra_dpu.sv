module cgra_dpu
  import cgra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  dpu_op_t     op,
  input  logic [3:0]  shift,
  input  logic [15:0] operand_a_next,
  input  logic [15:0] operand_b_next,
  input  logic        execute_valid,
  input  logic        execute_first,
  input  logic        output_update,
  output logic [15:0] result
);

  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [31:0] product_next;
  logic [31:0] product;
  logic [15:0] carried_a;
  logic [15:0] carried_b;
  logic [39:0] accumulator;

  // operand registers
  always_ff @(posedge clock) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // multiply stage
  cgra_multiplier u_multiplier (
    .multiplicand(operand_a),
    .multiplier(operand_b),
    .product(product_next)
  );

  always_ff @(posedge clock) begin
    product <= product_next;
    carried_a <= operand_a;
    carried_b <= operand_b;
  end

  // accumulate or alu stage
  logic [39:0] wide_a;
  logic [39:0] wide_b;
  logic [39:0] wide_product;
  logic [39:0] adder_augend;
  logic [39:0] adder_addend;
  logic        adder_carry;
  logic [39:0] adder_sum;
  logic [31:0] shift_left;
  logic [15:0] shift_right;
  logic [39:0] accumulator_next;

  assign wide_a = 40'($signed(carried_a));
  assign wide_b = 40'($signed(carried_b));
  assign wide_product = 40'($signed(product));
  assign shift_left = 32'($signed(carried_a)) << carried_b[3:0];
  assign shift_right = $signed(carried_a) >>> carried_b[3:0];

  always_comb begin
    adder_augend = wide_a;
    adder_addend = wide_b;
    adder_carry = 1'b0;
    case (op)
      OP_MAC: begin
        adder_augend = execute_first ? '0 : accumulator;
        adder_addend = wide_product;
      end
      OP_MUL: begin
        adder_augend = '0;
        adder_addend = wide_product;
      end
      OP_SUB: begin
        adder_addend = ~wide_b;
        adder_carry = 1'b1;
      end
      default: begin
        adder_augend = wide_a;
        adder_addend = wide_b;
      end
    endcase
  end

  cgra_prefix_adder #(
    .WIDTH(40)
  ) u_accumulate_adder (
    .augend(adder_augend),
    .addend(adder_addend),
    .carry_in(adder_carry),
    .sum(adder_sum)
  );

  always_comb begin
    case (op)
      OP_SHL: accumulator_next = 40'($signed(shift_left));
      OP_SHR: accumulator_next = 40'($signed(shift_right));
      OP_PASS: accumulator_next = wide_a;
      default: accumulator_next = adder_sum;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else if (execute_valid && (op != OP_NOP)) begin
      accumulator <= accumulator_next;
    end
  end

  // output stage: arithmetic shift with rounding, then saturation
  logic [39:0] shifted;
  logic        round_bit;
  logic [15:0] rounded;
  logic        fits_positive;
  logic        fits_negative;

  assign shifted = $signed(accumulator) >>> shift;
  assign round_bit = (shift != 4'd0) && accumulator[6'(shift) - 6'd1];
  assign rounded = shifted[15:0] + 16'(round_bit);

  // range is judged on the shifted value to keep the rounding carry off the saturation path
  assign fits_positive = (shifted[39:15] == '0) && !((shifted[14:0] == '1) && round_bit);
  assign fits_negative = (shifted[39:15] == '1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else if (output_update) begin
      if (fits_positive || fits_negative) begin
        result <= rounded;
      end else if (shifted[39]) begin
        result <= 16'h8000;
      end else begin
        result <= 16'h7fff;
      end
    end
  end

endmodule
