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
  logic        gold_read_pending;
  logic [8:0]  gold_read_phase;
  logic        gold_candidate_valid;
  logic [8:0]  gold_candidate_phase;
  logic        gold_peak2_found;
  logic        gate_search_read;
  logic [8:0]  gate_search_addr;
  logic        gate_search_done;
  logic [8:0]  gate_peak1_phase;
  logic [23:0] gate_peak1_value;
  logic [8:0]  gate_peak2_phase;
  logic [23:0] gate_peak2_value;
  logic        gate_read_pending;
  logic [8:0]  gate_read_phase;
  logic        gate_candidate_valid;
  logic [8:0]  gate_candidate_phase;
  logic        gate_peak2_found;
  logic        searching;

  peak_tracker_gold u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .dwell_load      (dwell_load),
    .update          (update),
    .update_phase    (update_phase),
    .update_value    (update_value),
    .search_start    (search_start),
    .cancel          (cancel),
    .search_read     (gold_search_read),
    .search_addr     (gold_search_addr),
    .read_value      (read_value),
    .search_done     (gold_search_done),
    .peak1_phase     (gold_peak1_phase),
    .peak1_value     (gold_peak1_value),
    .peak2_phase     (gold_peak2_phase),
    .peak2_value     (gold_peak2_value),
    .read_pending    (gold_read_pending),
    .read_phase      (gold_read_phase),
    .candidate_valid (gold_candidate_valid),
    .candidate_phase (gold_candidate_phase),
    .peak2_found     (gold_peak2_found)
  );

  peak_tracker_gate u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .dwell_load      (dwell_load),
    .update          (update),
    .update_phase    (update_phase),
    .update_value    (update_value),
    .search_start    (search_start),
    .cancel          (cancel),
    .search_read     (gate_search_read),
    .search_addr     (gate_search_addr),
    .read_value      (read_value),
    .search_done     (gate_search_done),
    .peak1_phase     (gate_peak1_phase),
    .peak1_value     (gate_peak1_value),
    .peak2_phase     (gate_peak2_phase),
    .peak2_value     (gate_peak2_value),
    .read_pending    (gate_read_pending),
    .read_phase      (gate_read_phase),
    .candidate_valid (gate_candidate_valid),
    .candidate_phase (gate_candidate_phase),
    .peak2_found     (gate_peak2_found)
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
    cover (gold_peak2_value != gate_peak2_value);
  end

  // what the reader sees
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

  // the two trackers differ only in the candidate after an abort and what it changes
  always @* begin
    assert (gold_read_pending == gate_read_pending);
    assert (gold_read_phase == gate_read_phase);
    assert (gold_candidate_phase == gate_candidate_phase);
    if (searching) begin
      assert (gold_candidate_valid == gate_candidate_valid);
      assert (gold_peak2_found == gate_peak2_found);
      assert (gold_search_done == gate_search_done);
    end
    if (searching && gold_peak2_found) begin
      assert (gold_peak2_phase == gate_peak2_phase);
      assert (gold_peak2_value == gate_peak2_value);
    end
  end

  // a search reads phases 0 to 511 in order and takes each as a candidate two cycles later
  always @* begin
    if (searching) begin
      if (gold_search_read && !gold_read_pending)
        assert (gold_search_addr == 9'd0 && !gold_candidate_valid);
      if (gold_search_read && gold_read_pending && !gold_candidate_valid)
        assert (gold_search_addr == 9'd1 && gold_read_phase == 9'd0);
      if (gold_search_read && gold_read_pending && gold_candidate_valid)
        assert (gold_search_addr == gold_read_phase + 9'd1 && gold_read_phase == gold_candidate_phase + 9'd1);
      if (!gold_search_read && gold_read_pending)
        assert (gold_search_addr == 9'd0 && gold_read_phase == 9'd511 && gold_candidate_valid
                && gold_candidate_phase == 9'd510);
      if (!gold_search_read && !gold_read_pending && gold_candidate_valid)
        assert (gold_candidate_phase == 9'd511);
      if (!gold_search_read && !gold_read_pending && !gold_candidate_valid)
        assert (gold_search_done);
      if (gold_search_done)
        assert (!gold_search_read && !gold_read_pending && !gold_candidate_valid && gold_peak2_found);
    end
  end

  // with the first peak fixed, a candidate more than 3 phases away comes among phases 0 to 7
  always @* begin
    if (searching && gold_candidate_valid && !gold_peak2_found)
      assert (gold_candidate_phase == 9'd0 || (gold_peak1_phase <= 9'd3 && gold_candidate_phase <= gold_peak1_phase + 9'd4));
  end

endmodule
