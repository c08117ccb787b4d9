// clocks of the specification around the sample FIFO, with the scan controls low
module fifo_sync_env (
  input logic       clk,
  input logic       fe_clk,
  input logic       rst_n,
  input logic       fe_rst_n,
  input logic       smp_valid,
  input logic [3:0] smp_i,
  input logic [3:0] smp_q
);

  (* gclk *) logic step;

  logic       clk_last = 1'b0;
  logic       fe_clk_last = 1'b0;
  logic [1:0] clk_since_fe = 2'd2;
  logic       clk_rise;
  logic       fe_rise;
  logic       gold_sample_incoming;

  assign clk_rise = clk && !clk_last;
  assign fe_rise = fe_clk && !fe_clk_last;

  always_ff @(posedge step) begin
    clk_last <= clk;
    fe_clk_last <= fe_clk;
    if (fe_rise) begin
      clk_since_fe <= 2'(clk_rise);
    end else if (clk_rise && clk_since_fe != 2'd3) begin
      clk_since_fe <= clk_since_fe + 2'd1;
    end
  end

  // clk (8.0 or 8.695 ns) rises at least twice between two rises of fe_clk (61.09 ns)
  always_comb begin
    if (fe_rise) begin
      assume (clk_since_fe + 2'(clk_rise) >= 2'd2);
    end
  end

  miter u_miter (
    .in_clk                    (clk),
    .in_fe_clk                 (fe_clk),
    .in_rst_n                  (rst_n),
    .in_fe_rst_n               (fe_rst_n),
    .in_smp_valid              (smp_valid),
    .in_smp_i                  (smp_i),
    .in_smp_q                  (smp_q),
    .in_cmd_data               (32'd0),
    .in_cmd_valid              (1'b0),
    .in_res_ready              (1'b0),
    .in_scan_en                (1'b0),
    .in_scan_mode              (1'b0),
    .in_scan_in                (8'd0),
    .gold_sample_incoming      (gold_sample_incoming)
  );

  // a sample reaches the core side after a reset
  always_comb begin
    cover (gold_sample_incoming);
  end

endmodule
