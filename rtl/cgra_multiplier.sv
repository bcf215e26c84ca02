module cgra_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  localparam int ROWS = 9;

  // sign-extension constant of the eight booth rows, -(2**16 + 2**18 + ... + 2**30)
  localparam logic [31:0] SIGN_CORRECTION = 32'hAAAB_0000;

  logic [16:0] multiplicand_wide;
  logic [16:0] multiplier_digits;
  logic [31:0] rows [ROWS];
  logic [31:0] negate_bits;

  assign multiplicand_wide = {multiplicand[15], multiplicand};
  assign multiplier_digits = {multiplier, 1'b0};

  // radix-4 booth rows
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic        select_one;
    logic        select_two;
    logic        negate;
    logic [16:0] magnitude;
    logic [16:0] selected;

    assign select_one = multiplier_digits[2*i+1] ^ multiplier_digits[2*i];
    assign select_two = (multiplier_digits[2*i+2] & ~multiplier_digits[2*i+1] & ~multiplier_digits[2*i])
                      | (~multiplier_digits[2*i+2] & multiplier_digits[2*i+1] & multiplier_digits[2*i]);
    assign negate = multiplier_digits[2*i+2];
    assign magnitude = ({17{select_one}} & multiplicand_wide) | ({17{select_two}} & {multiplicand_wide[15:0], 1'b0});
    assign selected = magnitude ^ {17{negate}};
    assign rows[i] = 32'({~selected[16], selected[15:0]}) << (2 * i);
    assign negate_bits[2*i] = negate;
    assign negate_bits[2*i+1] = 1'b0;
  end

  assign negate_bits[31:16] = 16'd0;
  assign rows[8] = SIGN_CORRECTION | negate_bits;

  // carry-save tree, nine rows to two
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;

  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign level1_sum[i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
    assign level1_carry[i] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;

  assign level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;

  // final carry-propagate add
  cgra_prefix_adder #(
    .WIDTH(32)
  ) u_final_adder (
    .augend(level4_sum),
    .addend(level4_carry),
    .carry_in(1'b0),
    .sum(product)
  );

endmodule
