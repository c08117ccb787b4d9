module acq_engine #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  // the scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int STREAM_DEPTH = 4;
  localparam int POSITION_WIDTH = $clog2(TAPS);

  logic                      core_rst_n;
  logic                      write_rst_n;
  logic                      fe_any_rst_n;
  logic                      sample_enable;
  logic                      fe_running;

  logic                      sample_valid_pin;
  logic [3:0]                sample_i_pin;
  logic [3:0]                sample_q_pin;
  logic                      sample_incoming;
  logic [7:0]                fifo_data;
  logic [3:0]                sample_i;
  logic [3:0]                sample_q;
  logic [31:0]               next_count;

  logic                      cmd_take;
  logic [31:0]               cmd_word;

  logic [13:0]               code_length_m1;
  logic                      code_kind;
  logic [15:0]               code_base;
  logic [11:0]               blocks_m1;
  logic [7:0]                intervals_m1;
  logic [3:0]                coherent_shift;
  logic [127:0]              freq;
  logic [127:0]              phase;
  logic [31:0]               weight0;
  logic [31:0]               weight1;
  logic [31:0]               weight2;
  logic                      code_write;
  logic [8:0]                code_addr;
  logic [31:0]               code_data;
  logic                      start_request;
  logic [31:0]               start_count;
  logic                      abort_request;
  logic                      dump_request;
  logic                      status_load;
  logic [4:0]                status_flags;
  logic [2:0]                status_state;
  logic [31:0]               status_count;
  logic                      status_busy;

  logic [2:0]                state;
  logic                      busy;
  logic                      overrun_event;
  logic                      fe_reset_event;
  logic                      code_ready;
  logic                      block_start;
  logic                      step;
  logic [3:0]                weight;
  logic                      weight_valid;
  logic [TAPS*4-1:0]         window;

  logic                      dwell_load;
  logic                      smp_take;
  logic [POSITION_WIDTH-1:0] fill_pos;
  logic                      swap;
  logic                      eval;
  logic [8:0]                eval_phase;
  logic                      first_block;
  logic                      last_block;
  logic                      first_interval;
  logic                      last_interval;
  logic                      search_start;
  logic [3:0]                search_done;
  logic                      slice_abort;
  logic [3:0]                dump_read;
  logic [8:0]                dump_phase;
  logic [127:0]              dump_value;
  logic [35:0]               peak1_phase;
  logic [35:0]               peak2_phase;
  logic [127:0]              peak1_value;
  logic [127:0]              peak2_value;

  logic                      stream_push;
  logic [63:0]               stream_word;
  logic                      stream_last;
  logic                      stream_flush;
  logic                      stream_pop;
  logic                      stream_last_busy;
  logic                      abort_done_load;
  logic                      abort_done_cause;
  logic [31:0]               abort_done_count;
  logic                      abort_done_busy;

  assign scan_out = '0;

  // resets
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_wr_reset_sync (
    .clk       (fe_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_rst_n)
  );

  assign fe_any_rst_n = rst_n && fe_rst_n;

  reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_in_n  (fe_any_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sample_enable)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_fe_reset_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fe_rst_n),
    .q     (fe_running)
  );

  // sample input
  // the front-end reset blocks the capture instead of clearing the register, so a
  // sample taken just before the reset asserts still reaches the FIFO at the next edge
  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      sample_valid_pin <= 1'b0;
    end else begin
      sample_valid_pin <= smp_valid && sample_enable;
    end
  end

  always_ff @(posedge fe_clk) begin
    sample_i_pin <= smp_i;
    sample_q_pin <= smp_q;
  end

  sample_fifo u_fifo (
    .write_clk   (fe_clk),
    .write_rst_n (write_rst_n),
    .write       (sample_valid_pin),
    .write_data  ({sample_i_pin, sample_q_pin}),
    .read_clk    (clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (sample_incoming),
    .read_data   (fifo_data)
  );

  // sample stage and sample count
  always_ff @(posedge clk) begin
    if (sample_incoming) begin
      sample_i <= fifo_data[7:4];
      sample_q <= fifo_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_count <= '0;
    end else if (sample_incoming) begin
      next_count <= next_count + 1'b1;
    end
  end

  // command input
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_take <= 1'b0;
    end else begin
      cmd_take <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_word <= cmd_data;
  end

  cmd_decoder u_cmd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_take        (cmd_take),
    .cmd_word        (cmd_word),
    .cmd_ready       (cmd_ready),
    .busy            (busy),
    .state           (state),
    .status_busy     (status_busy),
    .next_count      (next_count),
    .sample_incoming (sample_incoming),
    .overrun_event   (overrun_event),
    .fe_reset_event  (fe_reset_event),
    .code_length_m1  (code_length_m1),
    .code_kind       (code_kind),
    .code_base       (code_base),
    .blocks_m1       (blocks_m1),
    .intervals_m1    (intervals_m1),
    .coherent_shift  (coherent_shift),
    .freq            (freq),
    .phase           (phase),
    .weight0         (weight0),
    .weight1         (weight1),
    .weight2         (weight2),
    .code_write      (code_write),
    .code_addr       (code_addr),
    .code_data       (code_data),
    .start_request   (start_request),
    .start_count     (start_count),
    .abort_request   (abort_request),
    .dump_request    (dump_request),
    .status_load     (status_load),
    .status_flags    (status_flags),
    .status_state    (status_state),
    .status_count    (status_count)
  );

  sequencer #(
    .TAPS         (TAPS),
    .STREAM_DEPTH (STREAM_DEPTH)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_request    (start_request),
    .start_count      (start_count),
    .abort_request    (abort_request),
    .dump_request     (dump_request),
    .blocks_m1        (blocks_m1),
    .intervals_m1     (intervals_m1),
    .fe_running       (fe_running),
    .state            (state),
    .busy             (busy),
    .overrun_event    (overrun_event),
    .fe_reset_event   (fe_reset_event),
    .sample_incoming  (sample_incoming),
    .next_count       (next_count),
    .code_ready       (code_ready),
    .block_start      (block_start),
    .step             (step),
    .dwell_load       (dwell_load),
    .smp_take         (smp_take),
    .fill_pos         (fill_pos),
    .swap             (swap),
    .eval             (eval),
    .eval_phase       (eval_phase),
    .first_block      (first_block),
    .last_block       (last_block),
    .first_interval   (first_interval),
    .last_interval    (last_interval),
    .search_start     (search_start),
    .search_done      (search_done),
    .slice_abort      (slice_abort),
    .dump_read        (dump_read),
    .dump_phase       (dump_phase),
    .dump_value       (dump_value),
    .peak1_phase      (peak1_phase),
    .peak2_phase      (peak2_phase),
    .peak1_value      (peak1_value),
    .peak2_value      (peak2_value),
    .stream_push      (stream_push),
    .stream_word      (stream_word),
    .stream_last      (stream_last),
    .stream_flush     (stream_flush),
    .stream_pop       (stream_pop),
    .stream_last_busy (stream_last_busy),
    .abort_done_load  (abort_done_load),
    .abort_done_cause (abort_done_cause),
    .abort_done_count (abort_done_count),
    .abort_done_busy  (abort_done_busy)
  );

  code_gen #(
    .TAPS (TAPS)
  ) u_code (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .code_write   (code_write),
    .code_addr    (code_addr),
    .code_data    (code_data),
    .length_m1    (code_length_m1),
    .kind         (code_kind),
    .base         (code_base),
    .weight0      (weight0),
    .weight1      (weight1),
    .weight2      (weight2),
    .dwell_init   (dwell_load),
    .ready        (code_ready),
    .block_start  (block_start),
    .step         (step),
    .weight       (weight),
    .weight_valid (weight_valid)
  );

  weight_reg #(
    .TAPS (TAPS)
  ) u_weights (
    .clk       (clk),
    .shift     (weight_valid),
    .weight_in (weight),
    .window    (window)
  );

  for (genvar s = 0; s < 4; s++) begin : g_slice
    acq_slice #(
      .TAPS (TAPS)
    ) u_slice (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .freq           (freq[32*s +: 32]),
      .phase          (phase[32*s +: 32]),
      .shift          (coherent_shift),
      .dwell_load     (dwell_load),
      .smp_take       (smp_take),
      .smp_i          (sample_i),
      .smp_q          (sample_q),
      .fill_pos       (fill_pos),
      .swap           (swap),
      .weights        (window),
      .eval           (eval),
      .eval_phase     (eval_phase),
      .first_block    (first_block),
      .last_block     (last_block),
      .first_interval (first_interval),
      .last_interval  (last_interval),
      .search_start   (search_start),
      .search_done    (search_done[s]),
      .dump_read      (dump_read[s]),
      .dump_phase     (dump_phase),
      .dump_value     (dump_value[32*s +: 32]),
      .abort          (slice_abort),
      .peak1_phase    (peak1_phase[9*s +: 9]),
      .peak2_phase    (peak2_phase[9*s +: 9]),
      .peak1_value    (peak1_value[32*s +: 32]),
      .peak2_value    (peak2_value[32*s +: 32])
    );
  end

  result_if #(
    .STREAM_DEPTH (STREAM_DEPTH)
  ) u_result (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .status_load      (status_load),
    .status_flags     (status_flags),
    .status_state     (status_state),
    .status_count     (status_count),
    .status_busy      (status_busy),
    .abort_done_load  (abort_done_load),
    .abort_done_cause (abort_done_cause),
    .abort_done_count (abort_done_count),
    .abort_done_busy  (abort_done_busy),
    .stream_push      (stream_push),
    .stream_word      (stream_word),
    .stream_last      (stream_last),
    .stream_flush     (stream_flush),
    .stream_pop       (stream_pop),
    .stream_last_busy (stream_last_busy)
  );

endmodule
