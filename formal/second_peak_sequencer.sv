// the sequencer and the tracker of slice 2 keep the contract of second_peak_env; the
// other slices' search flags and peaks are free, and updates follow the slice's pipeline
module second_peak_sequencer (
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

  localparam int SLICE = 2;

  logic [2:0]   state;
  logic         busy;
  logic         eval;
  logic         dwell_load;
  logic         search_start;
  logic         search_ready;
  logic         peak_issue;
  logic         slice_abort;
  logic         block_active;
  logic [9:0]   block_cycle;
  logic [8:0]   eval_phase;
  logic         fill_full;
  logic         fill_active;
  logic [11:0]  fill_block;
  logic [7:0]   fill_interval;
  logic [11:0]  eval_block;
  logic [7:0]   eval_interval;
  logic         final_block;
  logic [3:0]   search_delay;
  logic [3:0]   abort_timer;
  logic         abort_loaded;
  logic         search_read;
  logic [8:0]   search_addr;
  logic         search_done;
  logic [8:0]   peak1_phase;
  logic [23:0]  peak1_value;
  logic [8:0]   peak2_phase;
  logic [23:0]  peak2_value;
  logic         read_pending;
  logic [8:0]   read_phase;
  logic         candidate_valid;
  logic [8:0]   candidate_phase;
  logic         peak2_found;
  logic         searching;
  logic [3:0]   search_done_all;
  logic [35:0]  peak1_phase_all;
  logic [35:0]  peak2_phase_all;
  logic [127:0] peak1_value_all;
  logic [127:0] peak2_value_all;

  always @* begin
    search_done_all = other_search_done;
    search_done_all[SLICE] = search_done;
    peak1_phase_all = other_peak1_phase;
    peak1_phase_all[9*SLICE +: 9] = peak1_phase;
    peak2_phase_all = other_peak2_phase;
    peak2_phase_all[9*SLICE +: 9] = peak2_phase;
    peak1_value_all = other_peak1_value;
    peak1_value_all[32*SLICE +: 32] = {8'd0, peak1_value};
    peak2_value_all = other_peak2_value;
    peak2_value_all[32*SLICE +: 32] = {8'd0, peak2_value};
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
    .eval_phase       (eval_phase),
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
    .peak_issue       (peak_issue),
    .block_active     (block_active),
    .block_cycle      (block_cycle),
    .fill_full        (fill_full),
    .fill_active      (fill_active),
    .fill_block       (fill_block),
    .fill_interval    (fill_interval),
    .eval_block       (eval_block),
    .eval_interval    (eval_interval),
    .final_block      (final_block),
    .search_delay     (search_delay),
    .abort_timer      (abort_timer),
    .abort_loaded     (abort_loaded)
  );

  peak_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .dwell_load      (dwell_load),
    .update          (update),
    .update_phase    (update_phase),
    .update_value    (update_value),
    .search_start    (search_start),
    .cancel          (slice_abort),
    .search_read     (search_read),
    .search_addr     (search_addr),
    .read_value      (read_value),
    .search_done     (search_done),
    .peak1_phase     (peak1_phase),
    .peak1_value     (peak1_value),
    .peak2_phase     (peak2_phase),
    .peak2_value     (peak2_value),
    .read_pending    (read_pending),
    .read_phase      (read_phase),
    .candidate_valid (candidate_valid),
    .candidate_phase (candidate_phase),
    .peak2_found     (peak2_found)
  );

  second_peak_contract #(
    .CHECK (1'b1)
  ) u_contract (
    .clk          (clk),
    .rst_n        (rst_n),
    .dwell_load   (dwell_load),
    .update       (update),
    .search_start (search_start),
    .cancel       (slice_abort),
    .search_read  (search_read),
    .search_done  (search_done),
    .read_done    (state == 3'd3 && search_ready),
    .read_peaks   (peak_issue),
    .searching    (searching)
  );

  // environment
  // the slice's update pipeline is cleared by the core reset like the sequencer
  reg [5:0]  eval_history = 6'd0;
  reg [3:0]  eval_quiet = 4'd15;
  reg        busy_last = 1'b0;
  reg [11:0] blocks_last = 12'd0;
  reg [7:0]  intervals_last = 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_history <= 6'd0;
      eval_quiet <= 4'd15;
    end else begin
      eval_history <= {eval_history[4:0], eval};
      eval_quiet <= eval ? 4'd0 : (eval_quiet == 4'd15 ? 4'd15 : eval_quiet + 4'd1);
    end
  end

  always @(posedge clk) begin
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
      assume (eval_history[5]);
  end

  // helper invariants, proved together with the contract
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] ACCUMULATING = 3'd2;
  localparam logic [2:0] SEARCHING = 3'd3;
  localparam logic [2:0] SENDING_PEAKS = 3'd4;
  localparam logic [2:0] ABORTING = 3'd6;

  reg [1:0] read_history = 2'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_history <= 2'd0;
    else
      read_history <= {read_history[0], search_read};
  end

  logic        last_eval;
  logic [11:0] next_block;
  logic [7:0]  next_interval;

  assign last_eval = (eval_block == blocks_m1) && (eval_interval == intervals_m1);
  assign next_block = (eval_block == blocks_m1) ? 12'd0 : eval_block + 12'd1;
  assign next_interval = (eval_block == blocks_m1) ? eval_interval + 8'd1 : eval_interval;

  // blocks: each filled block is evaluated once, and none is filled after the last
  always @* begin
    assert (state <= ABORTING);
    assert (busy == (state != IDLE));
    if (eval)
      assert (block_active && block_cycle >= 10'd30 && block_cycle <= 10'd541 && eval_phase == 9'(block_cycle - 10'd30));
    if (block_active && !eval)
      assert (block_cycle <= 10'd29 && eval_phase == 9'd0);
    if (!block_active)
      assert (!eval && eval_phase == 9'd0);
    if (state != ACCUMULATING)
      assert (!block_active);
    if (dwell_load)
      assert ((state == WAITING || state == ACCUMULATING) && !block_active && !fill_full);
    if (slice_abort)
      assert (state == ABORTING);
    if (state == WAITING || state == ACCUMULATING || state == SEARCHING) begin
      if (fill_full)
        assert (fill_block == next_block && fill_interval == next_interval);
      else
        assert (fill_block == eval_block && fill_interval == eval_interval);
      if (fill_full && last_eval)
        assert (!fill_active);
    end
    if (block_active && final_block)
      assert (!fill_active && !fill_full);
    if (search_delay != 4'd0)
      assert (state == ACCUMULATING && !block_active && final_block && !fill_active && !fill_full
              && search_delay <= 4'd9 && eval_quiet == 4'd9 - search_delay);
    if (search_start)
      assert (state == SEARCHING && !search_ready && eval_quiet == 4'd9 && !fill_active && !fill_full);
    if (state == SEARCHING)
      assert (!fill_active && !fill_full && search_delay == 4'd0);
  end

  // slice pipeline: an evaluation j + 1 cycles ago
  always @* begin
    for (int j = 0; j < 6; j++)
      if (eval_history[j])
        assert (eval_quiet <= 4'(j));
  end

  // a search runs in state 3 and ends before state 4, or is cut by an abort
  always @* begin
    if (search_ready)
      assert (searching);
    if (state == SENDING_PEAKS)
      assert (searching && search_done);
    if (searching)
      assert (eval_quiet >= 4'd6);
    if (searching && (state == WAITING || state == ACCUMULATING))
      assert (dwell_load);
    if (search_read || read_history != 2'd0)
      assert ((state == SEARCHING && searching) || (state == ABORTING && abort_timer <= 4'd2 && !abort_loaded));
    if (search_read && state == ABORTING)
      assert (abort_timer == 4'd0 && slice_abort);
  end

  // the tracker's own search, as in second_peak_env
  always @* begin
    if (searching) begin
      if (search_read && !read_pending)
        assert (search_addr == 9'd0 && !candidate_valid);
      if (search_read && read_pending && !candidate_valid)
        assert (search_addr == 9'd1 && read_phase == 9'd0);
      if (search_read && read_pending && candidate_valid)
        assert (search_addr == read_phase + 9'd1 && read_phase == candidate_phase + 9'd1);
      if (!search_read && read_pending)
        assert (search_addr == 9'd0 && read_phase == 9'd511 && candidate_valid && candidate_phase == 9'd510);
      if (!search_read && !read_pending && candidate_valid)
        assert (candidate_phase == 9'd511);
      if (!search_read && !read_pending && !candidate_valid)
        assert (search_done);
      if (search_done)
        assert (!search_read && !read_pending && !candidate_valid && read_history == 2'd0);
    end
  end

endmodule
