module peak_tracker #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dwell_load,
  input  logic             update,
  input  logic [8:0]       update_phase,
  input  logic [WIDTH-1:0] update_value,
  input  logic             search_start,
  input  logic             cancel,
  output logic             search_read,
  output logic [8:0]       search_addr,
  input  logic [WIDTH-1:0] read_value,
  output logic             search_done,
  output logic [8:0]       peak1_phase,
  output logic [WIDTH-1:0] peak1_value,
  output logic [8:0]       peak2_phase,
  output logic [WIDTH-1:0] peak2_value
);

  logic       read_pending;
  logic [8:0] read_phase;
  logic       candidate_valid;
  logic [8:0] candidate_phase;
  logic [9:0] distance;
  logic       candidate_far;
  logic       peak2_found;

  // first peak while the last interval writes the grid
  // phases arrive in rising order, so a strict compare keeps the lowest phase among equals
  always_ff @(posedge clk) begin
    if (dwell_load) begin
      peak1_value <= '0;
      peak1_phase <= '0;
    end else if (update && update_value > peak1_value) begin
      peak1_value <= update_value;
      peak1_phase <= update_phase;
    end
  end

  // grid read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_read <= 1'b0;
    end else if (cancel) begin
      search_read <= 1'b0;
    end else if (search_start) begin
      search_read <= 1'b1;
    end else if (search_addr == 9'd511) begin
      search_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_addr <= '0;
    end else if (search_read) begin
      search_addr <= search_addr + 9'd1;
    end
  end

  // read data is registered in the slice one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      read_pending <= search_read && !cancel;
      candidate_valid <= read_pending && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= search_addr;
    candidate_phase <= read_phase;
  end

  // second peak away from the first
  assign distance = {1'b0, candidate_phase} - {1'b0, peak1_phase};
  assign candidate_far = $signed(distance) > 10'sd3 || $signed(distance) < -10'sd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak2_found <= 1'b0;
    end else if (search_start) begin
      peak2_found <= 1'b0;
    end else if (candidate_valid && candidate_far) begin
      peak2_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && candidate_far && (!peak2_found || read_value > peak2_value)) begin
      peak2_value <= read_value;
      peak2_phase <= candidate_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else if (dwell_load || search_start) begin
      search_done <= 1'b0;
    end else if (candidate_valid && candidate_phase == 9'd511) begin
      search_done <= 1'b1;
    end
  end

endmodule
