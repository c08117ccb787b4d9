// one sequencer watching both trackers: the gate tracker must match the gold one
// wherever the sequencer reads a tracker output
module second_peak_observer #(
  parameter int SLICE = 2
) (
  input logic         clk,
  input logic         rst_n,
  input logic         start_request,
  input logic [31:0]  start_count,
  input logic         abort_request,
  input logic         dump_request,
  input logic [11:0]  blocks_m1,
  input logic [7:0]   intervals_m1,
  input logic         fe_running,
  input logic         sample_incoming,
  input logic [31:0]  next_count,
  input logic         code_ready,
  input logic [3:0]   other_search_done,
  input logic [127:0] dump_value,
  input logic [35:0]  other_peak1_phase,
  input logic [35:0]  other_peak2_phase,
  input logic [127:0] other_peak1_value,
  input logic [127:0] other_peak2_value,
  input logic         stream_pop,
  input logic         stream_last_busy,
  input logic         abort_done_busy,
  input logic         update,
  input logic [8:0]   update_phase,
  input logic [23:0]  update_value,
  input logic [23:0]  read_value
);

  logic [2:0]   state;
  logic         busy;
  logic         eval;
  logic         dwell_load;
  logic         search_start;
  logic         search_ready;
  logic         peak_issue;
  logic         slice_abort;
  logic         gold_search_read;
  logic [8:0]   gold_search_addr;
  logic         gold_search_done;
  logic [8:0]   gold_peak1_phase;
  logic [23:0]  gold_peak1_value;
  logic [8:0]   gold_peak2_phase;
  logic [23:0]  gold_peak2_value;
  logic         gate_search_read;
  logic [8:0]   gate_search_addr;
  logic         gate_search_done;
  logic [8:0]   gate_peak1_phase;
  logic [23:0]  gate_peak1_value;
  logic [8:0]   gate_peak2_phase;
  logic [23:0]  gate_peak2_value;
  logic [3:0]   search_done_all;
  logic [35:0]  peak1_phase_all;
  logic [35:0]  peak2_phase_all;
  logic [127:0] peak1_value_all;
  logic [127:0] peak2_value_all;

  always @* begin
    search_done_all = other_search_done;
    search_done_all[SLICE] = gold_search_done;
    peak1_phase_all = other_peak1_phase;
    peak1_phase_all[9*SLICE +: 9] = gold_peak1_phase;
    peak2_phase_all = other_peak2_phase;
    peak2_phase_all[9*SLICE +: 9] = gold_peak2_phase;
    peak1_value_all = other_peak1_value;
    peak1_value_all[32*SLICE +: 32] = {8'd0, gold_peak1_value};
    peak2_value_all = other_peak2_value;
    peak2_value_all[32*SLICE +: 32] = {8'd0, gold_peak2_value};
  end

  sequencer u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_request    (start_request),
    .start_count      (start_count),
    .abort_request    (abort_request),
    .dump_request     (dump_request),
    .blocks_m1        (blocks_m1),
    .intervals_m1     (intervals_m1),
    .fe_running       (fe_running),
    .state            (state),
    .busy             (busy),
    .sample_incoming  (sample_incoming),
    .next_count       (next_count),
    .code_ready       (code_ready),
    .dwell_load       (dwell_load),
    .eval             (eval),
    .search_start     (search_start),
    .search_done      (search_done_all),
    .slice_abort      (slice_abort),
    .dump_value       (dump_value),
    .peak1_phase      (peak1_phase_all),
    .peak2_phase      (peak2_phase_all),
    .peak1_value      (peak1_value_all),
    .peak2_value      (peak2_value_all),
    .stream_pop       (stream_pop),
    .stream_last_busy (stream_last_busy),
    .abort_done_busy  (abort_done_busy),
    .search_ready     (search_ready),
    .peak_issue       (peak_issue)
  );

  peak_tracker_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .dwell_load   (dwell_load),
    .update       (update),
    .update_phase (update_phase),
    .update_value (update_value),
    .search_start (search_start),
    .cancel       (slice_abort),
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
    .cancel       (slice_abort),
    .search_read  (gate_search_read),
    .search_addr  (gate_search_addr),
    .read_value   (read_value),
    .search_done  (gate_search_done),
    .peak1_phase  (gate_peak1_phase),
    .peak1_value  (gate_peak1_value),
    .peak2_phase  (gate_peak2_phase),
    .peak2_value  (gate_peak2_value)
  );

  // environment
  reg [5:0]  eval_delay = 6'd0;
  reg        busy_last = 1'b0;
  reg [11:0] blocks_last = 12'd0;
  reg [7:0]  intervals_last = 8'd0;

  always @(posedge clk) begin
    eval_delay <= {eval_delay[4:0], eval};
    busy_last <= busy;
    blocks_last <= blocks_m1;
    intervals_last <= intervals_m1;
  end

  always @* begin
    // the command decoder issues START and DUMP only while the sequencer is not busy
    if (start_request || dump_request)
      assume (!busy);
    // WRITE_REG changes the dwell settings only between two idle cycles
    if (busy_last || busy)
      assume (blocks_m1 == blocks_last && intervals_m1 == intervals_last);
    // a tracker update is the sixth stage of the slice's evaluation pipeline
    if (update)
      assume (eval_delay[5]);
  end

  // what the sequencer and the slice read from the tracker
  always @* begin
    assert (gold_search_read == gate_search_read);
    assert (gold_search_addr == gate_search_addr);
    assert (gold_peak1_phase == gate_peak1_phase);
    assert (gold_peak1_value == gate_peak1_value);
    if (state == 3'd3 && search_ready)
      assert (gold_search_done == gate_search_done);
    if (peak_issue) begin
      assert (gold_peak2_phase == gate_peak2_phase);
      assert (gold_peak2_value == gate_peak2_value);
    end
  end

endmodule
