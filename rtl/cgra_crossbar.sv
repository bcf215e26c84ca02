module cgra_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             read_valid,
  input  logic [63:0]      read_data,
  output logic [3:0]       column_rvalid,
  output logic [3:0][63:0] column_rdata,
  input  logic [3:0]       column_wvalid,
  input  logic [3:0][63:0] column_wdata,
  output logic             write_valid,
  output logic [63:0]      write_data,
  input  logic             write_take,
  output logic [3:0]       in_flight,
  output logic             overrun
);

  logic             crossbar_valid;
  logic [63:0]      crossbar_data;
  logic [3:0]       spine_wvalid;
  logic [3:0][63:0] spine_wdata;
  logic [3:0]       hold_valid;
  logic [3:0][63:0] hold_data;
  logic [1:0]       select;
  logic [3:0]       drain;
  logic [3:0]       hold_accept;
  logic [3:0]       drop;
  logic [3:0]       flight_count;

  // broadcast read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossbar_valid <= 1'b0;
      column_rvalid <= 4'd0;
    end else begin
      crossbar_valid <= read_valid;
      column_rvalid <= {4{crossbar_valid}};
    end
  end

  always_ff @(posedge clk) begin
    crossbar_data <= read_data;
    for (int c = 0; c < 4; c++) begin
      column_rdata[c] <= crossbar_data;
    end
  end

  // write spine registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_wvalid <= 4'd0;
    end else if (clear) begin
      spine_wvalid <= 4'd0;
    end else begin
      spine_wvalid <= column_wvalid;
    end
  end

  always_ff @(posedge clk) begin
    spine_wdata <= column_wdata;
  end

  // lowest occupied holding register goes first
  always_comb begin
    select = 2'd3;
    for (int c = 3; c >= 0; c--) begin
      if (hold_valid[c]) begin
        select = 2'(c);
      end
    end
  end

  assign write_valid = hold_valid != 4'd0;
  assign write_data = hold_data[select];

  // a word that finds its holding register still full is dropped
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      drain[c] = write_take & (select == 2'(c));
      hold_accept[c] = spine_wvalid[c] & (~hold_valid[c] | drain[c]);
      drop[c] = spine_wvalid[c] & hold_valid[c] & ~drain[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 4'd0;
      overrun <= 1'b0;
    end else if (clear) begin
      hold_valid <= 4'd0;
      overrun <= 1'b0;
    end else begin
      hold_valid <= hold_accept | (hold_valid & ~drain);
      overrun <= drop != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (hold_accept[c]) begin
        hold_data[c] <= spine_wdata[c];
      end
    end
  end

  // words on their way to the out-buffer
  always_comb begin
    flight_count = 4'd0;
    for (int c = 0; c < 4; c++) begin
      flight_count = flight_count + {3'd0, spine_wvalid[c]} + {3'd0, hold_valid[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= flight_count;
    end
  end

endmodule
