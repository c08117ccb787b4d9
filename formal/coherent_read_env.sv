// one slice with its products cut off at the partial sums; the macros keep no data, so both
// designs read the same word whenever they read the same address in the same cycle
module coherent_read_env (
  input logic         clk,
  input logic         rst_n,
  input logic [31:0]  freq,
  input logic [31:0]  phase,
  input logic [3:0]   shift,
  input logic         dwell_load,
  input logic         smp_take,
  input logic [3:0]   smp_i,
  input logic [3:0]   smp_q,
  input logic [4:0]   fill_pos,
  input logic         swap,
  input logic [95:0]  weights,
  input logic         eval,
  input logic [8:0]   eval_phase,
  input logic         first_block,
  input logic         last_block,
  input logic         first_interval,
  input logic         last_interval,
  input logic         search_start,
  input logic         dump_read,
  input logic [8:0]   dump_phase,
  input logic         abort,
  input logic [14:0]  partial_i,
  input logic [14:0]  partial_q,
  input logic [31:0]  coh_read_word,
  input logic [31:0]  nc_read_word
);

  logic        gold_coh_read;
  logic [8:0]  gold_coh_read_addr;
  logic        gold_coh_write;
  logic [8:0]  gold_coh_write_addr;
  logic [31:0] gold_coh_write_data;
  logic        gold_nc_read;
  logic [8:0]  gold_nc_read_addr;
  logic        gold_nc_write;
  logic [8:0]  gold_nc_write_addr;
  logic [31:0] gold_nc_write_data;
  logic        gold_search_done;
  logic [31:0] gold_dump_value;
  logic [8:0]  gold_peak1_phase;
  logic [8:0]  gold_peak2_phase;
  logic [31:0] gold_peak1_value;
  logic [31:0] gold_peak2_value;
  logic        gate_coh_read;
  logic [8:0]  gate_coh_read_addr;
  logic        gate_coh_write;
  logic [8:0]  gate_coh_write_addr;
  logic [31:0] gate_coh_write_data;
  logic        gate_nc_read;
  logic [8:0]  gate_nc_read_addr;
  logic        gate_nc_write;
  logic [8:0]  gate_nc_write_addr;
  logic [31:0] gate_nc_write_data;
  logic        gate_search_done;
  logic [31:0] gate_dump_value;
  logic [8:0]  gate_peak1_phase;
  logic [8:0]  gate_peak2_phase;
  logic [31:0] gate_peak1_value;
  logic [31:0] gate_peak2_value;
  logic        trigger;

  miter u_miter (
    .in_clk              (clk),
    .in_rst_n            (rst_n),
    .in_scan_en          (1'b0),
    .in_freq             (freq),
    .in_phase            (phase),
    .in_shift            (shift),
    .in_dwell_load       (dwell_load),
    .in_smp_take         (smp_take),
    .in_smp_i            (smp_i),
    .in_smp_q            (smp_q),
    .in_fill_pos         (fill_pos),
    .in_swap             (swap),
    .in_weights          (weights),
    .in_eval             (eval),
    .in_eval_phase       (eval_phase),
    .in_first_block      (first_block),
    .in_last_block       (last_block),
    .in_first_interval   (first_interval),
    .in_last_interval    (last_interval),
    .in_search_start     (search_start),
    .in_dump_read        (dump_read),
    .in_dump_phase       (dump_phase),
    .in_abort            (abort),
    .in_partial_i        (partial_i),
    .in_partial_q        (partial_q),
    .in_coh_read_word    (coh_read_word),
    .in_nc_read_word     (nc_read_word),
    .gold_coh_read       (gold_coh_read),
    .gold_coh_read_addr  (gold_coh_read_addr),
    .gold_coh_write      (gold_coh_write),
    .gold_coh_write_addr (gold_coh_write_addr),
    .gold_coh_write_data (gold_coh_write_data),
    .gold_nc_read        (gold_nc_read),
    .gold_nc_read_addr   (gold_nc_read_addr),
    .gold_nc_write       (gold_nc_write),
    .gold_nc_write_addr  (gold_nc_write_addr),
    .gold_nc_write_data  (gold_nc_write_data),
    .gold_search_done    (gold_search_done),
    .gold_dump_value     (gold_dump_value),
    .gold_peak1_phase    (gold_peak1_phase),
    .gold_peak2_phase    (gold_peak2_phase),
    .gold_peak1_value    (gold_peak1_value),
    .gold_peak2_value    (gold_peak2_value),
    .gate_coh_read       (gate_coh_read),
    .gate_coh_read_addr  (gate_coh_read_addr),
    .gate_coh_write      (gate_coh_write),
    .gate_coh_write_addr (gate_coh_write_addr),
    .gate_coh_write_data (gate_coh_write_data),
    .gate_nc_read        (gate_nc_read),
    .gate_nc_read_addr   (gate_nc_read_addr),
    .gate_nc_write       (gate_nc_write),
    .gate_nc_write_addr  (gate_nc_write_addr),
    .gate_nc_write_data  (gate_nc_write_data),
    .gate_search_done    (gate_search_done),
    .gate_dump_value     (gate_dump_value),
    .gate_peak1_phase    (gate_peak1_phase),
    .gate_peak2_phase    (gate_peak2_phase),
    .gate_peak1_value    (gate_peak1_value),
    .gate_peak2_value    (gate_peak2_value),
    .trigger             (trigger)
  );

  // slice outputs in every cycle
  always_comb begin
    assert (gold_search_done == gate_search_done);
    assert (gold_dump_value == gate_dump_value);
    assert (gold_peak1_phase == gate_peak1_phase);
    assert (gold_peak2_phase == gate_peak2_phase);
    assert (gold_peak1_value == gate_peak1_value);
    assert (gold_peak2_value == gate_peak2_value);
  end

  // writes, with their data only where a macro takes it
  always_comb begin
    assert (gold_coh_write == gate_coh_write);
    assert (gold_nc_write == gate_nc_write);
    if (gold_coh_write) begin
      assert (gold_coh_write_addr == gate_coh_write_addr);
      assert (gold_coh_write_data == gate_coh_write_data);
    end
    if (gold_nc_write) begin
      assert (gold_nc_write_addr == gate_nc_write_addr);
      assert (gold_nc_write_data == gate_nc_write_data);
    end
  end

  // the shared read word stands for one memory only while reads in one cycle meet on one address
  always_comb begin
    if (gold_coh_read && gate_coh_read) begin
      assert (gold_coh_read_addr == gate_coh_read_addr);
    end
    if (gold_nc_read && gate_nc_read) begin
      assert (gold_nc_read_addr == gate_nc_read_addr);
    end
  end

  // the extra read and a coherent write are both reachable
  always_comb begin
    cover (gate_coh_read && !gold_coh_read);
    cover (gold_coh_write && gold_coh_read);
  end

endmodule
