module sequencer #(
  parameter int TAPS = 24,
  parameter int STREAM_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start_request,
  input  logic [31:0]             start_count,
  input  logic                    abort_request,
  input  logic                    dump_request,
  input  logic [11:0]             blocks_m1,
  input  logic [7:0]              intervals_m1,
  input  logic                    fe_running,
  output logic [2:0]              state,
  output logic                    busy,
  output logic                    overrun_event,
  output logic                    fe_reset_event,

  input  logic                    sample_incoming,
  input  logic [31:0]             next_count,

  input  logic                    code_ready,
  output logic                    block_start,
  output logic                    step,

  output logic                    dwell_load,
  output logic                    smp_take,
  output logic [$clog2(TAPS)-1:0] fill_pos,
  output logic                    swap,
  output logic                    eval,
  output logic [8:0]              eval_phase,
  output logic                    first_block,
  output logic                    last_block,
  output logic                    first_interval,
  output logic                    last_interval,
  output logic                    search_start,
  input  logic [3:0]              search_done,
  output logic                    slice_abort,
  output logic [3:0]              dump_read,
  output logic [8:0]              dump_phase,
  input  logic [127:0]            dump_value,
  input  logic [35:0]             peak1_phase,
  input  logic [35:0]             peak2_phase,
  input  logic [127:0]            peak1_value,
  input  logic [127:0]            peak2_value,

  output logic                    stream_push,
  output logic [63:0]             stream_word,
  output logic                    stream_last,
  output logic                    stream_flush,
  input  logic                    stream_pop,
  input  logic                    stream_last_busy,
  output logic                    abort_done_load,
  output logic                    abort_done_cause,
  output logic [31:0]             abort_done_count,
  input  logic                    abort_done_busy
);

  localparam int POSITION_WIDTH = $clog2(TAPS);
  localparam int CREDIT_WIDTH = $clog2(STREAM_DEPTH + 1);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] ACCUMULATING = 3'd2;
  localparam logic [2:0] SEARCHING = 3'd3;
  localparam logic [2:0] SENDING_PEAKS = 3'd4;
  localparam logic [2:0] DUMPING = 3'd5;
  localparam logic [2:0] ABORTING = 3'd6;

  // block timing, counted from the cycle of swap and block_start
  // the code generator needs five cycles to fetch the block's first two code words
  localparam logic [9:0] STEP_FIRST = 10'd5;
  localparam logic [9:0] STEP_LAST = 10'(TAPS + 515);
  localparam logic [9:0] EVAL_FIRST = 10'(TAPS + 6);

  logic                      in_dwell;
  logic                      abort_now;
  logic                      fe_abort;
  logic                      front_end_seen;
  logic                      ending;

  logic [31:0]               first_count;
  logic [2:0]                state_next;
  logic                      take_first;
  logic                      take_more;
  logic                      take;
  logic                      overrun;
  logic [POSITION_WIDTH-1:0] fill_next;
  logic                      fill_active;
  logic                      fill_full;
  logic [1:0]                fill_settle;
  logic [11:0]               fill_block;
  logic [7:0]                fill_interval;
  logic                      block_complete;
  logic                      fill_last_block;

  logic                      block_go;
  logic                      block_active;
  logic [9:0]                block_cycle;
  logic [11:0]               eval_block;
  logic [7:0]                eval_interval;
  logic                      final_block;
  logic                      block_done;
  logic [3:0]                search_delay;
  logic                      search_ready;

  logic [CREDIT_WIDTH-1:0]   credits;
  logic                      peak_issue;
  logic [2:0]                peak_index;
  logic                      peaks_issued;
  logic                      peak_push;
  logic                      peak_last;
  logic [63:0]               peak_word;
  logic [1:0]                peak_slice;
  logic                      peak_rank;
  logic                      dump_issue;
  logic [1:0]                dump_next_slice;
  logic [8:0]                dump_next;
  logic                      dumps_issued;
  logic [2:0]                dump_valid;
  logic [1:0]                dump_slice [3];
  logic [8:0]                dump_phase1;
  logic [8:0]                dump_phase2;
  logic [2:0]                dump_is_last;
  logic                      last_pushed;

  logic [3:0]                abort_timer;
  logic                      abort_loaded;

  // aborts, and the end of a dwell by a front-end reset
  assign in_dwell = (state == WAITING) || (state == ACCUMULATING) || (state == SEARCHING);
  assign abort_now = abort_request && (state != ABORTING);
  assign fe_abort = !abort_request && !fe_running && in_dwell && front_end_seen;
  assign ending = abort_now || fe_abort;

  // A front-end reset already held when a START is decided has cut none of the dwell's samples, so the
  // dwell waits for its first sample and only a front-end reset seen after the START ends it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_seen <= 1'b0;
    end else begin
      front_end_seen <= fe_running || (busy && front_end_seen);
    end
  end

  // main state
  always_comb begin
    state_next = state;
    if (ending) begin
      state_next = ABORTING;
    end else begin
      case (state)
        IDLE: begin
          if (start_request) begin
            state_next = take_first ? ACCUMULATING : WAITING;
          end else if (dump_request) begin
            state_next = DUMPING;
          end
        end
        WAITING: begin
          if (take_first) begin
            state_next = ACCUMULATING;
          end
        end
        ACCUMULATING: begin
          if (search_delay == 4'd1) begin
            state_next = SEARCHING;
          end
        end
        SEARCHING: begin
          if (search_ready && search_done == 4'b1111) begin
            state_next = SENDING_PEAKS;
          end
        end
        SENDING_PEAKS, DUMPING: begin
          if (last_pushed && !stream_last_busy) begin
            state_next = IDLE;
          end
        end
        ABORTING: begin
          if (abort_loaded && !abort_done_busy) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // busy is a register of its own because the command decoder decides on it
  // and feeds the decision straight back here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= (state_next != IDLE);
    end
  end

  // the first count follows the command word while idle, so the start itself loads nothing
  always_ff @(posedge clk) begin
    if (!busy) begin
      first_count <= start_count;
    end
  end

  // sample take
  // a sample seen here enters the sample stage at the next edge, together with smp_take
  assign take_first = sample_incoming && ((!busy && start_request && next_count == start_count) || (state == WAITING && next_count == first_count));
  assign take_more = sample_incoming && (state == ACCUMULATING) && fill_active && !fill_full;
  assign take = (take_first || take_more) && !ending;
  assign overrun = sample_incoming && (state == ACCUMULATING) && fill_active && fill_full && !ending;
  assign block_complete = take_more && !ending && (fill_next == POSITION_WIDTH'(TAPS - 1));
  assign fill_last_block = (fill_block == blocks_m1) && (fill_interval == intervals_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_take <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      smp_take <= take;
      overrun_event <= overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fill_pos <= take_first ? '0 : fill_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_next <= '0;
      fill_active <= 1'b0;
      fill_full <= 1'b0;
      fill_settle <= '0;
      fill_block <= '0;
      fill_interval <= '0;
    end else if (ending) begin
      fill_active <= 1'b0;
      fill_full <= 1'b0;
    end else if (!busy) begin
      fill_next <= take_first ? POSITION_WIDTH'(1) : '0;
      fill_active <= 1'b1;
      fill_full <= 1'b0;
      fill_settle <= '0;
      fill_block <= '0;
      fill_interval <= '0;
    end else begin
      if (take_first) begin
        fill_next <= POSITION_WIDTH'(1);
      end else if (block_complete) begin
        fill_next <= '0;
      end else if (take_more) begin
        fill_next <= fill_next + 1'b1;
      end
      if (block_complete) begin
        fill_full <= 1'b1;
        fill_settle <= 2'd3;
        if (fill_last_block) begin
          fill_active <= 1'b0;
        end
        if (fill_block == blocks_m1) begin
          fill_block <= '0;
          fill_interval <= fill_interval + 1'b1;
        end else begin
          fill_block <= fill_block + 1'b1;
        end
      end else begin
        if (block_go) begin
          fill_full <= 1'b0;
        end
        if (fill_settle != 2'd0) begin
          fill_settle <= fill_settle - 1'b1;
        end
      end
    end
  end

  // block evaluation
  // a full block waits three cycles for its last sample to reach the fill buffer
  assign block_go = (state == ACCUMULATING) && fill_full && (fill_settle == 2'd0) && !block_active && code_ready && !ending;
  assign block_done = eval && (eval_phase == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_cycle <= '0;
      swap <= 1'b0;
      block_start <= 1'b0;
      step <= 1'b0;
      eval <= 1'b0;
      eval_phase <= '0;
    end else if (ending) begin
      block_active <= 1'b0;
      swap <= 1'b0;
      block_start <= 1'b0;
      step <= 1'b0;
      eval <= 1'b0;
      eval_phase <= '0;
    end else begin
      swap <= block_go;
      block_start <= block_go;
      if (block_go) begin
        block_active <= 1'b1;
        block_cycle <= '0;
      end else if (block_done) begin
        block_active <= 1'b0;
      end else if (block_active) begin
        block_cycle <= block_cycle + 1'b1;
      end
      if (block_active && block_cycle == STEP_FIRST - 10'd1) begin
        step <= 1'b1;
      end else if (block_cycle == STEP_LAST) begin
        step <= 1'b0;
      end
      if (block_active && block_cycle == EVAL_FIRST - 10'd1) begin
        eval <= 1'b1;
      end else if (block_done) begin
        eval <= 1'b0;
      end
      if (eval) begin
        eval_phase <= eval_phase + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_block <= '0;
      eval_interval <= '0;
      first_block <= 1'b0;
      last_block <= 1'b0;
      first_interval <= 1'b0;
      last_interval <= 1'b0;
      final_block <= 1'b0;
    end else if (!busy) begin
      eval_block <= '0;
      eval_interval <= '0;
    end else if (block_go) begin
      first_block <= (eval_block == 12'd0);
      last_block <= (eval_block == blocks_m1);
      first_interval <= (eval_interval == 8'd0);
      last_interval <= (eval_interval == intervals_m1);
      final_block <= (eval_block == blocks_m1) && (eval_interval == intervals_m1);
      if (eval_block == blocks_m1) begin
        eval_block <= '0;
        eval_interval <= eval_interval + 1'b1;
      end else begin
        eval_block <= eval_block + 1'b1;
      end
    end
  end

  // second peak search, at least eight cycles after the last evaluation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_delay <= '0;
      search_start <= 1'b0;
      search_ready <= 1'b0;
    end else if (ending) begin
      search_delay <= '0;
      search_start <= 1'b0;
      search_ready <= 1'b0;
    end else begin
      if (block_done && final_block) begin
        search_delay <= 4'd9;
      end else if (search_delay != 4'd0) begin
        search_delay <= search_delay - 1'b1;
      end
      search_start <= (search_delay == 4'd1);
      search_ready <= search_start || (search_ready && state == SEARCHING);
    end
  end

  // stream credits, one for each free word of the result queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(STREAM_DEPTH);
    end else if (ending) begin
      credits <= CREDIT_WIDTH'(STREAM_DEPTH);
    end else begin
      credits <= credits - CREDIT_WIDTH'(peak_issue || dump_issue) + CREDIT_WIDTH'(stream_pop);
    end
  end

  // peak reports
  assign peak_issue = (state == SENDING_PEAKS) && !peaks_issued && (credits != '0) && !ending;
  assign peak_slice = peak_index[2:1];
  assign peak_rank = peak_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= '0;
      peaks_issued <= 1'b0;
      peak_push <= 1'b0;
    end else if (state != SENDING_PEAKS) begin
      peak_index <= '0;
      peaks_issued <= 1'b0;
      peak_push <= 1'b0;
    end else begin
      peak_push <= peak_issue;
      if (peak_issue) begin
        peak_index <= peak_index + 1'b1;
        if (peak_index == 3'd7) begin
          peaks_issued <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_issue) begin
      peak_last <= (peak_index == 3'd7);
      peak_word[63:57] <= {4'h1, peak_slice, peak_rank};
      if (peak_rank) begin
        peak_word[56:48] <= peak2_phase[9*peak_slice +: 9];
        peak_word[47:32] <= first_count[31:16];
        peak_word[31:0] <= peak2_value[32*peak_slice +: 32];
      end else begin
        peak_word[56:48] <= peak1_phase[9*peak_slice +: 9];
        peak_word[47:32] <= first_count[15:0];
        peak_word[31:0] <= peak1_value[32*peak_slice +: 32];
      end
    end
  end

  // grid dump, whose read data comes two cycles after dump_read
  assign dump_issue = (state == DUMPING) && !dumps_issued && (credits != '0) && !ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_next_slice <= '0;
      dump_next <= '0;
      dumps_issued <= 1'b0;
      dump_read <= '0;
      dump_valid <= '0;
      dump_is_last <= '0;
    end else if (ending || state != DUMPING) begin
      dump_next_slice <= '0;
      dump_next <= '0;
      dumps_issued <= 1'b0;
      dump_read <= '0;
      dump_valid <= '0;
      dump_is_last <= '0;
    end else begin
      dump_read <= dump_issue ? 4'b0001 << dump_next_slice : 4'b0000;
      dump_valid <= {dump_valid[1:0], dump_issue};
      dump_is_last <= {dump_is_last[1:0], dump_issue && dump_next_slice == 2'd3 && dump_next == 9'd511};
      if (dump_issue) begin
        dump_next <= dump_next + 1'b1;
        if (dump_next == 9'd511) begin
          dump_next_slice <= dump_next_slice + 1'b1;
          if (dump_next_slice == 2'd3) begin
            dumps_issued <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dump_issue) begin
      dump_phase <= dump_next;
      dump_slice[0] <= dump_next_slice;
    end
    dump_phase1 <= dump_phase;
    dump_phase2 <= dump_phase1;
    dump_slice[1] <= dump_slice[0];
    dump_slice[2] <= dump_slice[1];
  end

  // words to the result queue
  assign stream_push = peak_push || dump_valid[2];
  assign stream_last = peak_push ? peak_last : dump_is_last[2];
  assign stream_word = peak_push ? peak_word : {4'h2, dump_slice[2], 1'b0, dump_phase2, 16'd0, dump_value[32*dump_slice[2] +: 32]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pushed <= 1'b0;
    end else if (state != SENDING_PEAKS && state != DUMPING) begin
      last_pushed <= 1'b0;
    end else if (stream_push && stream_last) begin
      last_pushed <= 1'b1;
    end
  end

  // abort
  // the abort-done word waits until the slices' pipelines have drained, so a dump that follows never meets their last writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_flush <= 1'b0;
      slice_abort <= 1'b0;
      fe_reset_event <= 1'b0;
      abort_timer <= '0;
      abort_loaded <= 1'b0;
      abort_done_load <= 1'b0;
      abort_done_cause <= 1'b0;
    end else begin
      stream_flush <= ending;
      slice_abort <= ending && in_dwell;
      fe_reset_event <= fe_abort;
      abort_done_load <= (state == ABORTING) && (abort_timer == 4'd8);
      if (ending) begin
        abort_timer <= '0;
        abort_loaded <= 1'b0;
        abort_done_cause <= fe_abort;
      end else begin
        if (abort_done_load) begin
          abort_loaded <= 1'b1;
        end
        if (state == ABORTING && abort_timer != 4'd9) begin
          abort_timer <= abort_timer + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      abort_done_count <= next_count;
    end
  end

  // carrier load and code cursor at an accepted start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_load <= 1'b0;
    end else begin
      dwell_load <= start_request && !ending;
    end
  end

endmodule
