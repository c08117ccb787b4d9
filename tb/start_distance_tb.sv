`timescale 1ns / 1ps

// START decisions against the sample count, from doc/interface.rst (Busy and
// refusals): a START whose S - N modulo 2^32 is 2^31 or more is refused with
// LATE and leaves the engine idle; any other waits in state 1. The count N is
// held still while each START is decided (no sample is presented), so the
// outcome does not depend on when the decision meets a sample. The bench
// walks N through values whose low 16 bits lie below, at and above 2^15 and
// next to 2^16, and at each one sends a START at distances that cross the
// edges of both 16-bit halves. It drives acq_engine through its ports only.
module start_distance_tb;

  localparam real FE_PERIOD = 61.09;
  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [3:0] OP_LOAD_CODE = 4'h2;
  localparam logic [3:0] OP_START = 4'h3;
  localparam logic [3:0] OP_ABORT = 4'h4;
  localparam logic [3:0] OP_STATUS = 4'h6;
  localparam logic [3:0] KIND_STATUS = 4'h3;
  localparam logic [3:0] KIND_ABORT_DONE = 4'h4;
  localparam logic [4:0] LATE = 5'b00100;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;

  // counts at which the STARTs are sent, in rising order
  localparam int POINTS = 8;
  localparam logic [31:0] COUNTS [POINTS] = '{
    32'h0000_0000, 32'h0000_05D4, 32'h0000_7FFF, 32'h0000_8000,
    32'h0000_8001, 32'h0000_C35A, 32'h0000_FFFF, 32'h0001_0001
  };

  // distances S - N: both sides of 2^31, and low halves that do and do not
  // take a borrow from the high half for every low half of N
  localparam int DISTANCES = 24;
  localparam logic [31:0] DISTANCE [DISTANCES] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_7FFF, 32'h0000_8000,
    32'h0000_8001, 32'h0000_FFFF, 32'h0001_0000, 32'h0001_8000,
    32'h3C5A_A5C3, 32'h7FFF_0000, 32'h7FFF_7FFF, 32'h7FFF_8000,
    32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001, 32'h8000_7FFF,
    32'h8000_8000, 32'h8000_FFFF, 32'hC3A5_5A3C, 32'hFFFF_0000,
    32'hFFFF_7FFF, 32'hFFFF_8000, 32'hFFFF_8001, 32'hFFFF_FFFF
  };

  real clk_period = 8.695;
  string test_name = "distance";
  real watchdog_us = 8000.0;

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
  logic res_ready = 1'b1;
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

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  int errors = 0;
  int checks = 0;
  int starts = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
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

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  // every result word is taken at once and kept in arrival order
  logic [63:0] received [$];

  always @(posedge clk) begin
    if (res_valid && res_ready)
      received.push_back(res_data);
  end

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [19:0] operand);
    return {MARKER, opcode, operand};
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send(input logic [31:0] word);
    @(negedge clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
  endtask

  task automatic next_word(output logic [63:0] word, input string where);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (received.size() == 0) begin
      fail($sformatf("%s: no result word within 400 cycles", where));
      word = '0;
    end else begin
      word = received.pop_front();
    end
  endtask

  task automatic read_status(output logic [4:0] flags, output logic [2:0] state, output logic [31:0] count,
                             input string where);
    logic [63:0] word;
    send(header(OP_STATUS, 20'h00001));
    next_word(word, where);
    check(word[63:60] == KIND_STATUS, $sformatf("%s: word %h, expected a status word", where, word));
    flags = word[44:40];
    state = word[38:36];
    count = word[31:0];
  endtask

  // one sample in every fe_clk cycle, then the input paused and N read back
  task automatic present(input int unsigned n, input logic [31:0] expected);
    logic [4:0] flags;
    logic [2:0] state;
    logic [31:0] count;
    for (int unsigned k = 0; k < n; k++) begin
      @(negedge fe_clk);
      smp_valid = 1'b1;
      smp_i = 4'(k);
      smp_q = 4'(k >> 4);
    end
    @(negedge fe_clk);
    smp_valid = 1'b0;
    cycles(40);
    read_status(flags, state, count, $sformatf("N after %0d samples", expected));
    check(flags == 5'd0 && state == IDLE && count == expected,
          $sformatf("status after the samples: flags %b state %0d N %h, expected no flag, idle, N %h",
                    flags, state, count, expected));
  endtask

  task automatic try_start(input logic [31:0] count, input logic [31:0] distance);
    logic [63:0] word;
    logic [4:0] flags;
    logic [2:0] state;
    logic [31:0] seen;
    logic [31:0] start;
    string where;
    start = count + distance;
    where = $sformatf("START %h at N %h (S - N = %h)", start, count, distance);
    starts++;
    send(header(OP_START, 20'h00000));
    send(start);
    cycles(12);
    read_status(flags, state, seen, where);
    if (distance[31]) begin
      check(flags == LATE && state == IDLE && seen == count,
            $sformatf("%s: flags %b state %0d N %h, expected LATE, idle", where, flags, state, seen));
    end else begin
      check(flags == 5'd0 && state == WAITING && seen == count,
            $sformatf("%s: flags %b state %0d N %h, expected waiting", where, flags, state, seen));
    end
    // a START that waits, as expected or not, is ended, so that the next
    // one finds the engine idle
    if (state != IDLE) begin
      send(header(OP_ABORT, 20'h00000));
      next_word(word, $sformatf("ABORT of %s", where));
      check(word[63:60] == KIND_ABORT_DONE && word[32] == 1'b0 && word[31:0] == count,
            $sformatf("ABORT of %s: word %h, expected an abort-done word with cause 0 and N %h", where, word, count));
    end
    cycles(4);
    check(received.size() == 0, $sformatf("%s: %0d result words more than expected", where, received.size()));
    received.delete();
  endtask

  initial begin
    logic [31:0] count;
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "distance") begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end

    // both resets held for 300 ns, then released apart from the clock edges
    #300.3;
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!cmd_ready && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      check(cmd_ready === 1'b1, "cmd_ready did not rise after the reset release");
    end
    repeat (8) @(posedge fe_clk);

    // one code word, so that a START is not refused for a missing code
    send(header(OP_LOAD_CODE, 20'h00000));
    send(32'h5A5A_C3C3);
    cycles(8);

    count = 32'd0;
    foreach (COUNTS[p]) begin
      present(COUNTS[p] - count, COUNTS[p]);
      count = COUNTS[p];
      foreach (DISTANCE[d])
        try_start(count, DISTANCE[d]);
    end

    $display("%s: %0d checks, %0d STARTs, N %h at the end", test_name, checks, starts, count);
    finish_bench();
  end

endmodule
