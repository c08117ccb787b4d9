module result_if #(
  parameter int STREAM_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        status_load,
  input  logic [4:0]  status_flags,
  input  logic [2:0]  status_state,
  input  logic [31:0] status_count,
  output logic        status_busy,

  input  logic        abort_done_load,
  input  logic        abort_done_cause,
  input  logic [31:0] abort_done_count,
  output logic        abort_done_busy,

  input  logic        stream_push,
  input  logic [63:0] stream_word,
  input  logic        stream_last,
  input  logic        stream_flush,
  output logic        stream_pop,
  output logic        stream_last_busy
);

  localparam int INDEX_WIDTH = $clog2(STREAM_DEPTH);

  logic                   status_valid;
  logic [4:0]             status_flags_held;
  logic [2:0]             status_state_held;
  logic [31:0]            status_count_held;
  logic                   abort_valid;
  logic                   abort_cause_held;
  logic [31:0]            abort_count_held;

  logic [63:0]            queue_word [STREAM_DEPTH];
  logic [STREAM_DEPTH-1:0] queue_is_last;
  logic [INDEX_WIDTH-1:0] queue_head;
  logic [INDEX_WIDTH-1:0] queue_tail;
  logic [INDEX_WIDTH:0]   queue_count;
  logic                   queue_holds_last;

  logic                   skid_valid;
  logic [63:0]            skid_data;
  logic                   skid_is_status;
  logic                   skid_is_abort;
  logic                   skid_is_last;
  logic                   out_is_status;
  logic                   out_is_abort;
  logic                   out_is_last;

  logic                   buffer_ready;
  logic                   take_status;
  logic                   take_abort;
  logic                   take_stream;
  logic                   buffer_push;
  logic [63:0]            buffer_word;
  logic                   out_free;
  logic [63:0]            out_word;

  // pending status and abort-done words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end else if (take_status) begin
      status_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_flags_held <= status_flags;
      status_state_held <= status_state;
      status_count_held <= status_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
    end else if (abort_done_load) begin
      abort_valid <= 1'b1;
    end else if (take_abort) begin
      abort_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_done_load) begin
      abort_cause_held <= abort_done_cause;
      abort_count_held <= abort_done_count;
    end
  end

  // source priority into the output buffer
  assign buffer_ready = !skid_valid;
  assign take_status = buffer_ready && status_valid;
  assign take_abort = buffer_ready && !status_valid && abort_valid;
  assign take_stream = buffer_ready && !status_valid && !abort_valid && (queue_count != '0) && !stream_flush;
  assign buffer_push = take_status || take_abort || take_stream;
  assign stream_pop = take_stream;

  always_comb begin
    if (status_valid) begin
      buffer_word = {4'h3, 15'd0, status_flags_held, 1'b0, status_state_held, 4'd0, status_count_held};
    end else if (abort_valid) begin
      buffer_word = {4'h4, 27'd0, abort_cause_held, abort_count_held};
    end else begin
      buffer_word = queue_word[queue_head];
    end
  end

  // stream queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_holds_last <= 1'b0;
    end else if (stream_flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_holds_last <= 1'b0;
    end else begin
      if (stream_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (take_stream) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (INDEX_WIDTH + 1)'(stream_push) - (INDEX_WIDTH + 1)'(take_stream);
      if (stream_push && stream_last) begin
        queue_holds_last <= 1'b1;
      end else if (take_stream && queue_is_last[queue_head]) begin
        queue_holds_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_push) begin
      queue_word[queue_tail] <= stream_word;
      queue_is_last[queue_tail] <= stream_last;
    end
  end

  // two-entry skid buffer at the pins
  // the output register loads whenever it is free, so res_ready meets only its enable
  assign out_free = !res_valid || res_ready;
  assign out_word = skid_valid ? skid_data : buffer_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      out_is_status <= 1'b0;
      out_is_abort <= 1'b0;
      out_is_last <= 1'b0;
    end else if (out_free) begin
      res_valid <= skid_valid || buffer_push;
      out_is_status <= skid_valid ? skid_is_status : take_status;
      out_is_abort <= skid_valid ? skid_is_abort : take_abort;
      out_is_last <= skid_valid ? skid_is_last : take_stream && queue_is_last[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      res_data <= out_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_is_status <= 1'b0;
      skid_is_abort <= 1'b0;
      skid_is_last <= 1'b0;
    end else if (skid_valid) begin
      if (out_free) begin
        skid_valid <= 1'b0;
        skid_is_status <= 1'b0;
        skid_is_abort <= 1'b0;
        skid_is_last <= 1'b0;
      end
    end else if (buffer_push && !out_free) begin
      skid_valid <= 1'b1;
      skid_is_status <= take_status;
      skid_is_abort <= take_abort;
      skid_is_last <= take_stream && queue_is_last[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= buffer_word;
    end
  end

  // words not yet transferred at the pins
  assign status_busy = status_valid || (res_valid && out_is_status) || (skid_valid && skid_is_status);
  assign abort_done_busy = abort_valid || (res_valid && out_is_abort) || (skid_valid && skid_is_abort);
  assign stream_last_busy = queue_holds_last || (res_valid && out_is_last) || (skid_valid && skid_is_last);

endmodule
