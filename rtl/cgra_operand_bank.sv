module cgra_operand_bank
  import cgra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic [1:0]  bank_mode,
  input  logic [8:0]  bank_base,
  input  logic        restart,
  input  logic        issue,
  input  logic [8:0]  phase,
  input  logic        load_valid,
  input  logic [31:0] load_data,
  output logic [31:0] read_data
);

  logic        read_enable;
  logic [8:0]  read_address;
  logic [8:0]  load_count;
  logic        load_write;
  logic [8:0]  load_address;
  logic [31:0] macro_read_data;

  // read address of the issued op
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue && ((bank_mode == BANK_READ_PHASE) || (bank_mode == BANK_READ_BASE));
    end
  end

  always_ff @(posedge clock) begin
    if (bank_mode == BANK_READ_PHASE) begin
      read_address <= bank_base + phase;
    end else begin
      read_address <= bank_base;
    end
  end

  // crossbar words loaded since the switch
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_count <= '0;
    end else if (restart) begin
      load_count <= '0;
    end else if (load_valid) begin
      load_count <= load_count + 9'd1;
    end
  end

  assign load_write = load_valid && (bank_mode == BANK_LOAD);
  assign load_address = bank_base + load_count;

  cgra_sram_1p_512x32 u_sram (
    .clock(clock),
    .enable(load_write || read_enable),
    .write_enable(load_write),
    .address(load_write ? load_address : read_address),
    .write_data(load_data),
    .read_data(macro_read_data)
  );

  // read data capture
  always_ff @(posedge clock) begin
    read_data <= macro_read_data;
  end

endmodule
