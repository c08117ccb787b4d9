module weight_reg #(
  parameter int TAPS = 24
) (
  input  logic              clk,
  input  logic              shift,
  input  logic [3:0]        weight_in,
  output logic [TAPS*4-1:0] window
);

  always_ff @(posedge clk) begin
    if (shift) begin
      window <= {weight_in, window[TAPS*4-1:4]};
    end
  end

endmodule
