// the tracker of slice 2 and its mutant side by side, read by any environment that
// keeps the contract: every output that is read must agree
module second_peak_env (
  input logic        clk,
  input logic        rst_n,
  input logic        dwell_load,
  input logic        update,
  input logic [8:0]  update_phase,
  input logic [23:0] update_value,
  input logic        search_start,
  input logic        cancel,
  input logic [23:0] read_value,
  input logic        read_done,
  input logic        read_peaks
);

  logic        gold_search_read;
  logic [8:0]  gold_search_addr;
  logic        gold_search_done;
  logic [8:0]  gold_peak1_phase;
  logic [23:0] gold_peak1_value;
  logic [8:0]  gold_peak2_phase;
  logic [23:0] gold_peak2_value;
  logic        gate_search_read;
  logic [8:0]  gate_search_addr;
  logic        gate_search_done;
  logic [8:0]  gate_peak1_phase;
  logic [23:0] gate_peak1_value;
  logic [8:0]  gate_peak2_phase;
  logic [23:0] gate_peak2_value;
  logic        searching;

  peak_tracker_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .dwell_load   (dwell_load),
    .update       (update),
    .update_phase (update_phase),
    .update_value (update_value),
    .search_start (search_start),
    .cancel       (cancel),
    .search_read  (gold_search_read),
    .search_addr  (gold_search_addr),
    .read_value   (read_value),
    .search_done  (gold_search_done),
    .peak1_phase  (gold_peak1_phase),
    .peak1_value  (gold_peak1_value),
    .peak2_phase  (gold_peak2_phase),
    .peak2_value  (gold_peak2_value)
  );

  peak_tracker_gate u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .dwell_load   (dwell_load),
    .update       (update),
    .update_phase (update_phase),
    .update_value (update_value),
    .search_start (search_start),
    .cancel       (cancel),
    .search_read  (gate_search_read),
    .search_addr  (gate_search_addr),
    .read_value   (read_value),
    .search_done  (gate_search_done),
    .peak1_phase  (gate_peak1_phase),
    .peak1_value  (gate_peak1_value),
    .peak2_phase  (gate_peak2_phase),
    .peak2_value  (gate_peak2_value)
  );

  second_peak_contract #(
    .CHECK (1'b0)
  ) u_contract (
    .clk          (clk),
    .rst_n        (rst_n),
    .dwell_load   (dwell_load),
    .update       (update),
    .search_start (search_start),
    .cancel       (cancel),
    .search_read  (gold_search_read),
    .search_done  (gold_search_done),
    .read_done    (read_done),
    .read_peaks   (read_peaks),
    .searching    (searching)
  );

  // the mutant's own candidate after an abort is reachable
  always @* begin
    cover (searching && cancel && gold_search_read);
    cover (gold_search_done != gate_search_done);
    cover (gold_peak2_value != gate_peak2_value);
  end

  always @* begin
    assert (gold_search_read == gate_search_read);
    assert (gold_search_addr == gate_search_addr);
    assert (gold_peak1_phase == gate_peak1_phase);
    assert (gold_peak1_value == gate_peak1_value);
    if (read_done)
      assert (gold_search_done == gate_search_done);
    if (read_peaks) begin
      assert (gold_peak2_phase == gate_peak2_phase);
      assert (gold_peak2_value == gate_peak2_value);
    end
  end

endmodule
