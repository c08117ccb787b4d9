module sample_fifo (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       write,
  input  logic [7:0] write_data,
  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic       read_valid,
  output logic [7:0] read_data
);

  logic [7:0] memory [8];
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray_synced;
  logic       full;
  logic [3:0] write_binary_next;
  logic [3:0] read_binary_next;

  // pointer synchronizers
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_2ff u_write_to_read (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_synced[b])
    );
    sync_2ff u_read_to_write (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_synced[b])
    );
  end

  // write side
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write && !full) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  // read side, which takes every word as it arrives
  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = memory[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
