module cmd_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_take,
  input  logic [31:0]  cmd_word,
  output logic         cmd_ready,

  input  logic         busy,
  input  logic [2:0]   state,
  input  logic         status_busy,
  input  logic [31:0]  next_count,
  input  logic         sample_incoming,
  input  logic         overrun_event,
  input  logic         fe_reset_event,

  output logic [13:0]  code_length_m1,
  output logic         code_kind,
  output logic [15:0]  code_base,
  output logic [11:0]  blocks_m1,
  output logic [7:0]   intervals_m1,
  output logic [3:0]   coherent_shift,
  output logic [127:0] freq,
  output logic [127:0] phase,
  output logic [31:0]  weight0,
  output logic [31:0]  weight1,
  output logic [31:0]  weight2,

  output logic         code_write,
  output logic [8:0]   code_addr,
  output logic [31:0]  code_data,

  output logic         start_request,
  output logic [31:0]  start_count,
  output logic         abort_request,
  output logic         dump_request,

  output logic         status_load,
  output logic [4:0]   status_flags,
  output logic [2:0]   status_state,
  output logic [31:0]  status_count
);

  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_LOAD_CODE = 4'h2;
  localparam logic [3:0] OP_START = 4'h3;
  localparam logic [3:0] OP_ABORT = 4'h4;
  localparam logic [3:0] OP_DUMP = 4'h5;
  localparam logic [3:0] OP_STATUS = 4'h6;

  localparam logic [1:0] DATA_REG = 2'd0;
  localparam logic [1:0] DATA_CODE = 2'd1;
  localparam logic [1:0] DATA_START = 2'd2;

  localparam logic [95:0] WEIGHT_RESET = {32'h6AA6_6AA6, 32'h6A6A_A6A6, 32'h795B_B597};

  logic        expect_data;
  logic [1:0]  data_kind;
  logic [8:0]  words_left;
  logic [7:0]  reg_addr_held;

  logic [3:0]  opcode;
  logic        marker_ok;
  logic        is_header;
  logic        is_data;

  logic        framing_word;
  logic        load_header;
  logic        abort_header;
  logic        dump_header;
  logic        status_header;
  logic        reg_data;
  logic        code_data_word;
  logic        start_data;
  logic [31:0] word;
  logic [7:0]  reg_addr;

  logic [16:0] low_difference;
  logic [15:0] high_no_borrow;
  logic [15:0] high_borrow;
  logic        low_borrow;
  logic        low_is_zero;
  logic [2:0]  high_no_borrow_info;
  logic [2:0]  high_borrow_info;
  logic        arrival;

  logic        load_refused;
  logic        code_loaded;
  logic        base_bad;
  logic [4:0]  flags;
  logic [4:0]  flag_events;

  logic [2:0]  high_info;
  logic        distance_negative;
  logic        distance_zero;
  logic        distance_half;
  logic        late;
  logic        reg_write;
  logic        start_refused;
  logic        start_late;
  logic        code_clk;
  logic        base_clk;
  logic        dwell_clk;
  logic [95:0] weights;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= 1'b1;
    end
  end

  // packet framing
  assign opcode = cmd_word[23:20];
  assign marker_ok = (cmd_word[31:24] == 8'hA5) && (opcode >= OP_WRITE_REG) && (opcode <= OP_STATUS);
  assign is_header = cmd_take && !expect_data;
  assign is_data = cmd_take && expect_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      data_kind <= DATA_REG;
      words_left <= '0;
    end else if (is_header && marker_ok) begin
      expect_data <= (opcode == OP_WRITE_REG) || (opcode == OP_LOAD_CODE) || (opcode == OP_START);
      words_left <= cmd_word[17:9];
      if (opcode == OP_LOAD_CODE) begin
        data_kind <= DATA_CODE;
      end else if (opcode == OP_START) begin
        data_kind <= DATA_START;
      end else begin
        data_kind <= DATA_REG;
      end
    end else if (is_data) begin
      if (data_kind != DATA_CODE || words_left == '0) begin
        expect_data <= 1'b0;
      end
      words_left <= words_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      reg_addr_held <= cmd_word[7:0];
    end
  end

  // decode stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_word <= 1'b0;
      load_header <= 1'b0;
      abort_header <= 1'b0;
      dump_header <= 1'b0;
      status_header <= 1'b0;
      reg_data <= 1'b0;
      code_data_word <= 1'b0;
      start_data <= 1'b0;
    end else begin
      framing_word <= is_header && !marker_ok;
      load_header <= is_header && marker_ok && (opcode == OP_LOAD_CODE);
      abort_header <= is_header && marker_ok && (opcode == OP_ABORT);
      dump_header <= is_header && marker_ok && (opcode == OP_DUMP);
      status_header <= is_header && marker_ok && (opcode == OP_STATUS);
      reg_data <= is_data && (data_kind == DATA_REG);
      code_data_word <= is_data && (data_kind == DATA_CODE);
      start_data <= is_data && (data_kind == DATA_START);
    end
  end

  always_ff @(posedge clk) begin
    word <= cmd_word;
    reg_addr <= reg_addr_held;
  end

  // first-sample distance, split in halves
  assign low_difference = {1'b0, cmd_word[15:0]} - {1'b0, next_count[15:0]};
  assign high_no_borrow = cmd_word[31:16] - next_count[31:16];
  assign high_borrow = cmd_word[31:16] + ~next_count[31:16];

  always_ff @(posedge clk) begin
    low_borrow <= low_difference[16];
    low_is_zero <= (low_difference[15:0] == 16'h0000);
    high_no_borrow_info <= {high_no_borrow[15], high_no_borrow == 16'h0000, high_no_borrow == 16'h8000};
    high_borrow_info <= {high_borrow[15], high_borrow == 16'h0000, high_borrow == 16'h8000};
    arrival <= sample_incoming;
  end

  // the count in the decision cycle is one ahead of the count used above
  // when a sample came in between
  assign high_info = low_borrow ? high_borrow_info : high_no_borrow_info;
  assign distance_negative = high_info[2];
  assign distance_zero = low_is_zero && high_info[1];
  assign distance_half = low_is_zero && high_info[0];
  assign late = arrival ? (distance_negative && !distance_half) || distance_zero : distance_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_bad <= 1'b0;
    end else begin
      base_bad <= (code_base[15:2] > code_length_m1);
    end
  end

  // commands
  assign start_refused = start_data && (busy || base_bad || !code_loaded);
  assign start_late = start_data && !busy && !base_bad && code_loaded && late;
  assign start_request = start_data && !busy && !base_bad && code_loaded && !late;
  assign start_count = word;
  assign abort_request = abort_header;
  assign dump_request = dump_header && !busy;
  assign reg_write = reg_data && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_refused <= 1'b0;
      code_addr <= '0;
    end else if (load_header) begin
      load_refused <= busy;
      code_addr <= word[8:0];
    end else if (code_data_word) begin
      code_addr <= code_addr + 1'b1;
    end
  end

  assign code_write = code_data_word && !load_refused;
  assign code_data = word;

  // no reset clears the code memory, so a START is refused until a code word
  // has been written after the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_loaded <= 1'b0;
    end else if (code_write) begin
      code_loaded <= 1'b1;
    end
  end

  // status and flags
  assign status_load = status_header && !status_busy;
  assign status_flags = flags;
  assign status_state = state;
  assign status_count = next_count;

  assign flag_events[0] = framing_word;
  assign flag_events[1] = start_refused || (reg_data && busy) || (load_header && busy) || (dump_header && busy) || (status_header && status_busy);
  assign flag_events[2] = start_late;
  assign flag_events[3] = overrun_event;
  assign flag_events[4] = fe_reset_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (status_load && word[0]) begin
      flags <= flag_events;
    end else begin
      flags <= flags | flag_events;
    end
  end

  // configuration registers, each on its own clock gate
  // the gates are also open in reset, so the registers see a clock edge in
  // reset even when a simulation starts with the reset already asserted
  clock_gate u_code_gate (
    .clk         (clk),
    .enable      ((reg_write && reg_addr == 8'h00) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((reg_write && reg_addr == 8'h01) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      ((reg_write && reg_addr == 8'h02) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length_m1 <= 14'h0FFB;
      code_kind <= 1'b0;
    end else begin
      code_length_m1 <= word[13:0];
      code_kind <= word[16];
    end
  end

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_base <= '0;
    end else begin
      code_base <= word[15:0];
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_m1 <= '0;
      intervals_m1 <= '0;
      coherent_shift <= '0;
    end else begin
      blocks_m1 <= word[11:0];
      intervals_m1 <= word[19:12];
      coherent_shift <= word[23:20];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_carrier
    logic freq_clk;
    logic phase_clk;
    logic [31:0] freq_value;
    logic [31:0] phase_value;

    clock_gate u_freq_gate (
      .clk         (clk),
      .enable      ((reg_write && reg_addr == 8'h04 + 8'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (freq_clk)
    );

    clock_gate u_phase_gate (
      .clk         (clk),
      .enable      ((reg_write && reg_addr == 8'h08 + 8'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_value <= '0;
      end else begin
        freq_value <= word;
      end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_value <= '0;
      end else begin
        phase_value <= word;
      end
    end

    assign freq[32*s +: 32] = freq_value;
    assign phase[32*s +: 32] = phase_value;
  end

  for (genvar t = 0; t < 3; t++) begin : g_weight
    logic weight_clk;
    logic [31:0] weight_value;

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      ((reg_write && reg_addr == 8'h10 + 8'(t)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_value <= WEIGHT_RESET[32*t +: 32];
      end else begin
        weight_value <= word;
      end
    end

    assign weights[32*t +: 32] = weight_value;
  end

  assign weight0 = weights[31:0];
  assign weight1 = weights[63:32];
  assign weight2 = weights[95:64];

endmodule
