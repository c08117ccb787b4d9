`timescale 1ns / 1ps

module reset_x_tb;

  localparam real FE_PERIOD = 61.09;
  localparam real RESET_LENGTH = 200.0;

  localparam logic [3:0] WRITE_REG = 4'h1;
  localparam logic [3:0] LOAD_CODE = 4'h2;
  localparam logic [3:0] START = 4'h3;
  localparam logic [3:0] ABORT = 4'h4;
  localparam logic [3:0] DUMP = 4'h5;
  localparam logic [3:0] STATUS = 4'h6;

  // every input and register starts unknown
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n;
  logic fe_rst_n;
  logic smp_valid;
  logic [3:0] smp_i;
  logic [3:0] smp_q;
  logic [31:0] cmd_data;
  logic cmd_valid;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_valid;
  logic res_ready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  acq_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_rst_n  (fe_rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // the core period of the grade, +period_ns as the bench takes it
  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      $display("reset_x: +period_ns is missing");
      $fatal(1);
    end
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(FE_PERIOD / 2) fe_clk = ~fe_clk;
  end

  // samples in one fe_clk cycle in four, unknown data between them
  bit sampling = 1'b0;
  int slot = 0;
  int presented = 0;

  always @(negedge fe_clk) begin
    if (sampling) begin
      smp_valid = slot == 0;
      {smp_i, smp_q} = slot == 0 ? 8'($urandom) : 8'bx;
      presented += slot == 0;
      slot = (slot + 1) % 4;
    end
  end

  // command stream, unknown data while no word is offered
  logic [31:0] commands [$];
  bit commanding = 1'b0;
  bit taken = 1'b0;

  always @(posedge clk) begin
    taken = cmd_valid === 1'b1 && cmd_ready === 1'b1;
  end

  always @(negedge clk) begin
    if (commanding) begin
      if (taken) begin
        void'(commands.pop_front());
      end
      taken = 1'b0;
      cmd_valid = commands.size() != 0;
      cmd_data = cmd_valid ? commands[0] : 32'bx;
    end
  end

  task automatic send(input logic [3:0] opcode, input logic [19:0] operand);
    commands.push_back({8'hA5, opcode, operand});
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    send(WRITE_REG, {12'd0, address});
    commands.push_back(value);
  endtask

  task automatic drain;
    while (commands.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // result stream with random backpressure
  bit accepting = 1'b0;
  int holding = 0;
  int words = 0;
  int kinds [16];

  always @(negedge clk) begin
    if (accepting) begin
      res_ready = holding == 0 && $urandom_range(3) != 0;
      holding = holding > 0 ? holding - 1 : 0;
    end
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      words++;
      if (!$isunknown(res_data[63:60])) begin
        kinds[res_data[63:60]]++;
      end
      if (res_data[63:60] !== 4'h2) begin
        $display("word %0.1f ns %h", $realtime, res_data);
      end
    end
  end

  // control outputs in every cycle from 1 ns after the first reset assertion
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  realtime first_check = 0.0;

  always @(negedge clk) begin
    if (checking) begin
      if (checked == 0) begin
        first_check = $realtime;
      end
      checked++;
      if ($isunknown(cmd_ready) || $isunknown(res_valid) || $isunknown(scan_out)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("reset_x: %0.1f ns cmd_ready %b res_valid %b scan_out %b", $realtime, cmd_ready, res_valid,
                   scan_out);
        end
      end
    end
  end

  // cmd_ready rises within a few cycles of each release
  int releases = 0;
  int ready_seen = 0;

  task automatic wait_ready;
    int waited = 0;
    releases++;
    while (cmd_ready !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_ready === 1'b1) begin
      ready_seen++;
    end else begin
      $display("reset_x: cmd_ready still %b 40 cycles after release %0d", cmd_ready, releases);
    end
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  initial begin
    wait_ns(20.0);

    // both resets at their minimum length
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    smp_valid = 1'b0;
    cmd_valid = 1'b0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    wait_ns(1.0);
    checking = 1'b1;
    wait_ns(RESET_LENGTH - 1.0);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    sampling = 1'b1;
    commanding = 1'b1;
    accepting = 1'b1;
    wait_ready();

    // configuration, a code load, a framing error, status and an abort while idle
    write_reg(8'h00, 32'h0000_005F);
    write_reg(8'h01, 32'd5);
    write_reg(8'h02, 32'h0000_0000);
    for (int slice = 0; slice < 4; slice++) begin
      write_reg(8'h04 + 8'(slice), $urandom);
      write_reg(8'h08 + 8'(slice), $urandom);
    end
    send(LOAD_CODE, {2'd0, 9'd2, 9'd0});
    repeat (3) commands.push_back($urandom);
    commands.push_back(32'h1234_5678);
    send(STATUS, 20'd1);
    send(ABORT, 20'd0);
    drain();
    repeat (40) @(negedge clk);

    // a dump of the unwritten grid under backpressure, cut by an abort
    send(DUMP, 20'd0);
    drain();
    repeat (60) @(negedge clk);
    holding = 30;
    repeat (60) @(negedge clk);
    send(STATUS, 20'd0);
    send(ABORT, 20'd0);
    drain();
    repeat (100) @(negedge clk);

    // a dwell of one block, ended by the front-end reset while it evaluates
    send(START, 20'd0);
    commands.push_back(32'(presented + 12));
    drain();
    wait_ns(11000.0);
    fe_rst_n = 1'b0;
    wait_ns(RESET_LENGTH);
    fe_rst_n = 1'b1;
    wait_ns(1000.0);
    send(STATUS, 20'd1);
    drain();
    repeat (40) @(negedge clk);

    // the core reset alone in a dump with res_ready low
    send(DUMP, 20'd0);
    drain();
    repeat (30) @(negedge clk);
    holding = 40;
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    wait_ns(RESET_LENGTH);
    rst_n = 1'b1;
    wait_ready();

    // traffic in the first cycles after the release
    write_reg(8'h02, 32'h0001_1001);
    send(STATUS, 20'd0);
    send(ABORT, 20'd0);
    drain();
    repeat (200) @(negedge clk);

    $display("reset_x: %0d cycles checked from %0.1f to %0.1f ns, %0d with an unknown control output", checked,
             first_check, $realtime, unknown);
    $display("reset_x: %0d result words (%0d status, %0d abort-done, %0d grid), cmd_ready up after %0d of %0d releases",
             words, kinds[3], kinds[4], kinds[2], ready_seen, releases);
    if (unknown == 0 && checked > 1000 && words > 0 && kinds[3] > 0 && kinds[4] > 0 && kinds[2] > 0 &&
        ready_seen == releases) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

  initial begin
    #100_000;
    $display("reset_x: watchdog at 100 us");
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
