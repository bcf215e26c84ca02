module cgra_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        si_valid,
  input  logic [31:0] si_data,
  output logic        si_ready,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_take,
  output logic        sample_accepted
);

  logic        accept;
  logic [31:0] skid_data [2];
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic        skid_pop;
  logic [31:0] skid_head;
  logic        packer_valid;
  logic [31:0] packer_data;
  logic        queue_push;
  logic [63:0] queue_data [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;

  assign accept = si_valid & si_ready;
  assign sample_accepted = accept;

  // skid buffer at the pins
  assign skid_head = skid_data[skid_read_pointer];
  assign skid_pop = (skid_count != 2'd0) & (~packer_valid | (queue_count != 2'd2));

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data[skid_write_pointer] <= si_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else if (clear) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (accept) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count + {1'b0, accept} - {1'b0, skid_pop};
    end
  end

  // packer, low sample waits for its pair
  assign queue_push = skid_pop & packer_valid;

  always_ff @(posedge clk) begin
    if (skid_pop & ~packer_valid) begin
      packer_data <= skid_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_valid <= 1'b0;
    end else if (clear) begin
      packer_valid <= 1'b0;
    end else if (skid_pop) begin
      packer_valid <= ~packer_valid;
    end
  end

  // word queue
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write_pointer] <= {skid_head, packer_data};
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
      if (queue_push) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (word_take) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, word_take};
    end
  end

  assign word_valid = queue_count != 2'd0;
  assign word_data = queue_data[queue_read_pointer];

  // ready from the samples held in skid, packer and queue
  assign occupancy_next = occupancy + {2'd0, accept} - {word_take, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      si_ready <= 1'b0;
    end else if (clear) begin
      occupancy <= 3'd0;
      si_ready <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      si_ready <= occupancy_next != 3'd7;
    end
  end

endmodule
