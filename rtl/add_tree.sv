module add_tree #(
  parameter int COUNT = 2,
  parameter int WIDTH = 8
) (
  input  logic [COUNT*WIDTH-1:0] terms,
  output logic [WIDTH-1:0]       sum
);

  // balanced halves, so the ripple adders of one level overlap rather than chain
  if (COUNT == 1) begin : g_leaf
    assign sum = terms;
  end else begin : g_node
    localparam int LOWER = COUNT / 2;

    logic [WIDTH-1:0] lower_sum;
    logic [WIDTH-1:0] upper_sum;

    add_tree #(
      .COUNT (LOWER),
      .WIDTH (WIDTH)
    ) u_lower (
      .terms (terms[LOWER*WIDTH-1:0]),
      .sum   (lower_sum)
    );

    add_tree #(
      .COUNT (COUNT - LOWER),
      .WIDTH (WIDTH)
    ) u_upper (
      .terms (terms[COUNT*WIDTH-1:LOWER*WIDTH]),
      .sum   (upper_sum)
    );

    assign sum = lower_sum + upper_sum;
  end

endmodule
