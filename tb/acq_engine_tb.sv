`timescale 1ns / 1ps

module acq_engine_tb;

  localparam real FE_PERIOD = 61.09;
  localparam real RESET_MIN = 200.0;
  localparam int CASE_WORDS = 16384;
  localparam int SLICES = 4;
  localparam int PHASES = 512;
  localparam int GRID_WORDS = SLICES * PHASES;
  localparam logic [31:0] MAGIC = 32'h4143_5143;
  localparam logic [31:0] END_MARKER = 32'h454E_4443;

  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_LOAD_CODE = 4'h2;
  localparam logic [3:0] OP_START = 4'h3;
  localparam logic [3:0] OP_ABORT = 4'h4;
  localparam logic [3:0] OP_DUMP = 4'h5;
  localparam logic [3:0] OP_STATUS = 4'h6;

  localparam logic [3:0] KIND_PEAK = 4'h1;
  localparam logic [3:0] KIND_GRID = 4'h2;
  localparam logic [3:0] KIND_STATUS = 4'h3;
  localparam logic [3:0] KIND_ABORT_DONE = 4'h4;

  localparam logic [4:0] FRAMING = 5'b00001;
  localparam logic [4:0] REFUSED = 5'b00010;
  localparam logic [4:0] LATE = 5'b00100;
  localparam logic [4:0] OVERRUN = 5'b01000;
  localparam logic [4:0] FE_RESET = 5'b10000;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] ACCUMULATING = 3'd2;
  localparam logic [2:0] SEARCHING = 3'd3;
  localparam logic [2:0] SENDING = 3'd4;
  localparam logic [2:0] DUMPING = 3'd5;
  localparam logic [2:0] ABORT_PENDING = 3'd6;

  localparam logic [7:0] REG_CODE = 8'h00;
  localparam logic [7:0] REG_BASE = 8'h01;
  localparam logic [7:0] REG_DWELL = 8'h02;
  localparam logic [7:0] REG_FREQ0 = 8'h04;
  localparam logic [7:0] REG_PHASE0 = 8'h08;

  real clk_period = 8.695;
  string test_name = "workload";
  real watchdog_us = 5000.0;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [3:0] smp_i = 4'd0;
  logic [3:0] smp_q = 4'd0;
  logic [31:0] cmd_data = 32'd0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  acq_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  // checks and verdict
  int errors = 0;
  int checks = 0;

  bit verbose = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    if (verbose)
      $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic finish_bench();
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed in %s", errors, checks, test_name);
    $finish;
  endtask

  task automatic abandon(input string message);
    fail(message);
    finish_bench();
  endtask

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abandon($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
  end

  // random numbers
  logic [31:0] filler_state = 32'h2545_F491;
  logic [31:0] choice_state = 32'h9E37_79B9;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // an inout argument is avoided here because Verilator drops its write-back
  function automatic logic [31:0] choice();
    choice_state = xorshift(choice_state);
    return choice_state;
  endfunction

  function automatic logic [31:0] filler();
    filler_state = xorshift(filler_state);
    return filler_state;
  endfunction

  // sample source
  bit samples_on = 1'b0;
  int sample_period = 4;
  int sample_slot = 0;
  logic [31:0] next_count = 32'd0;
  int sure_count = 0;
  int maybe_count = 0;
  realtime release_time = -1.0e9;
  realtime capture_time = -1.0e9;
  bit capture_sure = 1'b0;
  logic [7:0] planned [logic [31:0]];

  always @(negedge fe_clk) begin
    logic [31:0] value;
    value = filler();
    if (samples_on && sample_slot == 0) begin
      if (planned.exists(next_count))
        value[7:0] = planned[next_count];
      smp_valid = 1'b1;
    end else begin
      smp_valid = 1'b0;
    end
    {smp_i, smp_q} = value[7:0];
    sample_slot = (sample_slot + 1 >= sample_period) ? 0 : sample_slot + 1;
  end

  // a sample close to a release counts as maybe taken
  always @(posedge fe_clk) begin
    if (smp_valid && rst_n && fe_rst_n) begin
      capture_time = $realtime;
      if ($realtime - release_time < 2.5 * FE_PERIOD) begin
        maybe_count++;
        capture_sure = 1'b0;
      end else begin
        sure_count++;
        capture_sure = 1'b1;
      end
      next_count++;
    end
  end

  // command stream
  logic [31:0] command_queue [$];
  bit command_offer = 1'b0;
  int commands_taken = 0;

  always @(negedge clk) begin
    if (command_offer && rst_n && command_queue.size() != 0) begin
      void'(command_queue.pop_front());
      commands_taken++;
    end
    if (command_queue.size() != 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = filler();
    end
    command_offer = cmd_valid && cmd_ready && rst_n;
  end

  // result stream and port rules
  logic [63:0] main_queue [$];
  int main_order [$];
  logic [63:0] status_queue [$];
  int status_order [$];
  int words_received = 0;
  int ready_mode = 0;
  int ready_limit = 0;
  bit core_up = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = 64'd0;
  int grid_words_seen = 0;

  function automatic string format_problem(input logic [63:0] word);
    if ($isunknown(word))
      return "unknown bits";
    case (word[63:60])
      KIND_PEAK: return "";
      KIND_GRID: return (word[57] || word[47:32] != 16'd0) ? "GRID bits 57 or 47:32 not zero" : "";
      KIND_STATUS: return (word[59:45] != 15'd0 || word[39] || word[35:32] != 4'd0) ? "STATUS unnamed bits not zero" : "";
      KIND_ABORT_DONE: return (word[59:33] != 27'd0) ? "ABORT_DONE unnamed bits not zero" : "";
      default: return "unknown kind";
    endcase
  endfunction

  realtime core_assert_time = 0.0;

  always @(negedge rst_n) begin
    core_up = 1'b0;
    hold_pending = 1'b0;
  end

  always @(negedge clk) begin
    string problem;
    logic [31:0] random_word;
    // the outputs are checked from 1 ns after an assertion, so the order of events at one time step does not matter
    if ((!rst_n && $realtime - core_assert_time >= 1.0) || (rst_n && !core_up)) begin
      if (res_valid !== 1'b0)
        fail("res_valid not low while the core is in reset");
      if (!rst_n && cmd_ready !== 1'b0)
        fail("cmd_ready not low while rst_n is asserted");
    end
    if (rst_n && core_up && cmd_ready !== 1'b1)
      fail("cmd_ready fell after the core came out of reset");
    if (rst_n && cmd_ready === 1'b1)
      core_up = 1'b1;
    if (hold_pending && rst_n && core_up && (res_valid !== 1'b1 || res_data !== hold_data))
      fail($sformatf("result word changed under res_ready low: %h then %b %h", hold_data, res_valid, res_data));

    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = 1'b0;
      2: begin
        random_word = filler();
        res_ready = random_word[9:8] != 2'b00;
      end
      default: res_ready = words_received < ready_limit;
    endcase

    if (rst_n && core_up && res_valid === 1'b1 && res_ready) begin
      problem = format_problem(res_data);
      if (problem != "")
        fail($sformatf("result word %h: %s", res_data, problem));
      if (res_data[63:60] == KIND_STATUS) begin
        status_queue.push_back(res_data);
        status_order.push_back(words_received);
      end else begin
        main_queue.push_back(res_data);
        main_order.push_back(words_received);
        if (res_data[63:60] == KIND_GRID)
          grid_words_seen++;
      end
      words_received++;
    end
    hold_pending = rst_n && core_up && res_valid === 1'b1 && !res_ready;
    hold_data = res_data;
  end

  // clock helpers
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fe_cycles(input int count);
    repeat (count) @(negedge fe_clk);
  endtask

  // command helpers
  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [19:0] operand);
    return {8'hA5, opcode, operand};
  endfunction

  task automatic send(input logic [31:0] word);
    command_queue.push_back(word);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    send(header(OP_WRITE_REG, {12'd0, address}));
    send(value);
  endtask

  task automatic send_start(input logic [31:0] start);
    send(header(OP_START, 20'd0));
    send(start);
  endtask

  task automatic send_abort();
    send(header(OP_ABORT, 20'd0));
  endtask

  task automatic send_dump();
    send(header(OP_DUMP, 20'd0));
  endtask

  task automatic send_status(input bit clear);
    send(header(OP_STATUS, {19'd0, clear}));
  endtask

  task automatic drain_commands();
    int waited = 0;
    while (command_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        abandon("command stream stalled");
    end
  endtask

  // result helpers
  task automatic next_main(output logic [63:0] word, input int timeout, input string what);
    int waited = 0;
    while (main_queue.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        abandon($sformatf("no result word for %s within %0d cycles", what, timeout));
    end
    word = main_queue.pop_front();
    void'(main_order.pop_front());
  endtask

  task automatic next_status(output logic [63:0] word, input int timeout, input string what);
    int waited = 0;
    while (status_queue.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        abandon($sformatf("no status word for %s within %0d cycles", what, timeout));
    end
    word = status_queue.pop_front();
    void'(status_order.pop_front());
  endtask

  task automatic read_status(input bit clear, output logic [4:0] flags, output logic [2:0] state,
                             output logic [31:0] count);
    logic [63:0] word;
    send_status(clear);
    next_status(word, 4000, "STATUS");
    flags = word[44:40];
    state = word[38:36];
    count = word[31:0];
  endtask

  task automatic expect_status(input bit clear, input logic [4:0] flags, input logic [2:0] state, input string where);
    logic [4:0] seen_flags;
    logic [2:0] seen_state;
    logic [31:0] count;
    read_status(clear, seen_flags, seen_state, count);
    check(seen_flags == flags && seen_state == state,
          $sformatf("%s: status flags %b state %0d, expected flags %b state %0d", where, seen_flags, seen_state, flags, state));
  endtask

  task automatic wait_state(input logic [2:0] target, input string where);
    logic [4:0] flags;
    logic [2:0] state;
    logic [31:0] count;
    int polls = 0;
    do begin
      read_status(1'b0, flags, state, count);
      polls++;
      if (main_queue.size() != 0 || polls > 4000)
        abandon($sformatf("%s: state %0d not seen", where, target));
    end while (state != target);
  endtask

  task automatic expect_quiet(input int span, input string where);
    logic [63:0] word;
    cycles(span);
    check(main_queue.size() == 0 && status_queue.size() == 0,
          $sformatf("%s: %0d unexpected result words, first %h", where, main_queue.size() + status_queue.size(),
                    main_queue.size() != 0 ? main_queue[0] : (status_queue.size() != 0 ? status_queue[0] : 64'd0)));
    main_queue.delete();
    main_order.delete();
    status_queue.delete();
    status_order.delete();
  endtask

  // case files
  logic [31:0] case_memory [CASE_WORDS];
  string case_name = "";
  int case_taps = 0;
  int first_taps = 0;
  int case_registers = 0;
  int case_packets = 0;
  int case_code_words = 0;
  int case_samples = 0;
  bit case_has_grid = 1'b0;
  bit case_refused = 1'b0;
  int offset_registers = 0;
  int offset_code = 0;
  int offset_samples = 0;
  int offset_peaks = 0;
  int offset_grid = 0;

  task automatic use_case(input string name);
    int end_offset;
    for (int i = 0; i < CASE_WORDS; i++)
      case_memory[i] = 32'd0;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    case_name = name;
    if (case_memory[0] != MAGIC)
      abandon($sformatf("case %s: file missing or not a case file", name));
    case_taps = case_memory[1];
    case_registers = case_memory[2];
    case_packets = case_memory[3];
    case_code_words = case_memory[4];
    case_samples = case_memory[5];
    case_has_grid = case_memory[6][0];
    case_refused = case_memory[7][0];
    offset_registers = 8;
    offset_code = offset_registers + 2 * case_registers;
    offset_samples = offset_code + case_code_words;
    offset_peaks = offset_samples + case_samples;
    offset_grid = offset_peaks + (case_refused ? 0 : 16);
    end_offset = offset_grid + (case_has_grid ? GRID_WORDS : 0);
    if (end_offset >= CASE_WORDS || case_memory[end_offset] != END_MARKER)
      abandon($sformatf("case %s: layout does not end with the end marker", name));
    if (first_taps == 0)
      first_taps = case_taps;
    if (case_taps != first_taps)
      abandon($sformatf("case %s was generated for TAPS %0d, others for %0d", name, case_taps, first_taps));
  endtask

  task automatic configure();
    for (int r = 0; r < case_registers; r++)
      write_reg(case_memory[offset_registers + 2 * r][7:0], case_memory[offset_registers + 2 * r + 1]);
    for (int w = 0; w < case_code_words; w++)
      send(case_memory[offset_code + w]);
    drain_commands();
  endtask

  function automatic logic [63:0] expected_peak(input int slice, input int rank, input logic [31:0] start);
    logic [31:0] phase;
    logic [31:0] value;
    phase = case_memory[offset_peaks + 4 * slice + 2 * rank];
    value = case_memory[offset_peaks + 4 * slice + 2 * rank + 1];
    return {KIND_PEAK, slice[1:0], rank[0], phase[8:0], rank == 0 ? start[15:0] : start[31:16], value};
  endfunction

  function automatic logic [63:0] expected_grid(input int index);
    logic [31:0] slice;
    logic [31:0] phase;
    slice = index / PHASES;
    phase = index % PHASES;
    return {KIND_GRID, slice[1:0], 1'b0, phase[8:0], 16'd0, case_memory[offset_grid + index]};
  endfunction

  function automatic int dwell_cycles();
    return int'((case_samples + 16) * 4.0 * FE_PERIOD / clk_period) + 4 * (case_taps + 600) + 3000;
  endfunction

  function automatic logic [31:0] below(input logic [31:0] value, input logic [31:0] margin);
    return value >= margin ? value - margin : 32'd0;
  endfunction

  // samples and counts
  task automatic wait_count(input logic [31:0] target);
    int waited = 0;
    while ($signed(next_count - target) < 0) begin
      @(negedge clk);
      waited++;
      if (waited > 200000)
        abandon("samples stopped");
    end
  endtask

  task automatic wait_grid_words(input int target, input string where);
    int waited = 0;
    while (grid_words_seen < target) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        abandon($sformatf("%s: grid words stopped at %0d", where, grid_words_seen));
    end
  endtask

  task automatic pause_samples();
    samples_on = 1'b0;
    fe_cycles(5);
    cycles(8);
  endtask

  task automatic resume_samples();
    samples_on = 1'b1;
  endtask

  // reads N with the input paused and takes it as the count of the next sample
  task automatic resync(output logic [31:0] count);
    logic [4:0] flags;
    logic [2:0] state;
    pause_samples();
    read_status(1'b0, flags, state, count);
    next_count = count;
    sure_count = 0;
    maybe_count = 0;
    resume_samples();
  endtask

  // compares N with the samples presented since base, the input paused
  task automatic check_count(input logic [31:0] base, input string where, output logic [31:0] count);
    logic [4:0] flags;
    logic [2:0] state;
    logic [31:0] low;
    logic [31:0] high;
    pause_samples();
    read_status(1'b0, flags, state, count);
    low = base + sure_count;
    high = low + maybe_count;
    check(count >= low && count <= high,
          $sformatf("%s: N %0d, expected %0d to %0d (%0d certain and %0d uncertain samples after %0d)",
                    where, count, low, high, sure_count, maybe_count, base));
    next_count = count;
    sure_count = 0;
    maybe_count = 0;
    resume_samples();
  endtask

  task automatic start_dwell(input int offset, output logic [31:0] start);
    start = next_count + offset;
    for (int n = 0; n < case_samples; n++)
      planned[start + n] = case_memory[offset_samples + n][7:0];
    send_start(start);
    drain_commands();
  endtask

  task automatic expect_peaks(input logic [31:0] start, input string where);
    logic [63:0] word;
    logic [63:0] expected;
    for (int k = 0; k < 2 * SLICES; k++) begin
      next_main(word, dwell_cycles(), $sformatf("%s peak %0d", where, k));
      expected = expected_peak(k / 2, k % 2, start);
      check(word === expected, $sformatf("%s: peak word %0d is %h, model %h", where, k, word, expected));
    end
  endtask

  task automatic expect_grid(input int first, input string where, output int matched);
    logic [63:0] word;
    logic [63:0] expected;
    int shown = 0;
    matched = 0;
    for (int index = first; index < GRID_WORDS; index++) begin
      next_main(word, 20000, $sformatf("%s grid word %0d", where, index));
      expected = expected_grid(index);
      if (word === expected)
        matched++;
      else if (shown < 8) begin
        shown++;
        fail($sformatf("%s: grid word %0d (slice %0d phase %0d) is %h, model %h", where, index,
                       index / PHASES, index % PHASES, word, expected));
      end
    end
    check(matched == GRID_WORDS - first, $sformatf("%s: %0d of %0d grid words match the model", where, matched,
                                                   GRID_WORDS - first));
  endtask

  task automatic dump_grid(input string where, output int matched);
    send_dump();
    drain_commands();
    expect_grid(0, where, matched);
  endtask

  task automatic run_dwell(input int offset, input string where, output logic [31:0] start);
    start_dwell(offset, start);
    expect_peaks(start, where);
  endtask

  // resets
  task automatic core_reset_state();
    next_count = 32'd0;
    sure_count = 0;
    maybe_count = 0;
    planned.delete();
    command_queue.delete();
    command_offer = 1'b0;
    main_queue.delete();
    main_order.delete();
    status_queue.delete();
    status_order.delete();
  endtask

  task automatic assert_resets(input bit core, input bit front);
    if (core) begin
      core_assert_time = $realtime;
      rst_n = 1'b0;
      core_reset_state();
    end
    if (front) begin
      fe_rst_n = 1'b0;
      if (!core && capture_sure && $realtime - capture_time < FE_PERIOD) begin
        sure_count--;
        maybe_count++;
        capture_sure = 1'b0;
      end
    end
  endtask

  task automatic release_resets(input bit core, input bit front);
    if (core)
      rst_n = 1'b1;
    if (front)
      fe_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic wait_core_up(input string where);
    int waited = 0;
    while (!core_up) begin
      @(negedge clk);
      waited++;
      if (waited > 12)
        abandon($sformatf("%s: cmd_ready not high within 12 cycles of the release", where));
    end
  endtask

  task automatic pulse_resets(input bit core, input bit front, input real length, input string where);
    assert_resets(core, front);
    #(length);
    release_resets(core, front);
    if (core)
      wait_core_up(where);
  endtask

  task automatic wait_capture();
    @(posedge fe_clk iff smp_valid === 1'b1);
  endtask

  task automatic power_on();
    samples_on = 1'b0;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(RESET_MIN + 0.3);
    release_resets(1'b1, 1'b1);
    wait_core_up("power-on reset");
    core_reset_state();
  endtask

  // abort-done word with N between two counts
  task automatic expect_abort_done(input bit cause, input logic [31:0] low, input logic [31:0] high, input string where);
    logic [63:0] word;
    next_main(word, 6000, where);
    check(word[63:60] == KIND_ABORT_DONE && word[32] == cause,
          $sformatf("%s: word %h, expected an abort-done word with cause %0d", where, word, cause));
    check(word[31:0] >= low && word[31:0] <= high,
          $sformatf("%s: abort-done N %0d outside %0d to %0d", where, word[31:0], low, high));
  endtask

  // sustained workload
  task automatic test_workload();
    logic [31:0] start;
    logic [31:0] count;
    logic [4:0] flags;
    logic [2:0] state;
    int matched;
    int hypotheses;
    power_on();
    use_case("workload");
    configure();
    resume_samples();
    resync(count);
    run_dwell(16, "workload dwell 1", start);
    run_dwell(12, "workload dwell 2", start);
    dump_grid("workload dump", matched);
    pause_samples();
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == IDLE,
          $sformatf("workload: status flags %b state %0d after the dwells, expected none and idle", flags, state));
    check(count == next_count,
          $sformatf("workload: N %0d, but %0d samples were presented", count, next_count));
    hypotheses = (flags[3] == 1'b0 && count == next_count) ? matched : 0;
    $display("FIGURE hypotheses %0d", hypotheses);
    expect_quiet(100, "workload end");
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] start;
    logic [31:0] count;
    logic [63:0] word;
    power_on();
    use_case("short");
    configure();
    resume_samples();
    resync(count);

    note("during a dwell, with a status word held by res_ready and a sample in the first cycle after release");
    start_dwell(12, start);
    wait_count(start + 20);
    ready_mode = 1;
    send_status(1'b0);
    drain_commands();
    cycles(20);
    check(res_valid === 1'b1, "reset during a dwell: held status word not presented");
    assert_resets(1'b1, 1'b0);
    #(300.0);
    send_status(1'b0);
    @(negedge fe_clk iff sample_slot == 0);
    #(2.0);
    release_resets(1'b1, 1'b0);
    wait_core_up("reset during a dwell");
    ready_mode = 0;
    next_status(word, 200, "first command after a core reset");
    check(word[44:40] == 5'd0 && word[38:36] == IDLE && word[31:0] <= 32'd1,
          $sformatf("first status after a core reset: %h, expected no flags, idle, N 0 or 1", word));
    cycles(dwell_cycles());
    check(main_queue.size() == 0 && status_queue.size() == 0, "words of the dwell cut by the core reset appeared");
    check_count(32'd0, "after a core reset in a dwell", count);

    note("the register reset values");
    use_case("defaults");
    configure();
    run_dwell(12, "reset values", start);

    note("N restarts from 0");
    pause_samples();
    pulse_resets(1'b1, 1'b0, 250.0, "reset with the input paused");
    cycles(40);
    read_status(1'b0, word[44:40], word[38:36], count);
    check(count == 32'd0, $sformatf("N is %0d after a core reset with no samples, expected 0", count));
    resume_samples();

    note("during a code load, resent from its header");
    use_case("short");
    for (int r = 0; r < case_registers; r++)
      write_reg(case_memory[offset_registers + 2 * r][7:0], case_memory[offset_registers + 2 * r + 1]);
    drain_commands();
    for (int w = 0; w < case_code_words; w++)
      send(case_memory[offset_code + w]);
    while (command_queue.size() > case_code_words - 60)
      @(negedge clk);
    #(1.5);
    assert_resets(1'b1, 1'b0);
    #(RESET_MIN + 20.0);
    for (int r = 0; r < case_registers; r++)
      write_reg(case_memory[offset_registers + 2 * r][7:0], case_memory[offset_registers + 2 * r + 1]);
    for (int w = 0; w < case_code_words; w++)
      send(case_memory[offset_code + w]);
    release_resets(1'b1, 1'b0);
    wait_core_up("reset during a code load");
    drain_commands();
    check_count(32'd0, "after a core reset in a code load", count);
    expect_status(1'b0, 5'd0, IDLE, "code load resent after a core reset");
    run_dwell(12, "code load resent after a core reset", start);
    expect_quiet(100, "core reset end");
  endtask

  // front-end reset alone in mid-traffic
  task automatic test_reset_fe();
    logic [31:0] start;
    logic [31:0] count;
    logic [31:0] earlier;
    logic [63:0] word;
    logic [4:0] flags;
    logic [2:0] state;
    int matched;
    power_on();
    use_case("tmboc_wrap");
    configure();
    resume_samples();
    resync(count);
    run_dwell(12, "front-end reset, first dwell", start);

    note("during a dwell, as a sample crosses the FIFO, with a sample in the first cycle after release");
    start_dwell(12, start);
    wait_count(start + 30);
    wait_capture();
    earlier = next_count;
    #(2.0 * clk_period + 0.4);
    assert_resets(1'b0, 1'b1);
    #(250.0);
    @(negedge fe_clk iff sample_slot == 0);
    #(2.0);
    release_resets(1'b0, 1'b1);
    expect_abort_done(1'b1, below(earlier, 2), next_count, "front-end reset in a dwell");
    check_count(count, "after a front-end reset in a dwell", count);
    check(count > earlier, "N did not keep running through a front-end reset");
    expect_status(1'b1, FE_RESET, IDLE, "front-end reset in a dwell");
    expect_status(1'b0, 5'd0, IDLE, "flags cleared");
    expect_quiet(dwell_cycles(), "front-end reset in a dwell");
    run_dwell(12, "dwell after a front-end reset", start);

    note("during a dump: no effect");
    ready_mode = 2;
    send_dump();
    drain_commands();
    wait_grid_words(grid_words_seen + 300, "front-end reset in a dump");
    pulse_resets(1'b0, 1'b1, 400.0, "front-end reset in a dump");
    expect_grid(0, "front-end reset in a dump", matched);
    ready_mode = 0;
    expect_status(1'b0, 5'd0, IDLE, "front-end reset in a dump");
    resync(count);

    note("while the peaks wait for res_ready: no effect");
    ready_mode = 1;
    start_dwell(12, start);
    cycles(dwell_cycles());
    pulse_resets(1'b0, 1'b1, RESET_MIN, "front-end reset under unsent peaks");
    cycles(100);
    ready_mode = 0;
    expect_peaks(start, "front-end reset under unsent peaks");
    expect_status(1'b0, 5'd0, IDLE, "front-end reset under unsent peaks");
    resync(count);

    note("while waiting for the first sample");
    resync(count);
    send_start(next_count + 400);
    drain_commands();
    cycles(50);
    earlier = next_count;
    expect_status(1'b0, 5'd0, WAITING, "waiting for the first sample");
    pulse_resets(1'b0, 1'b1, RESET_MIN, "front-end reset while waiting");
    expect_abort_done(1'b1, below(earlier, 2), next_count, "front-end reset while waiting");
    expect_status(1'b1, FE_RESET, IDLE, "front-end reset while waiting");

    note("while idle: no effect");
    pulse_resets(1'b0, 1'b1, RESET_MIN, "front-end reset while idle");
    cycles(200);
    expect_status(1'b0, 5'd0, IDLE, "front-end reset while idle");
    resync(count);
    run_dwell(12, "dwell after the front-end resets", start);
    expect_quiet(100, "front-end reset end");
  endtask

  // minimum-length resets over the crossing of one sample
  task automatic test_reset_sweep();
    real offsets [] = '{-4.3, 0.6, 4.9, 9.3, 13.6, 18.0, 22.3, 26.6, 31.0, 39.7, 52.7, 91.6, 152.7, 213.8};
    logic [31:0] start;
    logic [31:0] count;
    logic [31:0] base;
    logic [31:0] low;
    logic [63:0] word;
    int activity;
    bit core;
    bit front;
    bit aborted;
    string where;
    power_on();
    use_case("defaults");
    configure();
    resume_samples();
    resync(base);
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      front = kind != 0;
      for (int j = 0; j < offsets.size(); j++) begin
        where = $sformatf("%s reset at %0.1f ns", kind == 0 ? "core" : (kind == 1 ? "front-end" : "both"), offsets[j]);
        note(where);
        activity = (j + kind + int'(choice()[2:0])) % 5;
        aborted = activity != 2;
        if (activity == 0) begin
          start_dwell(12, start);
          wait_count(start + 4);
        end else if (activity == 1 && core) begin
          for (int w = 0; w < case_code_words; w++)
            send(case_memory[offset_code + w]);
          cycles(20 + int'(choice()[5:0]));
        end else if (activity == 1) begin
          send_start(next_count + 300);
          drain_commands();
        end else if (activity == 3) begin
          start_dwell(12, start);
          wait_count(start + case_samples);
          cycles(int'(choice()[7:0]));
        end else if (activity == 4) begin
          start_dwell(12, start);
          wait_count(start + case_samples);
          wait_state(SEARCHING, where);
        end
        low = next_count;
        wait_capture();
        #(offsets[j] + 2.0 * FE_PERIOD);
        pulse_resets(core, front, RESET_MIN, where);
        if (core) begin
          cycles(1500);
          check(main_queue.size() == 0, $sformatf("%s: words of the reset dwell appeared", where));
          check_count(32'd0, where, count);
          expect_status(1'b0, 5'd0, IDLE, where);
          configure();
        end else begin
          if (aborted)
            expect_abort_done(1'b1, below(low, 2), next_count, where);
          check_count(base, where, count);
          expect_status(1'b1, aborted ? FE_RESET : 5'd0, IDLE, where);
        end
        run_dwell(12, where, start);
        resync(base);
      end
    end
    expect_quiet(100, "reset sweep end");
  endtask

  // commands refused while busy
  task automatic test_busy();
    logic [31:0] start;
    logic [31:0] count;
    logic [4:0] flags;
    logic [2:0] state;
    logic [63:0] word;
    int matched;
    power_on();
    use_case("tmboc_wrap");
    configure();
    resume_samples();
    resync(count);

    note("every packet that changes something, during a dwell");
    start_dwell(12, start);
    wait_count(start + 10);
    write_reg(REG_FREQ0, 32'h1234_5678);
    write_reg(REG_DWELL, 32'h0000_0000);
    write_reg(REG_BASE, 32'h0000_0001);
    send(header(OP_LOAD_CODE, {2'd0, 9'd7, 9'd0}));
    send(header(OP_ABORT, 20'd0));
    send(header(OP_START, 20'd0));
    send(header(OP_DUMP, 20'd0));
    send(32'hFFFF_FFFF);
    send(32'h0000_0000);
    send(header(OP_STATUS, 20'd1));
    send(32'h1234_5678);
    send(header(OP_WRITE_REG, 20'd0));
    send_start(next_count + 40);
    send_dump();
    drain_commands();
    read_status(1'b0, flags, state, count);
    check(flags == REFUSED && (state == ACCUMULATING || state == WAITING),
          $sformatf("commands in a dwell: status flags %b state %0d, expected REFUSED and accumulating", flags, state));
    expect_peaks(start, "commands refused in a dwell");
    expect_quiet(2 * dwell_cycles(), "commands refused in a dwell");
    expect_status(1'b1, REFUSED, IDLE, "commands refused in a dwell");
    dump_grid("grid after refused commands", matched);
    run_dwell(12, "configuration kept through refused commands", start);

    note("START behind a DUMP under long backpressure");
    ready_mode = 1;
    send_dump();
    send_start(next_count + 30);
    send_status(1'b0);
    drain_commands();
    for (int k = 0; k < 3; k++) begin
      cycles(1000);
      send_start(next_count + 30);
      drain_commands();
    end
    ready_mode = 0;
    expect_grid(0, "dump under backpressure", matched);
    next_status(word, 100, "status in a dump");
    check(word[44:40] == REFUSED && word[38:36] == DUMPING,
          $sformatf("status during a dump: %h, expected REFUSED and dumping", word));
    expect_quiet(dwell_cycles(), "START behind a DUMP");
    expect_status(1'b1, REFUSED, IDLE, "START behind a DUMP");

    note("START while the last grid word waits");
    ready_mode = 3;
    ready_limit = words_received + GRID_WORDS - 1;
    send_dump();
    drain_commands();
    while (words_received < ready_limit)
      @(negedge clk);
    cycles(500);
    send_start(next_count + 30);
    drain_commands();
    cycles(500);
    ready_mode = 0;
    expect_grid(0, "dump with its last word held", matched);
    expect_status(1'b1, REFUSED, IDLE, "START before the last grid word");
    expect_quiet(dwell_cycles(), "START before the last grid word");
    run_dwell(12, "START after the dump", start);
    expect_status(1'b0, 5'd0, IDLE, "busy end");
    expect_quiet(100, "busy end");
  endtask

  // ABORT in every phase
  task automatic test_abort();
    logic [31:0] start;
    logic [31:0] count;
    logic [31:0] earlier;
    logic [63:0] word;
    logic [4:0] flags;
    logic [2:0] state;
    int matched;
    int first;
    int dump_base;
    int status_position;
    power_on();
    use_case("tmboc_wrap");
    configure();
    resume_samples();
    resync(count);

    note("idle");
    earlier = next_count;
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, below(earlier, 2), next_count, "ABORT while idle");
    expect_status(1'b0, 5'd0, IDLE, "ABORT while idle");

    note("a second ABORT while the abort-done word waits in the output buffer");
    ready_mode = 1;
    send_abort();
    drain_commands();
    cycles(10);
    send_abort();
    drain_commands();
    cycles(10);
    ready_mode = 0;
    expect_abort_done(1'b0, 32'd0, next_count, "two ABORT under backpressure");
    expect_quiet(100, "two ABORT under backpressure");

    note("accumulation");
    start_dwell(12, start);
    wait_count(start + 30);
    earlier = next_count;
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, below(earlier, 2), next_count, "ABORT in accumulation");
    expect_quiet(dwell_cycles(), "ABORT in accumulation");
    expect_status(1'b0, 5'd0, IDLE, "ABORT in accumulation");

    note("second peak search");
    start_dwell(12, start);
    wait_count(start + case_samples);
    wait_state(SEARCHING, "ABORT in the second peak search");
    earlier = next_count;
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, below(earlier, 2), next_count, "ABORT in the second peak search");
    expect_quiet(3000, "ABORT in the second peak search");
    expect_status(1'b0, 5'd0, IDLE, "ABORT in the second peak search");
    run_dwell(12, "dwell after an ABORT in the second peak search", start);

    note("reports held by res_ready, with a second ABORT and a START before the abort-done word");
    ready_mode = 1;
    start_dwell(12, start);
    cycles(dwell_cycles());
    send_abort();
    send_abort();
    send_start(next_count + 30);
    send_status(1'b0);
    drain_commands();
    cycles(50);
    ready_mode = 0;
    for (int k = 0; k < 2; k++) begin
      next_main(word, 200, "peak words in the output buffer");
      check(word === expected_peak(0, k, start),
            $sformatf("ABORT in reports: buffered word %0d is %h, model %h", k, word, expected_peak(0, k, start)));
    end
    cycles(20);
    status_position = status_order.size() != 0 ? status_order[0] : -1;
    check(main_order.size() != 0 && status_position >= 0 && status_position < main_order[0],
          "ABORT in reports: the status word did not come ahead of the abort-done word");
    expect_abort_done(1'b0, 32'd0, next_count, "ABORT in reports");
    next_status(word, 100, "status in abort");
    check(word[44:40] == REFUSED && word[38:36] == ABORT_PENDING,
          $sformatf("status behind an ABORT in reports: %h, expected REFUSED and abort pending", word));
    expect_quiet(dwell_cycles(), "ABORT in reports");
    expect_status(1'b1, REFUSED, IDLE, "ABORT in reports");

    note("dump, with two grid words in the output buffer");
    ready_mode = 2;
    dump_base = grid_words_seen;
    send_dump();
    drain_commands();
    wait_grid_words(dump_base + 1000, "ABORT in a dump");
    ready_mode = 1;
    cycles(30);
    first = grid_words_seen - dump_base - main_queue.size();
    for (int k = 0; main_queue.size() != 0; k++) begin
      word = main_queue.pop_front();
      void'(main_order.pop_front());
      check(word === expected_grid(first + k), $sformatf("dump before ABORT: word %h, model %h", word, expected_grid(first + k)));
    end
    first = grid_words_seen - dump_base;
    send_abort();
    drain_commands();
    cycles(30);
    ready_mode = 0;
    for (int k = 0; k < 2; k++) begin
      next_main(word, 200, "grid words in the output buffer");
      check(word === expected_grid(first + k),
            $sformatf("ABORT in a dump: buffered word %0d is %h, model %h", k, word, expected_grid(first + k)));
    end
    expect_abort_done(1'b0, 32'd0, next_count, "ABORT in a dump");
    expect_quiet(3000, "ABORT in a dump");
    expect_status(1'b0, 5'd0, IDLE, "ABORT in a dump");

    note("waiting for a distant first sample, just inside the window");
    send_start(next_count + 32'h7FFF_FF00);
    drain_commands();
    expect_status(1'b0, 5'd0, WAITING, "START 2^31 - 256 ahead");
    earlier = next_count;
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, below(earlier, 2), next_count, "ABORT while waiting");
    expect_status(1'b0, 5'd0, IDLE, "ABORT while waiting");

    run_dwell(12, "dwell after the aborts", start);
    dump_grid("grid after the aborts", matched);
    expect_quiet(100, "abort end");
  endtask

  // code kinds, lengths, bases and the code wrap
  task automatic test_codes();
    string names [] = '{"cboc_long", "tmboc", "cboc_wrap", "tmboc_wrap"};
    logic [31:0] start;
    logic [31:0] count;
    int matched;
    power_on();
    resume_samples();
    foreach (names[k]) begin
      use_case(names[k]);
      configure();
      resync(count);
      run_dwell(12, names[k], start);
      dump_grid(names[k], matched);
    end

    note("base not below four times the code length");
    use_case("base_invalid");
    configure();
    send_start(next_count + 30);
    drain_commands();
    expect_status(1'b1, REFUSED, IDLE, "START with BASE at 4L");
    expect_quiet(dwell_cycles(), "START with BASE at 4L");
    expect_status(1'b0, 5'd0, IDLE, "codes end");
  endtask

  // coherent saturation and rounding
  task automatic test_arith();
    string names [] = '{"saturation", "rounding", "shift15"};
    logic [31:0] start;
    logic [31:0] count;
    int matched;
    power_on();
    resume_samples();
    foreach (names[k]) begin
      use_case(names[k]);
      configure();
      resync(count);
      run_dwell(12, names[k], start);
      dump_grid(names[k], matched);
    end
    expect_status(1'b0, 5'd0, IDLE, "arithmetic end");
    expect_quiet(100, "arithmetic end");
  endtask

  // first-sample alignment and the start count
  task automatic test_align();
    string names [] = '{"short", "tmboc_wrap", "cboc_wrap", "short"};
    logic [31:0] start;
    logic [31:0] count;
    logic [31:0] target;
    logic [4:0] flags;
    logic [2:0] state;
    power_on();
    use_case("short");
    configure();
    resume_samples();
    resync(count);

    note("each position within a block");
    for (int k = 0; k < 7; k++) begin
      int position;
      int offset;
      position = (k * 7 + 3) % case_taps;
      if (k == 6)
        position = case_taps - 1;
      offset = 12 + ((position - int'((next_count + 12) % case_taps)) + case_taps) % case_taps;
      run_dwell(offset, $sformatf("start at block position %0d", position), start);
    end

    note("as close as the margin allows");
    run_dwell(9, "start 9 samples ahead", start);

    note("back to back with other Doppler and code settings");
    foreach (names[k]) begin
      use_case(names[k]);
      configure();
      run_dwell(10, $sformatf("back-to-back %s", names[k]), start);
    end

    note("counts that have passed");
    send_start(next_count - 3);
    drain_commands();
    read_status(1'b1, flags, state, count);
    check(flags[2] == 1'b1 && state == IDLE, $sformatf("START three samples late: flags %b state %0d", flags, state));
    send_start(next_count - 32'd5000);
    drain_commands();
    read_status(1'b1, flags, state, count);
    check(flags[2] == 1'b1 && state == IDLE, $sformatf("START 5000 samples late: flags %b state %0d", flags, state));
    send_start(next_count + 32'h8000_0100);
    drain_commands();
    read_status(1'b1, flags, state, count);
    check(flags[2] == 1'b1 && state == IDLE, $sformatf("START 2^31 + 256 ahead: flags %b state %0d", flags, state));
    expect_quiet(dwell_cycles(), "late starts");
    expect_status(1'b0, 5'd0, IDLE, "late starts");

    note("the edges of the window, with N held still");
    resync(count);
    pause_samples();
    send_start(count + 32'h8000_0000);
    drain_commands();
    read_status(1'b1, flags, state, count);
    check(flags == LATE && state == IDLE, $sformatf("START 2^31 ahead: flags %b state %0d, expected LATE", flags, state));
    send_start(count - 32'd1);
    drain_commands();
    read_status(1'b1, flags, state, count);
    check(flags == LATE && state == IDLE, $sformatf("START one sample behind N: flags %b state %0d, expected LATE", flags, state));
    send_start(count + 32'h7FFF_FFFF);
    drain_commands();
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == WAITING,
          $sformatf("START 2^31 - 1 ahead: flags %b state %0d, expected waiting", flags, state));
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, count, count, "ABORT of a START 2^31 - 1 ahead");

    note("a START at N itself takes the next sample");
    start_dwell(0, start);
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == WAITING && count == start,
          $sformatf("START at N: flags %b state %0d N %0d, expected waiting at %0d", flags, state, count, start));
    resume_samples();
    expect_peaks(start, "START at N");

    note("still waits a little ahead of a count that was late");
    run_dwell(40, "start after the late ones", start);
    expect_quiet(100, "alignment end");
  endtask

  // first and second peak
  task automatic test_peaks();
    string names [] = '{"halfway", "second"};
    logic [31:0] start;
    logic [31:0] count;
    power_on();
    resume_samples();
    foreach (names[k]) begin
      use_case(names[k]);
      configure();
      resync(count);
      run_dwell(12, names[k], start);
    end
    expect_status(1'b0, 5'd0, IDLE, "peaks end");
    expect_quiet(100, "peaks end");
  endtask

  // status word, flags, state and framing
  task automatic test_status();
    logic [31:0] start;
    logic [31:0] count;
    logic [63:0] word;
    logic [4:0] flags;
    logic [2:0] state;
    logic [2:0] last_state;
    bit seen [8];
    int matched;
    int position;
    power_on();
    cycles(20);
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == IDLE && count == 32'd0,
          $sformatf("status after reset: flags %b state %0d N %0d, expected none, idle, 0", flags, state, count));

    note("framing");
    send(32'h1234_5678);
    expect_status(1'b1, FRAMING, IDLE, "word without the marker");
    send(32'hA500_0000);
    expect_status(1'b1, FRAMING, IDLE, "opcode 0");
    send(32'hA570_0000);
    expect_status(1'b1, FRAMING, IDLE, "opcode 7");
    send(32'hA5F1_2345);
    expect_status(1'b1, FRAMING, IDLE, "opcode 15");
    send(32'h5A60_0000);
    expect_status(1'b1, FRAMING, IDLE, "marker 0x5A");
    expect_status(1'b0, 5'd0, IDLE, "framing flag cleared");

    note("unnamed header bits and data words that look like headers");
    write_reg(REG_PHASE0, header(OP_DUMP, 20'd0));
    write_reg(8'h03, header(OP_ABORT, 20'd0));
    send(32'hA56F_FFFE);
    next_status(word, 200, "STATUS with unnamed bits");
    check(word[44:40] == 5'd0 && word[38:36] == IDLE, $sformatf("STATUS with unnamed bits: %h", word));
    send(32'hA54F_FFFF);
    drain_commands();
    expect_abort_done(1'b0, 32'd0, 32'd0, "ABORT with unnamed bits");
    expect_quiet(100, "data words that look like headers");

    note("a second STATUS while the first is unsent");
    ready_mode = 1;
    send_status(1'b0);
    drain_commands();
    cycles(10);
    send_status(1'b1);
    drain_commands();
    cycles(10);
    ready_mode = 0;
    next_status(word, 100, "first of two STATUS");
    check(word[44:40] == 5'd0, $sformatf("first of two STATUS: %h", word));
    expect_quiet(50, "second STATUS refused");
    expect_status(1'b1, REFUSED, IDLE, "second STATUS refused");
    expect_status(1'b0, 5'd0, IDLE, "clear of the refusal");

    note("states of a dwell");
    use_case("tmboc_wrap");
    configure();
    resume_samples();
    resync(count);
    start_dwell(250, start);
    expect_status(1'b0, 5'd0, WAITING, "waiting for S");
    foreach (seen[k])
      seen[k] = 1'b0;
    last_state = WAITING;
    while (main_queue.size() == 0) begin
      read_status(1'b0, flags, state, count);
      check(state == last_state || state == last_state + 3'd1 || (state == IDLE && last_state >= SEARCHING),
            $sformatf("state went from %0d to %0d in a dwell", last_state, state));
      seen[state] = 1'b1;
      last_state = state;
      cycles(2);
    end
    check(seen[WAITING] && seen[ACCUMULATING] && seen[SEARCHING],
          $sformatf("states seen in a dwell: waiting %0d accumulating %0d searching %0d",
                    seen[WAITING], seen[ACCUMULATING], seen[SEARCHING]));
    expect_peaks(start, "dwell polled by STATUS");

    note("sending, with the status word ahead of the remaining peaks");
    ready_mode = 1;
    start_dwell(12, start);
    cycles(dwell_cycles());
    send_status(1'b0);
    drain_commands();
    cycles(10);
    position = words_received;
    ready_mode = 0;
    while (words_received < position + 2 * SLICES + 1)
      cycles(1);
    check(status_order.size() == 1 && status_order[0] == position + 2,
          $sformatf("status under unsent peaks arrived as word %0d of the burst, expected word 2",
                    status_order.size() != 0 ? status_order[0] - position : -1));
    expect_peaks(start, "peaks around a status word");
    next_status(word, 10, "status among the peaks");
    check(word[38:36] == SENDING, $sformatf("status under unsent peaks: %h, expected state 4", word));

    note("dumping");
    ready_mode = 1;
    send_dump();
    drain_commands();
    cycles(10);
    send_status(1'b0);
    drain_commands();
    cycles(10);
    ready_mode = 0;
    next_status(word, 100, "status in a dump");
    check(word[38:36] == DUMPING && word[44:40] == 5'd0, $sformatf("status in a dump: %h, expected dumping", word));
    expect_grid(0, "dump polled by STATUS", matched);

    note("abort pending, status ahead of the abort-done word");
    ready_mode = 1;
    send_abort();
    drain_commands();
    cycles(10);
    send_status(1'b0);
    drain_commands();
    cycles(10);
    position = words_received;
    ready_mode = 0;
    next_status(word, 100, "status while an abort is pending");
    check(word[38:36] == ABORT_PENDING, $sformatf("status while an abort is pending: %h, expected state 6", word));
    expect_abort_done(1'b0, 32'd0, next_count, "ABORT under backpressure");

    note("late and overrun");
    send_start(next_count - 3);
    drain_commands();
    read_status(1'b0, flags, state, count);
    check(flags[2] == 1'b1, $sformatf("late START: flags %b", flags));
    use_case("second");
    configure();
    start_dwell(12, start);
    wait_count(start + case_taps + 4);
    sample_period = 1;
    fe_cycles(150);
    sample_period = 4;
    for (int k = 0; k < 2 * SLICES; k++) begin
      next_main(word, dwell_cycles(), "peaks of the overrun dwell");
      check(word[63:57] == {KIND_PEAK, k[2:1], k[0]}, $sformatf("overrun dwell: word %0d is %h", k, word));
    end
    read_status(1'b1, flags, state, count);
    check(flags[3] == 1'b1 && state == IDLE, $sformatf("overrun: flags %b state %0d, expected OVERRUN", flags, state));
    resync(count);
    run_dwell(12, "dwell after an overrun", start);
    pause_samples();
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == IDLE && count == next_count,
          $sformatf("status at the end: flags %b state %0d N %0d, expected none, idle, N %0d", flags, state, count, next_count));
    expect_quiet(100, "status end");
  endtask

  // a dwell at the full sample rate straight after a core reset that cut an evaluation
  task automatic test_restart();
    logic [31:0] start;
    logic [31:0] count;
    logic [4:0] flags;
    logic [2:0] state;
    power_on();
    use_case("short");
    configure();
    resume_samples();
    resync(count);

    note("core reset in the evaluation of a block, with the input paused");
    start_dwell(12, start);
    wait_count(start + case_taps);
    cycles(case_taps + 200);
    samples_on = 1'b0;
    pulse_resets(1'b1, 1'b0, RESET_MIN, "core reset in an evaluation");

    note("one-block dwell of the reset values, one sample in every fe_clk cycle");
    use_case("defaults");
    configure();
    sample_period = 1;
    start_dwell(4, start);
    resume_samples();
    expect_peaks(start, "one-block dwell at the full sample rate after a core reset");
    pause_samples();
    sample_period = 4;
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == IDLE && count == next_count,
          $sformatf("restart: status flags %b state %0d N %0d, expected none, idle, N %0d", flags, state, count, next_count));

    note("the same dwell at the nominal rate");
    resume_samples();
    run_dwell(12, "one-block dwell at the nominal rate", start);
    expect_quiet(100, "restart end");
  endtask

  // START refused until code is loaded after each core reset
  task automatic test_no_code();
    logic [31:0] start;
    logic [31:0] count;
    logic [4:0] flags;
    logic [2:0] state;
    power_on();
    resume_samples();
    resync(count);

    note("START before any LOAD_CODE after power-up");
    use_case("no_code");
    check(case_refused && case_code_words == 0, "case no_code: the model does not refuse its START");
    configure();
    send_start(next_count + 30);
    drain_commands();
    expect_status(1'b1, REFUSED, IDLE, "START before any LOAD_CODE after power-up");
    send_start(next_count - 3);
    drain_commands();
    expect_status(1'b1, REFUSED, IDLE, "passed START before any LOAD_CODE");
    expect_quiet(dwell_cycles() + 3000, "START before any LOAD_CODE");

    note("LOAD_CODE refused while an abort-done word waits, then START");
    use_case("short");
    ready_mode = 1;
    send_abort();
    drain_commands();
    cycles(10);
    for (int w = 0; w < case_code_words; w++)
      send(case_memory[offset_code + w]);
    drain_commands();
    cycles(10);
    ready_mode = 0;
    expect_abort_done(1'b0, 32'd0, next_count, "ABORT ahead of a refused LOAD_CODE");
    expect_status(1'b1, REFUSED, IDLE, "LOAD_CODE while an abort-done word waits");
    send_start(next_count + 30);
    drain_commands();
    expect_status(1'b1, REFUSED, IDLE, "START after a refused LOAD_CODE");
    expect_quiet(dwell_cycles(), "START after a refused LOAD_CODE");

    note("code loaded, the same START accepted");
    configure();
    run_dwell(12, "first dwell after the code load", start);
    expect_status(1'b0, 5'd0, IDLE, "first dwell after the code load");

    note("START in the first cycle after a later core reset");
    assert_resets(1'b1, 1'b0);
    #(RESET_MIN);
    send_start(32'd40);
    release_resets(1'b1, 1'b0);
    wait_core_up("START queued in a core reset");
    drain_commands();
    expect_status(1'b1, REFUSED, IDLE, "START in the first cycle after a core reset");
    expect_quiet(dwell_cycles(), "START in the first cycle after a core reset");
    check_count(32'd0, "after the core reset", count);

    note("LOAD_CODE in the first cycle after a core reset, START straight behind it");
    use_case("defaults");
    pause_samples();
    assert_resets(1'b1, 1'b0);
    #(RESET_MIN);
    for (int w = 0; w < case_code_words; w++)
      send(case_memory[offset_code + w]);
    start = 32'd12;
    for (int n = 0; n < case_samples; n++)
      planned[start + n] = case_memory[offset_samples + n][7:0];
    send_start(start);
    release_resets(1'b1, 1'b0);
    wait_core_up("LOAD_CODE in the first cycle after a core reset");
    drain_commands();
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == WAITING && count == 32'd0,
          $sformatf("START behind the first LOAD_CODE: flags %b state %0d N %0d, expected waiting at 0", flags, state, count));
    resume_samples();
    expect_peaks(start, "START behind the first LOAD_CODE after a core reset");

    note("one code word is enough to accept a START");
    pulse_resets(1'b1, 1'b0, RESET_MIN, "core reset before a one-word load");
    send(header(OP_LOAD_CODE, {2'd0, 9'd0, 9'd5}));
    send(case_memory[offset_code + 6]);
    send_start(32'h7FFF_0000);
    drain_commands();
    expect_status(1'b0, 5'd0, WAITING, "START after a one-word LOAD_CODE");
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, 32'd0, next_count, "ABORT after a one-word LOAD_CODE");
    expect_status(1'b0, 5'd0, IDLE, "no code end");
    expect_quiet(100, "no code end");
  endtask

  // a dwell started while fe_rst_n is held waits for its first sample
  task automatic test_fe_start();
    logic [31:0] start;
    logic [31:0] count;
    logic [31:0] base;
    logic [31:0] earlier;
    logic [4:0] flags;
    logic [2:0] state;
    power_on();
    use_case("short");
    configure();
    resume_samples();
    resync(base);

    note("START in a held front-end reset, release, then the dwell");
    pause_samples();
    assert_resets(1'b0, 1'b1);
    cycles(20);
    start_dwell(12, start);
    expect_quiet(3000, "START in a held front-end reset");
    read_status(1'b0, flags, state, count);
    check(flags == 5'd0 && state == WAITING && count == next_count,
          $sformatf("START in a held front-end reset: flags %b state %0d N %0d, expected none, waiting, N %0d",
                    flags, state, count, next_count));
    release_resets(1'b0, 1'b1);
    fe_cycles(4);
    resume_samples();
    expect_peaks(start, "dwell started in a front-end reset");
    check_count(base, "after a dwell started in a front-end reset", count);
    expect_status(1'b0, 5'd0, IDLE, "dwell started in a front-end reset");

    note("core reset and front-end reset together, core released first");
    pause_samples();
    assert_resets(1'b1, 1'b1);
    #(RESET_MIN);
    release_resets(1'b1, 1'b0);
    wait_core_up("core reset released in a front-end reset");
    configure();
    start_dwell(12, start);
    expect_quiet(1000, "START with only the core reset released");
    expect_status(1'b0, 5'd0, WAITING, "START with only the core reset released");
    release_resets(1'b0, 1'b1);
    fe_cycles(4);
    resume_samples();
    expect_peaks(start, "dwell started before the front-end release");
    expect_status(1'b0, 5'd0, IDLE, "dwell started before the front-end release");

    note("held, released, then asserted again while waiting");
    pause_samples();
    assert_resets(1'b0, 1'b1);
    cycles(20);
    earlier = next_count;
    send_start(next_count + 400);
    drain_commands();
    cycles(50);
    release_resets(1'b0, 1'b1);
    fe_cycles(4);
    resume_samples();
    cycles(50);
    expect_status(1'b0, 5'd0, WAITING, "released front-end reset, waiting");
    pulse_resets(1'b0, 1'b1, RESET_MIN, "front-end reset after the release");
    expect_abort_done(1'b1, earlier, next_count, "front-end reset after the release, waiting");
    expect_status(1'b1, FE_RESET, IDLE, "front-end reset after the release, waiting");
    resync(count);

    note("held, released, then asserted again while accumulating");
    pause_samples();
    assert_resets(1'b0, 1'b1);
    cycles(20);
    start_dwell(12, start);
    release_resets(1'b0, 1'b1);
    fe_cycles(4);
    resume_samples();
    wait_count(start + case_taps + 6);
    earlier = next_count;
    expect_status(1'b0, 5'd0, ACCUMULATING, "released front-end reset, accumulating");
    pulse_resets(1'b0, 1'b1, RESET_MIN, "front-end reset in accumulation");
    expect_abort_done(1'b1, below(earlier, 2), next_count, "front-end reset after the release, accumulating");
    expect_status(1'b1, FE_RESET, IDLE, "front-end reset after the release, accumulating");
    resync(count);

    note("ABORT of a dwell that waits in a held front-end reset");
    pause_samples();
    assert_resets(1'b0, 1'b1);
    cycles(20);
    earlier = next_count;
    send_start(next_count + 12);
    drain_commands();
    cycles(5000);
    expect_status(1'b0, 5'd0, WAITING, "long front-end reset after the START");
    send_abort();
    drain_commands();
    expect_abort_done(1'b0, earlier, earlier, "ABORT in a held front-end reset");
    expect_status(1'b0, 5'd0, IDLE, "ABORT in a held front-end reset");
    release_resets(1'b0, 1'b1);
    fe_cycles(4);
    resume_samples();

    note("front-end reset asserted just after the START");
    resync(count);
    earlier = next_count;
    send_start(next_count + 400);
    drain_commands();
    cycles(2);
    pulse_resets(1'b0, 1'b1, RESET_MIN, "front-end reset just after the START");
    expect_abort_done(1'b1, below(earlier, 2), next_count, "front-end reset just after the START");
    expect_status(1'b1, FE_RESET, IDLE, "front-end reset just after the START");
    resync(count);
    run_dwell(12, "dwell after the front-end resets", start);
    expect_status(1'b0, 5'd0, IDLE, "front-end start end");
    expect_quiet(100, "front-end start end");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_fe": test_reset_fe();
      "reset_sweep": test_reset_sweep();
      "busy": test_busy();
      "abort": test_abort();
      "codes": test_codes();
      "arith": test_arith();
      "align": test_align();
      "peaks": test_peaks();
      "status": test_status();
      "restart": test_restart();
      "no_code": test_no_code();
      "fe_start": test_fe_start();
      default: abandon($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d checks, %0d words received, %0d samples counted", test_name, checks, words_received, next_count);
    finish_bench();
  end

endmodule
