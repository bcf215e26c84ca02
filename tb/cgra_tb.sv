`timescale 1ns/1ps

module cgra_tb;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_SEQ_START = 16'h0003;
  localparam logic [15:0] REG_DPU_COUNT = 16'h0005;
  localparam logic [15:0] REG_IN_COUNT = 16'h0006;
  localparam logic [15:0] REG_OUT_COUNT = 16'h0007;
  localparam logic [15:0] REG_SAMPLES_IN = 16'h0008;
  localparam logic [15:0] REG_SAMPLES_OUT = 16'h0009;
  localparam logic [15:0] REG_STEALS = 16'h000A;
  localparam logic [15:0] REG_PROGRAM = 16'h1000;
  localparam logic [15:0] REG_BUFFER0 = 16'h2000;
  localparam logic [15:0] REG_BUFFER1 = 16'h2400;
  localparam logic [31:0] ID_VALUE = 32'h5643_4741;
  localparam logic [31:0] CTRL_START = 32'h01;
  localparam logic [31:0] CTRL_STREAM = 32'h10;
  localparam logic [31:0] CTRL_RUN = 32'h20;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int SAMPLE_DEPTH = 2048;
  localparam int WINDOW_CYCLES = 1024;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_PUSH = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_DELAY = 8'h05;
  localparam logic [7:0] OP_EXPECT = 8'h06;
  localparam logic [7:0] OP_CHECK = 8'h07;
  localparam logic [7:0] OP_RETURN = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_ELAPSED = 8'h0A;
  localparam logic [7:0] OP_WRITE_LATE = 8'h0B;
  localparam logic [7:0] OP_EXPECT_SAMPLE = 8'h0C;
  localparam logic [7:0] OP_OUTPUT_MODE = 8'h0D;

  localparam int OUT_WORDS = 0;
  localparam int OUT_ORDERED = 1;
  localparam int OUT_DISCARD = 2;
  localparam int OUT_SOURCE = 3;
  localparam int OUT_FIRST = 4;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  real period_ns;
  string test_name;
  int seed;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic si_valid;
  logic [31:0] si_data;
  logic si_ready;
  logic so_valid;
  logic [31:0] so_data;
  logic so_ready;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  cgra_array dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .si_valid(si_valid),
    .si_data(si_data),
    .si_ready(si_ready),
    .so_valid(so_valid),
    .so_data(so_data),
    .so_ready(so_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #7.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // errors and finish
  int errors = 0;
  bit finished = 0;

  // $finish ends the run at the end of the time step, so later messages are held back
  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic error(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %0t ps)", message, cycle, $time);
    if (errors >= 12)
      finish_test();
  endtask

  initial begin
    #4ms;
    error("watchdog expired");
    finish_test();
  end

  // bench random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] source_step(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // sample input driver
  logic [31:0] si_queue[$];
  logic [31:0] si_log[$];
  int si_gap_percent = 0;
  bit si_source_on = 0;
  int si_source_limit = 0;
  int si_source_sent = 0;
  logic [31:0] si_source_state = 32'h1;
  longint si_transfers = 0;
  bit window_on = 0;
  longint window_in = 0;
  longint window_out = 0;
  bit stall_on = 0;
  longint stall_in = 0;
  longint stall_out = 0;

  always @(posedge core_clk) begin
    if (si_valid && si_ready && core_reset_seen) begin
      si_transfers++;
      si_log.push_back(si_data);
      if (window_on)
        window_in++;
      void'(si_queue.pop_front());
    end
    if (stall_on && si_valid && !si_ready)
      stall_in++;
    if (!(si_valid && !si_ready)) begin
      if (si_queue.size() == 0 && si_source_on && si_source_sent < si_source_limit) begin
        si_queue.push_back(source_step(si_source_state));
        si_source_sent++;
      end
      if (si_queue.size() > 0 && (next_random() % 100) >= 32'(si_gap_percent)) begin
        si_valid <= 1'b1;
        si_data <= si_queue[0];
      end
      else begin
        si_valid <= 1'b0;
      end
    end
  end

  // sample output monitor
  int out_mode = 0;
  int so_ready_mode = 1;
  int so_ready_hold = 0;
  int so_low_percent = 20;
  int so_low_longest = 16;
  longint so_received = 0;
  logic [31:0] expected_samples[$];
  logic [31:0] so_source_state = 32'h1;
  logic [31:0] so_low_half;
  bit so_have_low = 0;
  logic [63:0] got_words[$];

  always @(posedge core_clk) begin
    logic [31:0] expected;
    if (so_valid && so_ready && core_reset_seen) begin
      if (window_on)
        window_out++;
      case (out_mode)
        OUT_WORDS: begin
          if (so_have_low)
            got_words.push_back({so_data, so_low_half});
          so_low_half = so_data;
          so_have_low = !so_have_low;
        end
        OUT_ORDERED: begin
          if (expected_samples.size() == 0) begin
            error($sformatf("unexpected output sample %08h after %0d samples", so_data, so_received));
          end
          else begin
            expected = expected_samples.pop_front();
            if (so_data !== expected)
              error($sformatf("output sample %0d is %08h, expected %08h", so_received, so_data, expected));
          end
          so_received++;
        end
        OUT_FIRST: begin
          if (expected_samples.size() > 0) begin
            expected = expected_samples.pop_front();
            if (so_data !== expected)
              error($sformatf("output sample %0d is %08h (I %0d, Q %0d), expected %08h (I %0d, Q %0d)",
                              so_received, so_data, $signed(so_data[31:16]), $signed(so_data[15:0]),
                              expected, $signed(expected[31:16]), $signed(expected[15:0])));
          end
          so_received++;
        end
        OUT_SOURCE: begin
          expected = source_step(so_source_state);
          if (so_data !== expected)
            error($sformatf("output sample %0d is %08h, expected %08h", so_received, so_data, expected));
          so_received++;
        end
        default: ;
      endcase
    end
    if (stall_on && !so_valid && si_queue.size() > 0)
      stall_out++;
    if (so_ready_hold > 0) begin
      so_ready_hold--;
    end
    else begin
      case (so_ready_mode)
        READY_LOW: so_ready <= 1'b0;
        READY_HIGH: so_ready <= 1'b1;
        default: begin
          if ((next_random() % 100) < 32'(so_low_percent)) begin
            so_ready <= 1'b0;
            so_ready_hold = int'(next_random() % 32'(so_low_longest));
          end
          else begin
            so_ready <= 1'b1;
            so_ready_hold = int'(next_random() % 8);
          end
        end
      endcase
    end
  end

  // outputs count only once the first reset has acted
  bit core_reset_seen = 0;
  bit reg_reset_seen = 0;
  int core_low_cycles = 0;
  int reg_low_cycles = 0;
  int reg_high_cycles = 0;
  bit ack_before = 0;

  // no port takes a transfer while the logic behind it is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    if (core_low_cycles >= 4)
      core_reset_seen = 1'b1;
    if (cycle > 4 && core_low_cycles >= 4 && si_ready)
      error("si_ready high during core reset");
    if (cycle > 4 && core_low_cycles >= 4 && so_valid)
      error("so_valid high during core reset");
  end

  always @(posedge core_rst_n or posedge reg_rst_n)
    release_edge = reg_edges;

  always @(posedge reg_clk) begin
    reg_edges++;
    if (!reg_rst_n) begin
      reg_low_cycles++;
      reg_high_cycles = 0;
    end
    else begin
      reg_low_cycles = 0;
      reg_high_cycles++;
    end
    if (reg_low_cycles >= 3 && reg_ack)
      error("reg_ack high during register reset");
    if (reg_low_cycles >= 3)
      reg_reset_seen = 1'b1;
    if (reg_ack && !ack_before && reg_reset_seen) begin
      if (!reg_req && reg_rst_n)
        error($sformatf("reg_ack rose without a request, %0d register cycles after a reset", reg_high_cycles));
    end
    ack_before = reg_ack;
  end

  // register port master
  localparam int ACK_RISE_LIMIT = 5 + 12 + 1;
  localparam int ACK_FALL_LIMIT = 8 + 1;

  longint reg_edges = 0;
  longint release_edge = 0;
  bit reg_lock = 0;
  longint reg_accesses = 0;
  realtime ack_time;
  bit abandon_on_reset = 0;

  // the bus lines carry noise whenever reg_req is low, from their own generator so
  // that the other random choices of a run stay as they were
  logic [31:0] bus_noise_state = 32'h0F1E_2D3C;

  task automatic scramble_bus();
    bus_noise_state = source_step(bus_noise_state);
    reg_addr = bus_noise_state[31:16];
    reg_write = bus_noise_state[0];
    bus_noise_state = source_step(bus_noise_state);
    reg_wdata = bus_noise_state;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed);
    int waited;
    longint start_edge;
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    while (!reg_rst_n)
      @(posedge reg_clk);

    // drive on the falling edge, sample on the rising edge
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start_edge = reg_edges;
    completed = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack) begin
        completed = 1'b1;
        rdata = reg_rdata;
        ack_time = $realtime;
        if (reg_edges - (release_edge > start_edge ? release_edge : start_edge) > ACK_RISE_LIMIT)
          error($sformatf("reg_ack for address %04h rose %0d reg_clk cycles after the request", address,
                          reg_edges - (release_edge > start_edge ? release_edge : start_edge)));
        break;
      end
      waited++;
      if (waited > 2000) begin
        error($sformatf("no reg_ack for address %04h", address));
        break;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    scramble_bus();
    waited = 0;
    while (reg_ack || !reg_rst_n) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) begin
        error("reg_ack stays high");
        break;
      end
    end
    if (completed && waited > ACK_FALL_LIMIT)
      error($sformatf("reg_ack for address %04h fell %0d reg_clk cycles after the request", address, waited));
    if (!completed && !abandon_on_reset)
      error($sformatf("register access to %04h abandoned", address));
    reg_accesses++;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h",
                      what, address, data, value, mask));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // expected output words of the directed steps
  logic [63:0] expect_word[$];
  int expect_step[$];
  int expect_kind[$];
  bit expect_seen[$];

  task automatic check_words(input string where);
    int step;
    int found;
    int steps_total;
    bit any_seen;
    bit any_group;
    step = 0;
    if (so_have_low)
      error($sformatf("%s: half a word left at the output", where));
    foreach (got_words[i]) begin
      found = -1;
      foreach (expect_word[j]) begin
        if (found < 0 && expect_step[j] >= step && expect_word[j] == got_words[i])
          found = j;
      end
      if (found < 0) begin
        error($sformatf("%s: output word %0d is %016h, expected none such at step %0d or later",
                        where, i, got_words[i], step));
      end
      else begin
        step = expect_step[found];
        expect_seen[found] = 1'b1;
      end
    end
    steps_total = 0;
    foreach (expect_step[j])
      if (expect_step[j] + 1 > steps_total)
        steps_total = expect_step[j] + 1;
    for (int s = 0; s < steps_total; s++) begin
      any_seen = 1'b0;
      any_group = 1'b0;
      foreach (expect_word[j]) begin
        if (expect_step[j] == s) begin
          if (expect_kind[j] == 0 && !expect_seen[j])
            error($sformatf("%s: step %0d never gave word %016h", where, s, expect_word[j]));
          if (expect_kind[j] == 1) begin
            any_group = 1'b1;
            any_seen |= expect_seen[j];
            if (expect_seen[j] && !finished)
              $display("%s: step %0d gave allowed word %016h", where, s, expect_word[j]);
          end
        end
      end
      if (any_group && !any_seen)
        error($sformatf("%s: step %0d gave none of its allowed words", where, s));
    end
    if (!finished)
      $display("%s: %0d output words against %0d steps", where, got_words.size(), steps_total);
    got_words.delete();
    expect_word.delete();
    expect_step.delete();
    expect_kind.delete();
    expect_seen.delete();
  endtask

  // script runner
  logic [95:0] script[SCRIPT_DEPTH];
  int script_pc = 0;
  string script_name;
  longint mark_cycle = 0;

  task automatic load_script(input string name);
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    script_name = name;
    $readmemh({"tests/cases/", name, "_script.hex"}, script);
    script_pc = 0;
  endtask

  bit late_armed = 0;
  int late_cycles = 0;
  logic [15:0] late_address;
  logic [31:0] late_data;

  // the armed write follows the next scripted access after a delay, in the same process
  task automatic late_write_done();
    if (late_armed) begin
      late_armed = 1'b0;
      wait_core(late_cycles);
      reg_write_word(late_address, late_data);
      $display("late write to %04h acknowledged at core cycle %0d", late_address, cycle);
    end
  endtask

  task automatic run_script();
    logic [7:0] op;
    logic [23:0] argument;
    logic [63:0] data;
    logic [31:0] value;
    int limit;
    bit matched;
    forever begin
      op = script[script_pc][95:88];
      argument = script[script_pc][87:64];
      data = script[script_pc][63:0];
      script_pc++;
      case (op)
        OP_END, OP_RETURN: return;
        OP_WRITE: begin
          reg_write_word(argument[15:0], data[31:0]);
          late_write_done();
        end
        OP_READ: begin
          reg_expect(argument[15:0], data[31:0], data[63:32],
                     $sformatf("%s line %0d", script_name, script_pc + 1));
          late_write_done();
        end
        OP_PUSH: si_queue.push_back(data[31:0]);
        OP_POLL: begin
          limit = 100 * int'(argument[23:16]);
          matched = 1'b0;
          for (int i = 0; i < limit && !matched; i++) begin
            reg_read_word(argument[15:0], value);
            matched = (value & data[63:32]) == data[31:0];
          end
          if (!matched)
            error($sformatf("%s line %0d: register %04h stays %08h", script_name, script_pc + 1,
                            argument[15:0], value));
        end
        OP_DELAY: wait_core(int'(argument));
        OP_EXPECT: begin
          expect_word.push_back(data);
          expect_step.push_back(int'(argument[15:0]));
          expect_kind.push_back(int'(argument[23:16]));
          expect_seen.push_back(1'b0);
        end
        OP_CHECK: check_words($sformatf("%s line %0d", script_name, script_pc + 1));
        OP_MARK: mark_cycle = cycle;
        OP_ELAPSED: begin
          if (cycle - mark_cycle < longint'(argument) || cycle - mark_cycle > longint'(data))
            error($sformatf("%s line %0d: %0d cycles elapsed, expected %0d to %0d", script_name,
                            script_pc + 1, cycle - mark_cycle, argument, data));
        end
        OP_WRITE_LATE: begin
          late_cycles = int'(argument);
          late_address = data[47:32];
          late_data = data[31:0];
          late_armed = 1'b1;
        end
        OP_EXPECT_SAMPLE: expected_samples.push_back(data[31:0]);
        OP_OUTPUT_MODE: out_mode = int'(argument);
        default: error($sformatf("%s line %0d: bad script operation %02h", script_name, script_pc + 1, op));
      endcase
    end
  endtask

  // workload vectors
  logic [31:0] fir_input[SAMPLE_DEPTH];
  logic [31:0] fir_output[SAMPLE_DEPTH];
  int fir_input_count;
  int fir_output_count;

  task automatic load_fir();
    logic [31:0] file_data[SAMPLE_DEPTH + 1];

    // each file gives its sample count first
    $readmemh("tests/cases/workload_x.hex", file_data);
    fir_input_count = int'(file_data[0]);
    for (int i = 0; i < fir_input_count; i++)
      fir_input[i] = file_data[i + 1];
    $readmemh("tests/cases/workload_y.hex", file_data);
    fir_output_count = int'(file_data[0]);
    for (int i = 0; i < fir_output_count; i++)
      fir_output[i] = file_data[i + 1];
  endtask

  task automatic queue_fir();
    for (int i = 0; i < fir_output_count; i++)
      expected_samples.push_back(fir_output[i]);
    for (int i = 0; i < fir_input_count; i++)
      si_queue.push_back(fir_input[i]);
  endtask

  task automatic wait_outputs(input longint count, input int limit, input string what);
    int waited;
    waited = 0;
    while (so_received < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (so_received < count)
      error($sformatf("%s: %0d output samples, expected %0d", what, so_received, count));
  endtask

  // resets
  task automatic release_resets();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    si_valid = 1'b0;
    si_data = '0;
    so_ready = 1'b0;
    so_ready_mode = READY_HIGH;
    so_low_percent = 20;
    so_low_longest = 16;
    #(2.0 * RESET_NS);
    core_rst_n = 1'b1;
    #13.1;
    reg_rst_n = 1'b1;
    wait_core(8);
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    scramble_bus();
    #(RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    scramble_bus();
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // the held sample is dropped too, so that nothing stale enters after a reset
  task automatic stop_stream_source();
    @(negedge core_clk);
    si_source_on = 1'b0;
    si_queue.delete();
    si_valid = 1'b0;
  endtask

  // fir at full rate, with the figures over a steady window
  task automatic run_fir(input bit figures, input bit with_accesses);
    logic [31:0] value;
    real in_rate;
    real out_rate;
    int buffer_accesses;
    so_received = 0;
    out_mode = OUT_ORDERED;
    queue_fir();
    reg_write_word(REG_CTRL, CTRL_START);
    wait_outputs(32, 4000, "fir start");
    if (figures) begin
      window_in = 0;
      window_out = 0;
      @(posedge core_clk);
      window_on = 1'b1;
      wait_core(WINDOW_CYCLES);
      window_on = 1'b0;
      in_rate = real'(window_in) / real'(WINDOW_CYCLES);
      out_rate = real'(window_out) / real'(WINDOW_CYCLES);
      $display("FIGURE macs_per_cycle %0.4f", 16.0 * out_rate);
      $display("FIGURE samples_in_per_cycle %0.4f", in_rate);
      $display("FIGURE samples_out_per_cycle %0.4f", out_rate);
      if (window_in != WINDOW_CYCLES || window_out != WINDOW_CYCLES)
        error($sformatf("steady window of %0d cycles took %0d samples in and gave %0d out",
                        WINDOW_CYCLES, window_in, window_out));
    end
    if (with_accesses)
      buffer_traffic(buffer_accesses);
    wait_outputs(fir_output_count, 6000, "fir");
    wait_core(300);
    if (expected_samples.size() != 0)
      error($sformatf("%0d fir outputs missing", expected_samples.size()));
    reg_expect(REG_STATUS, 32'h0, 32'h18, "fir status");
    if (with_accesses) begin
      reg_read_word(REG_STEALS, value);
      $display("regport: %0d buffer accesses, %0d stolen slots, stalls %0d in and %0d out",
               buffer_accesses, value, stall_in, stall_out);
      if (value < 1 || value > 32'(buffer_accesses))
        error($sformatf("STEALS is %0d after %0d buffer accesses at full rate", value, buffer_accesses));
    end
  endtask

  // register-port buffer accesses during the full-rate fir
  task automatic buffer_traffic(output int accesses);
    logic [31:0] value;
    logic [31:0] pattern;
    longint word;
    longint backlog;
    longint address;
    longint start_cycle;
    accesses = 0;
    stall_in = 0;
    stall_out = 0;
    start_cycle = cycle;
    stall_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      word = si_transfers / 2 - 24;
      reg_read_word(REG_BUFFER0 + 16'(2 * (word % 512)), value);
      if (value !== si_log[2 * word])
        error($sformatf("buffer 0 word %0d low half reads %08h, expected %08h", word, value, si_log[2 * word]));
      reg_read_word(REG_BUFFER0 + 16'(2 * (word % 512) + 1), value);
      if (value !== si_log[2 * word + 1])
        error($sformatf("buffer 0 word %0d high half reads %08h, expected %08h", word, value,
                        si_log[2 * word + 1]));
      word = so_received / 2 - 12;
      reg_read_word(REG_BUFFER1 + 16'(2 * (word % 512) + 1), value);
      if (value !== fir_output[2 * word + 1])
        error($sformatf("buffer 1 word %0d high half reads %08h, expected %08h", word, value,
                        fir_output[2 * word + 1]));
      reg_read_word(REG_BUFFER1 + 16'(2 * (word % 512)), value);
      if (value !== fir_output[2 * word])
        error($sformatf("buffer 1 word %0d low half reads %08h, expected %08h", word, value,
                        fir_output[2 * word]));
      accesses += 4;

      // words that the FIFOs reach again only after the read back
      backlog = si_transfers / 2 - so_received / 2 - 9;
      address = (si_transfers / 2 + (512 - backlog) / 2) % 512;
      pattern = next_random();
      reg_write_word(REG_BUFFER0 + 16'(2 * address + 1), pattern);
      reg_write_word(REG_BUFFER0 + 16'(2 * address), ~pattern);
      reg_expect(REG_BUFFER0 + 16'(2 * address + 1), pattern, '1, "buffer 0 write");
      reg_expect(REG_BUFFER0 + 16'(2 * address), ~pattern, '1, "buffer 0 write");
      address = (so_received / 2 + 256) % 512;
      pattern = next_random();
      reg_write_word(REG_BUFFER1 + 16'(2 * address), pattern);
      reg_write_word(REG_BUFFER1 + 16'(2 * address + 1), pattern ^ 32'h00FF_FF00);
      reg_expect(REG_BUFFER1 + 16'(2 * address), pattern, '1, "buffer 1 write");
      reg_expect(REG_BUFFER1 + 16'(2 * address + 1), pattern ^ 32'h00FF_FF00, '1, "buffer 1 write");
      accesses += 8;
    end
    reg_expect(REG_PROGRAM, 32'h4000_010F, '1, "program read during the stream");
    wait_core(16);
    stall_on = 1'b0;
    $display("regport: %0d buffer accesses over %0d cycles", accesses, cycle - start_cycle);
    if (stall_in > 3 * accesses + 4)
      error($sformatf("input stalled %0d cycles for %0d buffer accesses", stall_in, accesses));
    if (stall_out > 3 * accesses + 4)
      error($sformatf("output stalled %0d cycles for %0d buffer accesses", stall_out, accesses));
    if (stall_in == 0 && stall_out == 0)
      error("buffer accesses at full rate stalled neither stream");
  endtask

  // pass-through traffic from the bench source
  task automatic start_source(input int limit, input logic [31:0] start);
    si_source_state = start;
    so_source_state = start;
    si_source_sent = 0;
    si_source_limit = limit;
    so_received = 0;
    out_mode = OUT_SOURCE;
    si_source_on = 1'b1;
  endtask

  task automatic finish_source(input string what);
    int waited;
    waited = 0;
    while ((si_source_sent < si_source_limit || si_queue.size() != 0) && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_outputs(longint'(si_source_limit - 2), 8000, what);
    wait_core(200);
    if (so_received != longint'(si_source_limit - 2))
      error($sformatf("%s: %0d samples out for %0d in", what, so_received, si_source_limit));
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    load_script("pass");
    release_resets();
    run_script();
    si_gap_percent = 25;
    so_ready_mode = READY_RANDOM;
    so_low_percent = 30;
    so_low_longest = 24;
    start_source(3200, 32'hC0FF_EE01);
    reg_write_word(REG_CTRL, CTRL_START);
    wait_outputs(600, 8000, "backpressure start");

    // a long stop at the output fills both FIFOs
    si_gap_percent = 0;
    so_ready_mode = READY_LOW;
    value = 0;
    for (int i = 0; i < 400 && value != 512; i++)
      reg_read_word(REG_IN_COUNT, value);
    if (value != 512)
      error($sformatf("IN_COUNT reaches only %0d with the output stopped", value));
    for (int i = 0; i < 200; i++) begin
      @(posedge core_clk);
      if (si_ready)
        error("si_ready high with both FIFOs full");
    end
    reg_read_word(REG_OUT_COUNT, value);
    if (value < 496 || value > 512)
      error($sformatf("OUT_COUNT is %0d with the output stopped", value));
    reg_expect(REG_IN_COUNT, 512, '1, "in-FIFO stays full");
    reg_expect(REG_STATUS, 0, 32'h08, "no overrun when full");
    $display("backpressure: full at %0d samples in, %0d out, OUT_COUNT %0d", si_transfers, so_received, value);

    // drain with gaps and short stops
    si_gap_percent = 40;
    so_ready_mode = READY_RANDOM;
    so_low_percent = 20;
    so_low_longest = 12;
    finish_source("backpressure");
    reg_expect(REG_SAMPLES_IN, 3200, '1, "samples in");
    reg_expect(REG_SAMPLES_OUT, 3198, '1, "samples out");
    reg_expect(REG_STATUS, 0, 32'h18, "status after backpressure");
    reg_expect(REG_IN_COUNT, 0, '1, "in-FIFO drained");
  endtask

  task automatic test_workload();
    logic [31:0] value;
    load_script("workload");
    load_fir();
    release_resets();
    si_gap_percent = 0;
    so_ready_mode = READY_HIGH;
    run_script();
    run_fir(1'b1, 1'b0);
    reg_read_word(REG_DPU_COUNT, value);
    $display("FIGURE dpu_count %0d", value);
    if (value != 4)
      error($sformatf("DPU_COUNT reads %0d", value));
    reg_expect(REG_SAMPLES_OUT, fir_output_count, '1, "samples out");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_regport();
    load_script("regport");
    load_fir();
    release_resets();
    run_script();
    run_script();
    run_fir(1'b0, 1'b1);
    run_script();
  endtask

  task automatic test_directed(input string name);
    load_script(name);
    release_resets();
    run_script();
  endtask

  // two parts, each from a core reset, with the samples after the expected ones ignored.
  // The operands run takes this test too, because sign-off allows a bench twelve runs.
  task automatic test_regfile();
    load_script("regfile");
    release_resets();
    for (int part = 0; part < 2; part++) begin
      if (part > 0) begin
        pulse_core_reset();
        wait_core(10);
      end
      so_received = 0;
      $display("regfile part %0d from core cycle %0d", part, cycle);
      run_script();
      wait_core(100);
      if (expected_samples.size() != 0)
        error($sformatf("regfile part %0d: %0d expected output samples missing", part, expected_samples.size()));
      expected_samples.delete();
    end
  endtask

  // a register transfer with a reset swept over it
  task automatic prepare_addresses(input int address, input logic [31:0] old_value,
                                   input logic [31:0] previous);
    reg_write_word(REG_PROGRAM + 16'(address ^ 'h10), ~old_value);
    reg_write_word(REG_PROGRAM + 16'(address ^ 'h20), old_value ^ 32'h5555_5555);
    reg_write_word(REG_PROGRAM + 16'(address), old_value);
    reg_write_word(REG_PROGRAM + 16'(address ^ 'h30), previous);
  endtask

  task automatic check_addresses(input int address, input logic [31:0] old_value, input logic [31:0] new_value,
                                 input logic [31:0] previous, input string what);
    logic [31:0] value;
    reg_read_word(REG_PROGRAM + 16'(address), value);
    if (value !== old_value && value !== new_value)
      error($sformatf("%s: program word %03h is %08h, neither old %08h nor new %08h",
                      what, address, value, old_value, new_value));
    reg_expect(REG_PROGRAM + 16'(address ^ 'h10), ~old_value, '1, what);
    reg_expect(REG_PROGRAM + 16'(address ^ 'h20), old_value ^ 32'h5555_5555, '1, what);
    reg_expect(REG_PROGRAM + 16'(address ^ 'h30), previous, '1, what);
  endtask

  task automatic first_access_after(input bit core_side);
    logic [31:0] value;
    bit completed;
    fork
      if (core_side)
        pulse_core_reset();
      else
        pulse_reg_reset();
    join_none
    if (core_side) begin
      wait (!core_rst_n);
      wait (core_rst_n);
    end
    else begin
      wait (!reg_rst_n);
      wait (reg_rst_n);
    end
    reg_access(1'b0, REG_ID, '0, value, completed);
    if (!completed || value !== ID_VALUE)
      error($sformatf("first access after the %s reset reads %08h", core_side ? "core" : "register", value));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] previous;
    bit completed;
    realtime reset_time;
    int kind;
    int address;
    load_script("pass");
    release_resets();
    run_script();
    si_gap_percent = 0;
    so_ready_mode = READY_RANDOM;
    start_source(1 << 30, 32'h0BAD_CAFE);
    out_mode = OUT_DISCARD;
    abandon_on_reset = 1'b0;
    reg_write_word(REG_CTRL, CTRL_START);
    wait_core(200);
    for (int trial = 0; trial < 40; trial++) begin
      kind = trial % 3;
      address = 'h140 + (trial % 8);
      old_value = next_random();
      new_value = ~old_value ^ 32'h0000_0F0F;
      previous = ~new_value;
      if (kind == 1)
        prepare_addresses(address, old_value, previous);
      fork
        begin
          case (kind)
            0: reg_access(1'b1, REG_CTRL, CTRL_RUN | CTRL_STREAM, value, completed);
            1: reg_access(1'b1, REG_PROGRAM + 16'(address), new_value, value, completed);
            default: reg_access(1'b0, REG_ID, '0, value, completed);
          endcase
        end
        begin
          wait (reg_req);
          #(10.0 * trial);
          reset_time = $realtime;
          pulse_core_reset();
        end
      join
      if (!completed)
        error($sformatf("core reset trial %0d: access never acknowledged", trial));
      if (kind == 2 && value !== ID_VALUE && value !== 0)
        error($sformatf("core reset trial %0d: ID reads %08h", trial, value));
      if (kind == 2 && ack_time < reset_time && value !== ID_VALUE)
        error($sformatf("core reset trial %0d: ID acknowledged before the reset reads %08h", trial, value));
      if (kind == 0 && trial * 10 >= 40)
        reg_expect(REG_CTRL, 0, '1, $sformatf("core reset trial %0d: CTRL write replayed", trial));
      if (kind == 1)
        check_addresses(address, old_value, new_value, previous, $sformatf("core reset trial %0d", trial));
      reg_expect(REG_STATUS, 0, '1, $sformatf("core reset trial %0d: status", trial));
      reg_expect(REG_SAMPLES_OUT, 0, 32'hFFFF_FF00, $sformatf("core reset trial %0d: counter", trial));

      // an access in the first cycle after a reset with nothing in flight
      first_access_after(1'b1);
      reg_write_word(REG_CTRL, CTRL_START);
      wait_core(60 + 7 * trial % 50);
    end

    // fresh traffic checks the array after the last reset
    stop_stream_source();
    wait_core(50);
    pulse_core_reset();
    wait_core(10);
    reg_expect(REG_IN_COUNT, 0, '1, "in-FIFO empty after core reset");
    reg_expect(REG_SAMPLES_IN, 0, '1, "samples in after core reset");
    si_gap_percent = 10;
    start_source(600, 32'h1357_9BDF);
    reg_write_word(REG_CTRL, CTRL_START);
    finish_source("after core resets");
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] previous;
    bit completed;
    int address;
    int kind;
    load_script("pass");
    release_resets();
    run_script();
    si_gap_percent = 20;
    so_ready_mode = READY_RANDOM;
    start_source(1 << 30, 32'h2468_ACE0);
    reg_write_word(REG_CTRL, CTRL_START);
    wait_core(100);
    abandon_on_reset = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      kind = trial % 3;
      address = 'h148 + (trial % 8);
      old_value = next_random();
      new_value = ~old_value ^ 32'h00F0_0F00;
      previous = ~new_value;
      prepare_addresses(address, old_value, previous);
      if (kind == 2)
        reg_write_word(REG_SEQ_START, 32'h0AA);
      fork
        begin
          case (kind)
            0: reg_access(1'b0, REG_ID, '0, value, completed);
            1: reg_access(1'b1, REG_PROGRAM + 16'(address), new_value, value, completed);
            default: reg_access(1'b1, REG_SEQ_START, 32'h155, value, completed);
          endcase
        end
        begin
          wait (reg_req);
          #(10.0 * trial);
          pulse_reg_reset();
        end
      join
      if (kind == 0 && completed && value !== ID_VALUE)
        error($sformatf("register reset trial %0d: ID reads %08h", trial, value));
      if (kind == 1)
        check_addresses(address, old_value, new_value, previous, $sformatf("register reset trial %0d", trial));
      if (kind == 2) begin
        reg_read_word(REG_SEQ_START, value);
        if (value !== 32'h0AA && value !== 32'h155)
          error($sformatf("register reset trial %0d: SEQ_START is %08h", trial, value));
      end
      first_access_after(1'b0);
    end
    abandon_on_reset = 1'b0;
    stop_stream_source();
    wait_outputs(2 * (si_transfers / 2) - 2, 20000, "stream across register resets");
    wait_core(200);
    if (so_received != 2 * (si_transfers / 2) - 2)
      error($sformatf("stream across register resets: %0d samples in, %0d out", si_transfers, so_received));
    reg_expect(REG_SAMPLES_IN, 32'(si_transfers), '1, "samples in across register resets");
    reg_expect(REG_SAMPLES_OUT, 32'(so_received), '1, "samples out across register resets");
    reg_expect(REG_STATUS, 0, 32'h18, "status after register resets");
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit completed;
    int activity;
    int choice;
    load_script("workload");
    load_fir();
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(next_random());
    release_resets();

    // random activity until the resets
    reg_write_word(REG_PROGRAM + 16'h1F0, 32'h0);
    load_script("pass");
    run_script();
    si_gap_percent = int'(next_random() % 60);
    so_ready_mode = READY_RANDOM;
    start_source(1 << 30, next_random());
    out_mode = OUT_DISCARD;
    abandon_on_reset = 1'b1;
    if (next_random() % 4 != 0)
      reg_write_word(REG_CTRL, CTRL_START);
    activity = 4 + int'(next_random() % 12);
    for (int i = 0; i < activity; i++) begin
      choice = int'(next_random() % 6);
      case (choice)
        0: reg_read_word(16'(next_random() % 11), value);
        1: reg_write_word(REG_BUFFER0 + 16'(next_random() % 1024), next_random());
        2: reg_write_word(REG_PROGRAM + 16'h180 + 16'(next_random() % 128), next_random());
        3: reg_write_word(REG_CTRL, next_random() & 32'h38);
        4: reg_read_word(REG_BUFFER1 + 16'(next_random() % 1024), value);
        default: wait_core(int'(next_random() % 300));
      endcase
    end
    fork
      reg_access(1'b1, REG_PROGRAM + 16'h1F0, 32'hFFFF_FFFF, value, completed);
      begin
        wait (reg_req);
        #(real'(next_random() % 400));
        stop_stream_source();
        pulse_both_resets();
      end
    join
    abandon_on_reset = 1'b0;

    // the first access right after both resets, then the reset values
    @(posedge reg_clk);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after both resets");
    reg_read_word(REG_PROGRAM + 16'h1F0, value);
    if (value !== 0 && value !== 32'hFFFF_FFFF)
      error($sformatf("program word written across both resets is %08h", value));
    reg_expect(REG_CTRL, 0, '1, "CTRL after both resets");
    reg_expect(REG_STATUS, 0, '1, "STATUS after both resets");
    for (logic [15:0] address = REG_IN_COUNT; address <= REG_STEALS; address++)
      reg_expect(address, 0, '1, "counter after both resets");
    if (si_ready !== 1'b1)
      error("si_ready low after both resets");

    // the whole workload afterwards
    so_ready_mode = READY_HIGH;
    si_gap_percent = 0;
    load_script("workload");
    run_script();
    run_fir(1'b0, 1'b0);
  endtask

  // standalone column, driven at its own ports beside the context run
  logic column_rst_n = 1'b0;
  logic column_wvalid = 1'b0;
  logic [8:0] column_waddr = '0;
  logic [31:0] column_wdata = '0;
  logic column_wready;
  logic column_switch = 1'b0;
  logic [6:0] column_switch_id = '0;
  logic column_run = 1'b0;
  logic column_busy;
  logic [63:0] column_west_in = '0;
  logic [63:0] column_east_in = '0;
  logic [63:0] column_east_out;
  logic [63:0] column_west_out;
  logic column_xb_wvalid;
  logic [63:0] column_xb_wdata;
  logic [cgra_pkg::COLUMN_SCAN_CHAINS-1:0] column_scan_out;

  cgra_column u_column (
    .core_clk(core_clk),
    .core_rst_n(column_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(column_scan_out),
    .win_w_in(column_west_in),
    .win_e_out(column_east_out),
    .win_e_in(column_east_in),
    .win_w_out(column_west_out),
    .xb_rvalid(1'b0),
    .xb_rdata('0),
    .xb_wvalid(column_xb_wvalid),
    .xb_wdata(column_xb_wdata),
    .ctx_wvalid(column_wvalid),
    .ctx_waddr(column_waddr),
    .ctx_wdata(column_wdata),
    .ctx_wready(column_wready),
    .ctx_switch(column_switch),
    .ctx_switch_id(column_switch_id),
    .ctl_run(column_run),
    .ctl_busy(column_busy)
  );

  // context words of the column runs, every field taken from a source that stays constant
  localparam logic [63:0] COLUMN_WEST_LANES = 64'h0088_0044_0022_0011;
  localparam logic [63:0] COLUMN_EAST_LANES = 64'hEF00_0900_0500_0300;

  function automatic logic [19:0] dpu_field(input logic [4:0] opa, input logic [4:0] opb, input logic [2:0] op,
                                            input bit drive_east, input bit drive_west, input logic [3:0] rf_address);
    return {rf_address, drive_west, drive_east, 1'b0, op, opb, opa};
  endfunction

  // the op of DPU 1 and the operand A select of DPU 3 straddle a word boundary, so each
  // word keeps its part within the allowed codes whatever version the other word has
  function automatic logic [127:0] make_context(input int id, input int tag);
    logic [127:0] value;
    logic [31:0] mix;
    mix = 32'(id) * 32'h9E37_79B9 ^ 32'(tag) * 32'h85EB_CA6B;
    value = '0;
    value[19:0] = dpu_field(5'(2 + tag % 4), 5'(6 + (tag / 4 + id) % 4), (tag % 2 == 1) ? 3'd3 : 3'd4,
                            mix[0], mix[1], mix[5:2]);
    value[39:20] = dpu_field(5'd1, 5'(2 + (id + tag) % 4), {mix[6], 2'b11}, mix[7], mix[8], mix[12:9]);
    value[59:40] = dpu_field(5'(6 + tag % 4), 5'd1, 3'(1 + (tag + id / 2) % 6), mix[13], mix[14], mix[18:15]);
    value[79:60] = dpu_field(5'(2 + (tag + id) % 8), (tag % 3 == 0) ? 5'd1 : 5'(6 + id % 4),
                             (tag % 2 == 1) ? 3'd4 : 3'd7, mix[19], mix[20], mix[24:21]);
    value[95:80] = 16'(id * 97 + tag * 331 + 5);
    value[99:96] = 4'(tag % 8);
    value[117:109] = 9'(mix[31:23]);
    value[121:118] = 4'(tag);
    value[122] = 1'b1;
    return value;
  endfunction

  bit column_select_unknown = 1'b0;

  function automatic longint column_operand(input logic [127:0] words, input logic [4:0] select);
    if (select == 5'd0 || select >= 5'd26)
      return 0;
    if (select == 5'd1)
      return longint'($signed(words[95:80]));
    if (select <= 5'd5)
      return longint'($signed(COLUMN_WEST_LANES[16 * (select - 2) +: 16]));
    if (select <= 5'd9)
      return longint'($signed(COLUMN_EAST_LANES[16 * (select - 6) +: 16]));
    if (select <= 5'd13)
      return 0;
    column_select_unknown = 1'b1;
    return 0;
  endfunction

  // output register of DPU d once a free-running context with group length 1 has settled
  function automatic logic [15:0] column_output(input logic [127:0] words, input int d);
    logic [19:0] field;
    longint a;
    longint b;
    longint acc;
    int shift;
    field = words[20 * d +: 20];
    a = column_operand(words, field[4:0]);
    b = column_operand(words, field[9:5]);
    case (field[12:10])
      3'd1, 3'd2: acc = a * b;
      3'd3: acc = a + b;
      3'd4: acc = a - b;
      3'd5: acc = a <<< b[3:0];
      3'd6: acc = a >>> b[3:0];
      3'd7: acc = a;
      default: acc = 0;
    endcase
    shift = int'(words[99:96]);
    if (shift > 0)
      acc = (acc + (longint'(1) <<< (shift - 1))) >>> shift;
    if (acc > 32767)
      acc = 32767;
    if (acc < -32768)
      acc = -32768;
    return 16'(acc);
  endfunction

  typedef struct packed {
    logic [63:0] east_out;
    logic [63:0] west_out;
    logic xb_wvalid;
    logic [63:0] xb_wdata;
  } column_view_t;

  function automatic column_view_t column_expected(input logic [127:0] words);
    column_view_t view;
    logic [63:0] outputs;
    for (int d = 0; d < 4; d++)
      outputs[16 * d +: 16] = column_output(words, d);
    for (int k = 0; k < 4; k++) begin
      view.east_out[16 * k +: 16] = words[20 * k + 14] ? outputs[16 * k +: 16] : COLUMN_WEST_LANES[16 * k +: 16];
      view.west_out[16 * k +: 16] = words[20 * k + 15] ? outputs[16 * k +: 16] : COLUMN_EAST_LANES[16 * k +: 16];
    end
    view.xb_wvalid = words[122];
    view.xb_wdata = words[122] ? outputs : '0;
    return view;
  endfunction

  // the column runs draw from their own generator, so that a run beside them keeps its own choices
  logic [31:0] column_random_state = 32'h3C6E_F372;

  function automatic logic [31:0] column_random();
    return source_step(column_random_state);
  endfunction

  // reference of the context memory, the write queue and the shadow load
  logic [31:0] model_memory[512];
  logic [31:0] model_previous[512];
  int model_writes[512];
  logic [127:0] model_shadow;
  logic [127:0] model_active;
  logic [6:0] model_load_id;
  longint model_switch = -100;
  longint queue_ready_cycle[$];
  logic [8:0] queue_write_address[$];
  logic [31:0] queue_write_data[$];
  longint column_now = 0;
  bit wready_seen[$];
  int column_writes = 0;
  int column_holds = 0;
  int column_switches = 0;
  int column_deepest = 0;
  int column_reads_new = 0;
  int column_reads_old = 0;

  function automatic bit model_busy(input longint at);
    return at >= model_switch + 2 && at <= model_switch + 8;
  endfunction

  // one column cycle, with the outputs compared and the inputs changed at the falling edge
  task automatic column_cycle(input bit write, input logic [8:0] address, input logic [31:0] data,
                              input bit switch_now, input logic [6:0] id);
    int occupancy;
    int word;
    bit reading;
    logic [8:0] read_address;
    bit perform;
    occupancy = 0;
    foreach (queue_ready_cycle[i])
      if (queue_ready_cycle[i] <= column_now)
        occupancy++;
    if (occupancy > 4)
      error($sformatf("column run: %0d writes queued, more than the sender rule allows", occupancy));
    if (occupancy > column_deepest)
      column_deepest = occupancy;

    word = int'(column_now - model_switch - 2);
    reading = word >= 0 && word <= 3;
    read_address = {model_load_id, 2'(word)};
    if (reading) begin
      if (model_writes[read_address] == 0)
        error($sformatf("column run: load reads context word %03h, which was never written", read_address));
      model_shadow[32 * word +: 32] = model_memory[read_address];
    end
    perform = occupancy > 0;
    if (perform && reading && queue_write_address[0] == read_address) begin
      perform = 1'b0;
      column_holds++;
    end

    @(negedge core_clk);
    column_wvalid = write;
    column_waddr = write ? address : 9'(column_random());
    column_wdata = write ? data : column_random();
    column_switch = switch_now;
    column_switch_id = switch_now ? id : 7'(column_random());
    wready_seen.push_back(column_wready);
    if (column_wready !== (occupancy <= 1))
      error($sformatf("column run: ctx_wready is %b in cycle %0d with %0d writes queued", column_wready,
                      column_now, occupancy));
    if (column_busy !== model_busy(column_now))
      error($sformatf("column run: ctl_busy is %b in cycle %0d, %0d cycles after the switch", column_busy,
                      column_now, column_now - model_switch));
    @(posedge core_clk);

    if (perform) begin
      model_previous[queue_write_address[0]] = model_memory[queue_write_address[0]];
      model_memory[queue_write_address[0]] = queue_write_data[0];
      model_writes[queue_write_address[0]]++;
      void'(queue_ready_cycle.pop_front());
      void'(queue_write_address.pop_front());
      void'(queue_write_data.pop_front());
    end
    if (column_now == model_switch + 7)
      model_active = model_shadow;
    if (write) begin
      queue_ready_cycle.push_back(column_now + 2);
      queue_write_address.push_back(address);
      queue_write_data.push_back(data);
      column_writes++;
    end
    if (switch_now) begin
      if (model_busy(column_now) || column_now <= model_switch + 7)
        error($sformatf("column run: switch in cycle %0d while the last one is in progress", column_now));
      model_switch = column_now;
      model_load_id = id;
      column_switches++;
    end
    column_now++;
  endtask

  task automatic column_idle(input int cycles);
    repeat (cycles)
      column_cycle(1'b0, '0, '0, 1'b0, '0);
  endtask

  // a sender that sees ctx_wready through `latency` registers
  function automatic bit sender_ready(input int latency);
    if (wready_seen.size() < latency)
      return 1'b0;
    return wready_seen[wready_seen.size() - latency];
  endfunction

  task automatic column_quiet();
    while (queue_ready_cycle.size() > 0 || column_now <= model_switch + 8)
      column_idle(1);
  endtask

  // the settled ports against the active context. Every word that a write
  // changed must also change what the ports show, or the case proves nothing.
  task automatic column_check_active(input string what);
    column_view_t view;
    column_view_t expected;
    column_view_t other_view;
    logic [127:0] other;
    logic [8:0] address;
    column_quiet();
    column_idle(12);
    @(negedge core_clk);
    view = {column_east_out, column_west_out, column_xb_wvalid, column_xb_wdata};
    expected = column_expected(model_active);
    if (!expected.xb_wvalid)
      expected.xb_wdata = column_xb_wdata;
    if (view !== expected)
      error($sformatf("%s: context %0d runs as %h, expected %h", what, model_load_id, view, expected));
    if (column_select_unknown)
      error($sformatf("%s: context %0d uses an operand select that has no known value", what, model_load_id));
    for (int w = 0; w < 4; w++) begin
      address = {model_load_id, 2'(w)};
      if (model_writes[address] < 2 || model_switch < 0)
        continue;
      other = model_active;
      if (model_memory[address] !== model_active[32 * w +: 32])
        other[32 * w +: 32] = model_memory[address];
      else
        other[32 * w +: 32] = model_previous[address];
      if (other != model_active) begin
        if (model_memory[address] !== model_active[32 * w +: 32])
          column_reads_old++;
        else
          column_reads_new++;
        other_view = column_expected(other);
        if (other_view == column_expected(model_active))
          error($sformatf("%s: word %0d of context %0d does not show at the ports", what, w, model_load_id));
      end
    end
    wready_seen.push_back(column_wready);
    column_now++;
    @(posedge core_clk);
  endtask

  // each rewrite of a word takes the next version of it, so that two versions of one word never look alike
  int word_tag[512];

  function automatic logic [31:0] fresh_word(input logic [8:0] address);
    logic [127:0] value;
    word_tag[address]++;
    value = make_context(int'(address[8:2]), word_tag[address]);
    return value[32 * address[1:0] +: 32];
  endfunction

  task automatic column_fill(input int id, input int tag);
    logic [127:0] value;
    int w;
    value = make_context(id, tag);
    for (int i = 0; i < 4; i++)
      word_tag[{7'(id), 2'(i)}] = tag;
    w = 0;
    while (w < 4) begin
      if (sender_ready(1)) begin
        column_cycle(1'b1, {7'(id), 2'(w)}, value[32 * w +: 32], 1'b0, '0);
        w++;
      end
      else begin
        column_idle(1);
      end
    end
  endtask

  task automatic column_switch_to(input int id, input string what);
    column_quiet();
    column_cycle(1'b0, '0, '0, 1'b1, 7'(id));
    column_check_active(what);
  endtask

  // writes from `offset` cycles after a switch to `id`, sent as the sender allows
  task automatic column_burst(input int id, input int offset, input int latency, input logic [8:0] addresses[$],
                              input logic [31:0] values[$], input string what);
    int start;
    int sent;
    column_quiet();
    start = offset < 0 ? -offset : 0;
    sent = 0;
    for (int r = 0; sent < addresses.size() || r <= start; r++) begin
      if (r >= start + offset && sent < addresses.size() && sender_ready(latency)) begin
        column_cycle(1'b1, addresses[sent], values[sent], r == start, 7'(id));
        sent++;
      end
      else begin
        column_cycle(1'b0, '0, '0, r == start, 7'(id));
      end
    end
    column_check_active(what);
  endtask

  task automatic column_reset(input bit check);
    @(negedge core_clk);
    column_rst_n = 1'b0;
    #(period_ns / 4.0);
    if (check && column_wready !== 1'b1)
      error("column run: ctx_wready falls before the reset pipeline register takes core_rst_n");
    repeat (2) @(negedge core_clk);
    if (column_wready !== 1'b0 || column_busy !== 1'b0 || column_xb_wvalid !== 1'b0)
      error("column run: ctx_wready, ctl_busy or xb_wvalid high during the column reset");
    repeat (4) @(negedge core_clk);
    column_rst_n = 1'b1;
    for (int c = 1; c <= 2; c++) begin
      @(negedge core_clk);
      if (column_wready !== (c == 2))
        error($sformatf("column run: ctx_wready is %b %0d cycles after core_rst_n rises", column_wready, c));
    end
    @(posedge core_clk);
    queue_ready_cycle.delete();
    queue_write_address.delete();
    queue_write_data.delete();
    wready_seen.delete();
    model_switch = -100;
    model_active = '0;
    model_load_id = '0;
  endtask

  task automatic test_column_ports();
    logic [8:0] addresses[$];
    logic [31:0] values[$];
    int codes[$];
    int x;
    int y;
    int latency;
    int offset;
    int used[$];
    for (int a = 0; a < 512; a++)
      model_writes[a] = 0;
    column_west_in = COLUMN_WEST_LANES;
    column_east_in = COLUMN_EAST_LANES;
    column_reset(1'b0);
    column_run = 1'b1;
    column_check_active("after reset");

    // every context in use starts from its own version 0
    for (int id = 1; id <= 40; id++)
      used.push_back(id);
    for (int id = 64; id <= 100; id++)
      used.push_back(id);
    foreach (used[i])
      column_fill(used[i], 0);
    column_switch_to(100, "filled context");

    // one write to each word of the loading context, from two cycles before the switch to
    // two cycles after its last read, followed at once by a write to another context
    for (int w = 0; w < 4; w++) begin
      for (int o = -2; o <= 6; o++) begin
        x = 1 + 9 * w + (o + 2);
        y = 64 + 9 * w + (o + 2);
        addresses.delete();
        values.delete();
        addresses.push_back({7'(x), 2'(w)});
        addresses.push_back({7'(y), 2'((w + o + 4) % 4)});
        foreach (addresses[i])
          values.push_back(fresh_word(addresses[i]));
        column_burst(x, o, 1, addresses, values, $sformatf("write to word %0d at %0d cycles from the switch", w, o));
      end
    end

    // Bursts meet the load on several words, with the sender seeing ctx_wready one to three
    // cycles late. Codes 0 to 3 are words of the loading context and 4 to 7 words of another.
    for (int b = 0; b < 16; b++) begin
      x = 37 + b % 4;
      y = 97 + (b + 1) % 4;
      case (b)
        0: begin codes = {0, 2, 4, 5, 6, 7, 1, 3}; offset = 0; latency = 3; end
        1: begin codes = {4, 0, 2, 5, 6, 7, 1, 3}; offset = -1; latency = 2; end
        2: begin codes = {1, 3, 4, 0, 5, 2, 6, 7}; offset = 1; latency = 1; end
        3: begin codes = {2, 6, 3, 0, 1, 4, 5, 2}; offset = 2; latency = 2; end
        default: begin
          codes.delete();
          for (int i = 0; i < 8; i++)
            codes.push_back(int'(column_random() % 8));
          offset = int'(column_random() % 7) - 3;
          latency = 1 + b % 3;
        end
      endcase
      addresses.delete();
      values.delete();
      foreach (codes[i]) begin
        addresses.push_back({7'(codes[i] < 4 ? x : y), 2'(codes[i] % 4)});
        values.push_back(fresh_word(addresses[i]));
      end
      column_burst(x, offset, latency, addresses, values, $sformatf("burst %0d", b));
    end

    // a rewrite of the active context stands only from the next switch to it
    column_switch_to(2, "context before its rewrite");
    addresses.delete();
    values.delete();
    for (int w = 0; w < 4; w++) begin
      addresses.push_back({7'd2, 2'(w)});
      values.push_back(fresh_word(addresses[w]));
    end
    column_burst(2, 30, 2, addresses, values, "rewrite of the active context");
    column_switch_to(2, "rewritten context");

    // a rewrite of the active context while another one loads
    foreach (addresses[w])
      values[w] = fresh_word(addresses[w]);
    column_burst(3, 0, 1, addresses, values, "rewrite of the context being left");
    column_switch_to(2, "context rewritten while another loaded");

    // every context once more, as the memory holds it now
    foreach (used[i])
      column_switch_to(used[i], $sformatf("context %0d at the end", used[i]));

    // a reset keeps the context memory and clears the active context
    column_reset(1'b1);
    column_check_active("after the second reset");
    column_switch_to(x, "context kept across the reset");

    $display("column_ports: %0d writes, %0d held, up to %0d queued, %0d switches, %0d words read new, %0d old",
             column_writes, column_holds, column_deepest, column_switches, column_reads_new, column_reads_old);
    if (column_holds < 12 || column_deepest < 3)
      error($sformatf("column run: only %0d writes held and %0d queued at most", column_holds, column_deepest));
  endtask

  initial begin
    errors = 0;
    out_mode = OUT_WORDS;
    so_ready_mode = READY_HIGH;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    si_valid = 1'b0;
    so_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    // runs
    case (test_name)
      "workload": test_workload();
      "window", "dpu", "sequencer": test_directed(test_name);
      "operands": begin
        test_directed(test_name);
        test_regfile();
      end
      "context": begin
        fork
          test_directed(test_name);
          test_column_ports();
        join
      end
      "backpressure": test_backpressure();
      "regport": test_regport();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "column_ports": test_column_ports();
      "regfile": test_regfile();
      default: error({"unknown test ", test_name});
    endcase
    wait_core(20);
    finish_test();
  end

endmodule
