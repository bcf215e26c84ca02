module cgra_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // bit propagate and generate, carry in folded into bit 0
  assign propagate = augend ^ addend;
  assign generate_bit = augend & addend;
  assign group_propagate[0] = propagate;
  assign group_generate[0] = {generate_bit[WIDTH-1:1], generate_bit[0] | (propagate[0] & carry_in)};

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;

endmodule
