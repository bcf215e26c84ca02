module cgra_regfile (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [3:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [3:0]  read_address_a,
  input  logic [3:0]  read_address_b,
  output logic [15:0] read_data_a,
  output logic [15:0] read_data_b
);

  logic [15:0] words [16];
  logic [15:0] word_clock;

  // storage, one clock gate per word
  // The word clocks also run while the reset is asserted, so that a word clears on a clock
  // edge too. A simulation that starts with the reset already low sees no falling edge.
  for (genvar i = 0; i < 16; i++) begin : g_word
    cgra_clock_gate u_gate (
      .clock(clock),
      .enable(!reset_n || (write_enable && (write_address == 4'(i)))),
      .test_mode(test_mode),
      .gated_clock(word_clock[i])
    );

    logic [15:0] word;

    always_ff @(posedge word_clock[i] or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign words[i] = word;
  end

  // read ports, registered
  always_ff @(posedge clock) begin
    read_data_a <= words[read_address_a];
    read_data_b <= words[read_address_b];
  end

endmodule
