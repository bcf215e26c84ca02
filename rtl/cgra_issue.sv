module cgra_issue
  import cgra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        run,
  input  logic        restart,
  input  logic        stream,
  input  logic [3:0]  group_length,
  input  logic [1:0]  rf_write_mode,
  input  logic [3:0]  trigger,
  input  logic        xb_send,
  input  logic [15:0] rf_address_fields,
  input  logic        xb_valid,
  input  logic [63:0] xb_data,
  input  logic [63:0] dpu_outputs,
  output logic        issue,
  output logic [8:0]  issue_phase,
  output logic [15:0] rf_read_addresses,
  output logic        rf_write_enable,
  output logic [3:0]  rf_write_address,
  output logic [15:0] rf0_write_data,
  output logic [15:0] rf1_write_data,
  output logic        select_odd,
  output logic        execute_valid,
  output logic        execute_first,
  output logic        output_update,
  output logic        xb_send_valid
);

  // sample writer, low sample first, high sample in the next cycle
  logic        high_sample_pending;
  logic        sample_write;
  logic [31:0] sample;
  logic        result_write;
  logic [31:0] result_pair;
  logic        outputs_updated;
  logic [3:0]  write_pointer;
  logic [4:0]  sample_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_sample_pending <= 1'b0;
    end else begin
      high_sample_pending <= xb_valid;
    end
  end

  assign sample_write = (rf_write_mode == RF_WRITE_SAMPLES) && (xb_valid || high_sample_pending);
  assign sample = xb_valid ? xb_data[31:0] : xb_data[63:32];

  // group results written back one cycle after the output registers update
  assign result_write = outputs_updated
                     && ((rf_write_mode == RF_WRITE_OUTPUTS_01) || (rf_write_mode == RF_WRITE_OUTPUTS_23));

  assign result_pair = (rf_write_mode == RF_WRITE_OUTPUTS_23) ? dpu_outputs[63:32] : dpu_outputs[31:0];
  assign rf_write_enable = sample_write || result_write;
  assign rf_write_address = write_pointer;
  assign rf0_write_data = rf_write_mode[1] ? result_pair[15:0] : sample[31:16];
  assign rf1_write_data = rf_write_mode[1] ? result_pair[31:16] : sample[15:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (rf_write_enable) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // samples written since the switch, saturating above the largest trigger
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= '0;
    end else if (restart) begin
      sample_count <= '0;
    end else if (sample_write && !sample_count[4]) begin
      sample_count <= sample_count + 5'd1;
    end
  end

  // issue and phase
  logic [14:0] phase;
  logic [14:0] phase_mask;
  logic        phase_first;
  logic        phase_last;
  logic [3:0]  group_start_pointer;

  assign issue = run && !restart && (stream ? (sample_write && (sample_count >= {1'b0, trigger})) : 1'b1);
  assign phase_mask = 15'((16'd1 << group_length) - 16'd1);
  assign phase_first = (phase == '0);
  assign phase_last = ((phase | ~phase_mask) == '1);
  assign issue_phase = phase[8:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else if (issue) begin
      phase <= phase_last ? '0 : phase + 15'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (issue && phase_first) begin
      group_start_pointer <= write_pointer;
    end
  end

  // register-file read addresses, s0 - k + rf_addr in stream mode
  logic [3:0] address_base;
  logic [3:0] tap;

  assign address_base = phase_first ? write_pointer : group_start_pointer;
  assign tap = phase[4:1];

  // The addresses are formed in the issue cycle, so that the register files are read
  // at the same edge as that cycle's write and return the words from before it.
  always_comb begin
    for (int d = 0; d < RF_READ_PORTS; d++) begin
      if (stream) begin
        rf_read_addresses[4*d +: 4] = address_base - tap + rf_address_fields[4*d +: 4];
      end else begin
        rf_read_addresses[4*d +: 4] = rf_address_fields[4*d +: 4];
      end
    end
  end

  // op control through the pipeline, cleared at the switch
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_last;
  logic [1:0] stage_odd;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  always_ff @(posedge clock) begin
    stage_first <= {stage_first[3:0], phase_first};
    stage_last <= {stage_last[3:0], phase_last};
    stage_odd <= {stage_odd[0], phase[0]};
  end

  assign select_odd = stage_odd[1];
  assign execute_valid = stage_valid[4] && !restart;
  assign execute_first = stage_first[4];

  // group end leaves the accumulator stage
  logic result_valid;
  logic result_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      outputs_updated <= 1'b0;
    end else begin
      result_valid <= execute_valid;
      result_last <= stage_last[4];
      outputs_updated <= output_update;
    end
  end

  assign output_update = result_valid && result_last && !restart;
  assign xb_send_valid = outputs_updated && xb_send;

endmodule
