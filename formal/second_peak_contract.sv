// what a reader of one slice's peak tracker keeps to: the sequencer in the design,
// and a free environment in the tracker proof, which assumes it (CHECK = 0)
module second_peak_contract #(
  parameter bit CHECK = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic dwell_load,
  input  logic update,
  input  logic search_start,
  input  logic cancel,
  input  logic search_read,
  input  logic search_done,
  input  logic read_done,
  input  logic read_peaks,
  output logic searching
);

  logic [1:0] read_before;

  // a search runs from its start until an abort or the next dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      read_before <= 2'b00;
    end else begin
      searching <= (searching || search_start) && !cancel && !dwell_load;
      read_before <= {read_before[0], search_read};
    end
  end

  // no update in a search, a search starts on an idle tracker, and the
  // tracker is read only in a search and its peaks only once it is done
  generate
    if (CHECK) begin : g_check
      always @* begin
        if (update)
          assert (!searching);
        if (search_start)
          assert (!search_read && read_before == 2'b00);
        if (read_done)
          assert (searching);
        if (read_peaks)
          assert (searching && search_done);
      end
    end else begin : g_assume
      always @* begin
        if (update)
          assume (!searching);
        if (search_start)
          assume (!search_read && read_before == 2'b00);
        if (read_done)
          assume (searching);
        if (read_peaks)
          assume (searching && search_done);
      end
    end
  endgenerate

endmodule
