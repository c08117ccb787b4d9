module code_gen #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        code_write,
  input  logic [8:0]  code_addr,
  input  logic [31:0] code_data,

  input  logic [13:0] length_m1,
  input  logic        kind,
  input  logic [15:0] base,
  input  logic [31:0] weight0,
  input  logic [31:0] weight1,
  input  logic [31:0] weight2,

  input  logic        dwell_init,
  output logic        ready,
  input  logic        block_start,
  input  logic        step,
  output logic [3:0]  weight,
  output logic        weight_valid
);

  localparam int COUNT_WIDTH = $clog2(TAPS + 1);

  logic [13:0] chip;
  logic [1:0]  position;
  logic [5:0]  chip_mod33;
  logic [13:0] block_chip;
  logic [1:0]  block_position;
  logic [5:0]  block_mod33;
  logic [COUNT_WIDTH-1:0] block_steps;

  logic [31:0] word_current;
  logic [31:0] word_next;
  logic [8:0]  next_word_addr;
  logic        fetch_follow;

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] ram_data;
  logic        request_current;
  logic        request_next;
  logic [2:0]  current_pipe;
  logic [2:0]  next_pipe;

  logic        dividing;
  logic [3:0]  divide_bit;
  logic [6:0]  partial;

  logic        chip_last;
  logic        chip_ends_word;
  logic [13:0] chip_advanced;
  logic [5:0]  mod33_advanced;
  logic [13:0] chip_after;
  logic [1:0]  position_after;
  logic [5:0]  mod33_after;
  logic        boc61_chip;
  logic [31:0] table_word;
  logic        chip_value;
  logic [8:0]  follow_addr;

  // code memory
  sram_1p_512x32 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_wdata),
    .read_data  (ram_rdata)
  );

  always_ff @(posedge clk) begin
    ram_data <= ram_rdata;
  end

  // cursor of the first block, chip mod 33 by restoring division
  assign partial = {block_mod33, block_chip[divide_bit]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      ready <= 1'b0;
      divide_bit <= '0;
    end else if (dwell_init) begin
      dividing <= 1'b1;
      ready <= 1'b0;
      divide_bit <= 4'd13;
    end else if (dividing) begin
      divide_bit <= divide_bit - 1'b1;
      if (divide_bit == 4'd0) begin
        dividing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // block cursor, which moves on to the next block after TAPS steps
  always_ff @(posedge clk) begin
    if (dwell_init) begin
      block_chip <= base[15:2];
      block_position <= base[1:0];
      block_mod33 <= '0;
    end else if (dividing) begin
      block_mod33 <= (partial >= 7'd33) ? 6'(partial - 7'd33) : partial[5:0];
    end else if (step && block_steps == COUNT_WIDTH'(TAPS - 1)) begin
      block_chip <= chip_after;
      block_position <= position_after;
      block_mod33 <= mod33_after;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_steps <= '0;
    end else if (block_start) begin
      block_steps <= '0;
    end else if (step && block_steps != COUNT_WIDTH'(TAPS)) begin
      block_steps <= block_steps + 1'b1;
    end
  end

  // cursor advance
  assign chip_last = (chip == length_m1);
  assign chip_ends_word = chip_last || (chip[4:0] == 5'd31);
  assign chip_advanced = chip_last ? 14'd0 : chip + 1'b1;
  assign mod33_advanced = (chip_last || chip_mod33 == 6'd32) ? 6'd0 : chip_mod33 + 1'b1;
  assign position_after = position + 1'b1;
  assign chip_after = (position == 2'd3) ? chip_advanced : chip;
  assign mod33_after = (position == 2'd3) ? mod33_advanced : chip_mod33;

  always_ff @(posedge clk) begin
    if (block_start) begin
      chip <= block_chip;
      position <= block_position;
      chip_mod33 <= block_mod33;
    end else if (step) begin
      chip <= chip_after;
      position <= position_after;
      chip_mod33 <= mod33_after;
    end
  end

  // weight lookup
  assign boc61_chip = (chip_mod33 == 6'd0) || (chip_mod33 == 6'd4) || (chip_mod33 == 6'd6) || (chip_mod33 == 6'd29);
  assign table_word = !kind ? weight0 : (boc61_chip ? weight2 : weight1);
  assign chip_value = word_current[chip[4:0]];

  always_ff @(posedge clk) begin
    if (step) begin
      weight <= table_word[{position, chip_value, 2'b00} +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= step;
    end
  end

  // current and prefetched code words
  assign follow_addr = (next_word_addr == length_m1[13:5]) ? 9'd0 : next_word_addr + 1'b1;
  assign request_current = block_start;
  assign request_next = fetch_follow || (step && position == 2'd3 && chip_ends_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_follow <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      current_pipe <= '0;
      next_pipe <= '0;
    end else begin
      fetch_follow <= block_start;
      ram_enable <= code_write || request_current || request_next;
      ram_write <= code_write;
      current_pipe <= {current_pipe[1:0], request_current && !code_write};
      next_pipe <= {next_pipe[1:0], request_next && !code_write};
    end
  end

  always_ff @(posedge clk) begin
    if (code_write) begin
      ram_addr <= code_addr;
      ram_wdata <= code_data;
    end else if (request_current) begin
      ram_addr <= block_chip[13:5];
    end else if (request_next) begin
      ram_addr <= follow_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (request_current) begin
      next_word_addr <= block_chip[13:5];
    end else if (request_next) begin
      next_word_addr <= follow_addr;
    end
  end

  // a word reaches its register three edges after the read is decided
  always_ff @(posedge clk) begin
    if (current_pipe[2]) begin
      word_current <= ram_data;
    end else if (step && position == 2'd3 && chip_ends_word) begin
      word_current <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (next_pipe[2]) begin
      word_next <= ram_data;
    end
  end

endmodule
