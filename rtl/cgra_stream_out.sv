module cgra_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        word_room,
  input  logic        word_read,
  input  logic        word_arrive,
  input  logic [63:0] word_data,
  output logic        so_valid,
  output logic [31:0] so_data,
  input  logic        so_ready,
  output logic        sample_sent
);

  logic [63:0] queue_data [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic [63:0] queue_head;
  logic [1:0]  reserved_count;
  logic        high_valid;
  logic [31:0] high_data;
  logic        output_load;
  logic        queue_pop;

  // words read from the buffer and not yet started on the pins
  assign word_room = reserved_count != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= 2'd0;
    end else if (clear) begin
      reserved_count <= 2'd0;
    end else begin
      reserved_count <= reserved_count + {1'b0, word_read} - {1'b0, queue_pop};
    end
  end

  // unpacker queue
  assign queue_head = queue_data[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (word_arrive) begin
      queue_data[queue_write_pointer] <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else if (clear) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (word_arrive) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count + {1'b0, word_arrive} - {1'b0, queue_pop};
    end
  end

  // low sample goes out first, the high one waits beside the output register
  assign output_load = ~so_valid | so_ready;
  assign queue_pop = output_load & ~high_valid & (queue_count != 2'd0);
  assign sample_sent = so_valid & so_ready;

  // loading the high half whenever the hold is empty keeps so_ready off its enables
  always_ff @(posedge clk) begin
    if (~high_valid) begin
      high_data <= queue_head[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else if (clear) begin
      high_valid <= 1'b0;
    end else if (output_load) begin
      high_valid <= queue_pop;
    end
  end

  // output register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      so_valid <= 1'b0;
      so_data <= 32'd0;
    end else if (output_load) begin
      if (high_valid & ~clear) begin
        so_valid <= 1'b1;
        so_data <= high_data;
      end else if (queue_pop & ~clear) begin
        so_valid <= 1'b1;
        so_data <= queue_head[31:0];
      end else begin
        so_valid <= 1'b0;
      end
    end
  end

endmodule
