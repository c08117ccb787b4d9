`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_valid;

  int length [CHAINS];
  int invert [CHAINS];
  longint unsigned state [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int cycles;

  // shift mode: the chains take SCD, the clock gates are open and the resets bypass their synchronizers
  acq_engine dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .fe_clk    (fe_clk),
    .fe_rst_n  (1'b1),
    .smp_valid (1'b0),
    .smp_i     (4'd0),
    .smp_q     (4'd0),
    .cmd_data  (32'd0),
    .cmd_valid (1'b0),
    .cmd_ready (cmd_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) fe_clk = ~fe_clk;

  // xorshift64, one stream a chain
  function automatic bit next_bit(int chain);
    longint unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    state[chain] = value;
    return value[40];
  endfunction

  initial begin
    string name;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: no +cycles");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan_shift: no +length%0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        invert[chain] = 0;
      end
      state[chain] = 64'h9E37_79B9_7F4A_7C15 * longint'(chain + 1) ^ 64'h0123_4567_89AB_CDEF;
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Clocks rise at 25 ns into each period. After n rising edges, bit k of a chain of length L is at
    // scan_out once n - k = L, and scan_in changes between edges.
    for (int n = 0; n < cycles; n++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][n - length[chain]] ^ invert[chain][0])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = n;
            end
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][n];
      end
      #(PERIOD - 10);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d compared %0d wrong %0d first %0d", chain, length[chain],
               compared[chain], wrong[chain], first_wrong[chain]);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
