module acq_slice #(
  parameter int TAPS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [31:0]             freq,
  input  logic [31:0]             phase,
  input  logic [3:0]              shift,
  input  logic                    dwell_load,
  input  logic                    smp_take,
  input  logic [3:0]              smp_i,
  input  logic [3:0]              smp_q,
  input  logic [$clog2(TAPS)-1:0] fill_pos,
  input  logic                    swap,
  input  logic [TAPS*4-1:0]       weights,
  input  logic                    eval,
  input  logic [8:0]              eval_phase,
  input  logic                    first_block,
  input  logic                    last_block,
  input  logic                    first_interval,
  input  logic                    last_interval,
  input  logic                    search_start,
  output logic                    search_done,
  input  logic                    dump_read,
  input  logic [8:0]              dump_phase,
  output logic [31:0]             dump_value,
  // abort is the interface's own name, which only clashes with a C++ word in the linter
  /* verilator lint_off SYMRSVDWORD */
  input  logic                    abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [8:0]              peak1_phase,
  output logic [8:0]              peak2_phase,
  output logic [31:0]             peak1_value,
  output logic [31:0]             peak2_value
);

  // smallest signed width that holds count products of -32 x -8
  function automatic int sum_width(input int count);
    int width;
    width = 10;
    while (count * 256 >= (1 << (width - 1))) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int POSITION_WIDTH = $clog2(TAPS);
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (TAPS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_TERMS = 2 * GROUP_SIZE + 1;
  localparam int GROUP_WIDTH = sum_width(GROUP_SIZE);
  localparam int PARTIAL_WIDTH = sum_width(TAPS);

  // 256 intervals of at most 49,152 stay below 2^24, so the grid needs 24 bits and never
  // reaches the limit at 2^32 - 1. the upper byte of a grid word is written as zero
  localparam int GRID_WIDTH = 24;

  function automatic logic signed [2:0] carrier_cos(input logic [3:0] angle);
    case (angle)
      4'd0, 4'd1, 4'd15: return 3'sd3;
      4'd2, 4'd14: return 3'sd2;
      4'd3, 4'd13: return 3'sd1;
      4'd4, 4'd12: return 3'sd0;
      4'd5, 4'd11: return -3'sd1;
      4'd6, 4'd10: return -3'sd2;
      default: return -3'sd3;
    endcase
  endfunction

  // a rotated sample lies in -32..32, so +32 is the only value that sat6 changes
  function automatic logic [5:0] saturate6(input logic signed [6:0] value);
    if (value == 7'sd32) begin
      return 6'd31;
    end else begin
      return value[5:0];
    end
  endfunction

  logic                                    nco_clk;
  logic                                    sample_clk;
  logic                                    work_clk;
  logic                                    datapath_clk;

  logic [31:0]                             carrier;
  logic signed [2:0]                       rotate_cos;
  logic signed [2:0]                       rotate_sin;
  logic                                    take_valid;
  logic signed [3:0]                       take_i;
  logic signed [3:0]                       take_q;
  logic [POSITION_WIDTH-1:0]               take_position;
  logic                                    wiped_valid;
  logic [5:0]                              wiped_i;
  logic [5:0]                              wiped_q;
  logic [POSITION_WIDTH-1:0]               wiped_position;
  logic [1:0][TAPS-1:0][5:0]               fill;
  logic [1:0][TAPS-1:0][5:0]               work;

  logic                                    valid1;
  logic                                    valid2;
  logic                                    valid3;
  logic                                    valid4;
  logic                                    valid5;
  logic                                    valid6;
  logic [8:0]                              phase1;
  logic [8:0]                              phase2;
  logic [8:0]                              phase3;
  logic [8:0]                              phase4;
  logic [8:0]                              phase5;
  logic [8:0]                              phase6;
  logic                                    first_block1;
  logic                                    first_block2;
  logic                                    first_block3;
  logic                                    last_block1;
  logic                                    last_block2;
  logic                                    last_block3;
  logic                                    last_block4;
  logic                                    first_interval1;
  logic                                    first_interval2;
  logic                                    first_interval3;
  logic                                    first_interval4;
  logic                                    first_interval5;
  logic                                    last_interval1;
  logic                                    last_interval2;
  logic                                    last_interval3;
  logic                                    last_interval4;
  logic                                    last_interval5;
  logic                                    last_interval6;

  logic [TAPS-1:0]                         low_negate_next;
  logic [TAPS-1:0]                         high_negate_next;
  logic [1:0][TAPS-1:0][6:0]               low_term_next;
  logic [1:0][TAPS-1:0][6:0]               high_term_next;
  logic [TAPS-1:0]                         low_negate;
  logic [TAPS-1:0]                         high_negate;
  logic [1:0][TAPS-1:0][6:0]               low_term;
  logic [1:0][TAPS-1:0][6:0]               high_term;
  logic [GROUPS-1:0][2:0]                  low_count;
  logic [GROUPS-1:0][2:0]                  high_count;
  logic [GROUPS-1:0][5:0]                  correction;
  logic [31:0]                             coherent_read_data;
  logic [31:0]                             coherent_read;
  logic [31:0]                             coherent_word;
  logic [1:0][14:0]                        magnitude;
  logic [1:0]                              negative;
  logic                                    i_larger;
  logic [15:0]                             envelope_i;
  logic [15:0]                             envelope_q;
  logic [15:0]                             envelope;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                             grid_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GRID_WIDTH-1:0]                   grid_read;
  logic [GRID_WIDTH-1:0]                   grid_previous;
  logic [GRID_WIDTH-1:0]                   noncoherent;
  logic [GRID_WIDTH-1:0]                   peak1_grid;
  logic [GRID_WIDTH-1:0]                   peak2_grid;

  logic                                    coherent_read_enable;
  logic                                    grid_eval_read;
  logic                                    grid_read_enable;
  logic [8:0]                              grid_read_addr;
  logic                                    grid_read_pending;
  logic                                    search_read;
  logic [8:0]                              search_addr;

  // clock gates
  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (take_valid || dwell_load),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_take || take_valid || wiped_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (eval || valid1 || valid2 || valid3 || valid4 || valid5 || grid_read_pending),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // sample capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      wiped_valid <= 1'b0;
    end else begin
      take_valid <= smp_take;
      wiped_valid <= take_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    take_i <= smp_i;
    take_q <= smp_q;
    take_position <= fill_pos;
  end

  // carrier oscillator
  // the phase steps in the cycle after the sample, so a start that comes with the first
  // sample of its dwell still has that sample rotated by the loaded phase
  always_ff @(posedge nco_clk) begin
    if (dwell_load) begin
      carrier <= phase;
    end else begin
      carrier <= carrier + freq;
    end
  end

  // carrier wipe-off
  assign rotate_cos = carrier_cos(carrier[31:28]);
  assign rotate_sin = carrier_cos(carrier[31:28] - 4'd4);

  always_ff @(posedge sample_clk) begin
    wiped_i <= saturate6(7'(take_i * rotate_cos) + 7'(take_q * rotate_sin));
    wiped_q <= saturate6(7'(take_q * rotate_cos) - 7'(take_i * rotate_sin));
    wiped_position <= take_position;
  end

  // fill and work buffers
  always_ff @(posedge sample_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (wiped_valid && wiped_position == POSITION_WIDTH'(k)) begin
        fill[0][k] <= wiped_i;
        fill[1][k] <= wiped_q;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    work <= fill;
  end

  // evaluation control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      grid_read_pending <= 1'b0;
    end else begin
      valid1 <= eval;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4 && last_block4;
      valid6 <= valid5;
      grid_read_pending <= grid_read_enable;
    end
  end

  always_ff @(posedge datapath_clk) begin
    phase1 <= eval_phase;
    first_block1 <= first_block;
    last_block1 <= last_block;
    first_interval1 <= first_interval;
    last_interval1 <= last_interval;
    phase2 <= phase1;
    first_block2 <= first_block1;
    last_block2 <= last_block1;
    first_interval2 <= first_interval1;
    last_interval2 <= last_interval1;
    phase3 <= phase2;
    first_block3 <= first_block2;
    last_block3 <= last_block2;
    first_interval3 <= first_interval2;
    last_interval3 <= last_interval2;
    phase4 <= phase3;
    last_block4 <= last_block3;
    first_interval4 <= first_interval3;
    last_interval4 <= last_interval3;
    phase5 <= phase4;
    first_interval5 <= first_interval4;
    last_interval5 <= last_interval4;
    phase6 <= phase5;
    last_interval6 <= last_interval5;
  end

  // e1 products
  // radix-4 booth with weight = low + 4 high and digits in -2..2. each product is registered as
  // its two selected multiples in ones' complement, because the far weight register leaves no
  // time for their add. stage a adds them together with the +1 of every negated multiple
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [3:0] weight;
    logic       low_one;
    logic       low_two;
    logic       high_one;
    logic       high_two;

    assign weight = weights[4*k +: 4];
    assign low_one = weight[0];
    assign low_two = weight[1] && !weight[0];
    assign high_one = weight[2] ^ weight[1];
    assign high_two = weight[3] ? !weight[2] && !weight[1] : weight[2] && weight[1];
    assign low_negate_next[k] = weight[1];
    assign high_negate_next[k] = weight[3];

    for (genvar r = 0; r < 2; r++) begin : g_rail
      logic [6:0] sample;

      assign sample = 7'($signed(work[r][k]));
      assign low_term_next[r][k] = (({7{low_one}} & sample) | ({7{low_two}} & (sample << 1))) ^ {7{weight[1]}};
      assign high_term_next[r][k] = (({7{high_one}} & sample) | ({7{high_two}} & (sample << 1))) ^ {7{weight[3]}};
    end
  end

  always_ff @(posedge datapath_clk) begin
    low_negate <= low_negate_next;
    high_negate <= high_negate_next;
    low_term <= low_term_next;
    high_term <= high_term_next;
  end

  // e2 tree stage a
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      low_count[g] = '0;
      high_count[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        if (GROUP_SIZE * g + j < TAPS) begin
          low_count[g] = low_count[g] + 3'(low_negate[GROUP_SIZE*g+j]);
          high_count[g] = high_count[g] + 3'(high_negate[GROUP_SIZE*g+j]);
        end
      end
      correction[g] = 6'(low_count[g]) + 6'({high_count[g], 2'b00});
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic [TAPS-1:0][6:0]               low;
    logic [TAPS-1:0][6:0]               high;
    logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_next;
    logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
    logic [GROUPS-1:0][PARTIAL_WIDTH-1:0] group_wide;
    logic [PARTIAL_WIDTH-1:0]           partial_next;
    logic [PARTIAL_WIDTH-1:0]           partial;
    logic [15:0]                        doubled;
    logic [15:0]                        previous;
    logic [16:0]                        total;
    logic [15:0]                        coherent;

    assign low = low_term[r];
    assign high = high_term[r];

    // group sums
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP_TERMS-1:0][GROUP_WIDTH-1:0] terms;

      always_comb begin
        terms = '0;
        terms[GROUP_TERMS-1] = GROUP_WIDTH'(correction[g]);
        for (int j = 0; j < GROUP_SIZE; j++) begin
          if (GROUP_SIZE * g + j < TAPS) begin
            terms[2*j] = GROUP_WIDTH'($signed(low[GROUP_SIZE*g+j]));
            terms[2*j+1] = GROUP_WIDTH'($signed(high[GROUP_SIZE*g+j])) << 2;
          end
        end
      end

      add_tree #(
        .COUNT (GROUP_TERMS),
        .WIDTH (GROUP_WIDTH)
      ) u_group_tree (
        .terms (terms),
        .sum   (group_next[g])
      );
    end

    always_ff @(posedge datapath_clk) begin
      group_sum <= group_next;
    end

    // e3 tree stage b
    for (genvar g = 0; g < GROUPS; g++) begin : g_widen
      assign group_wide[g] = PARTIAL_WIDTH'($signed(group_sum[g]));
    end

    add_tree #(
      .COUNT (GROUPS),
      .WIDTH (PARTIAL_WIDTH)
    ) u_partial_tree (
      .terms (group_wide),
      .sum   (partial_next)
    );

    always_ff @(posedge datapath_clk) begin
      partial <= partial_next;
    end

    // e4 coherent sum
    // the rounding bit of (partial + 2^(shift-1)) >> shift is bit shift-1, so it enters as the carry
    assign doubled = 16'($signed(partial)) << 1;
    assign previous = first_block3 ? 16'd0 : coherent_read[16*(1-r) +: 16];
    assign total = 17'($signed(previous)) + 17'($signed(partial) >>> shift) + 17'(doubled[shift]);

    always_ff @(posedge datapath_clk) begin
      if (total[16] != total[15]) begin
        coherent <= {total[16], {15{!total[16]}}};
      end else begin
        coherent <= total[15:0];
      end
    end

    assign coherent_word[16*(1-r) +: 16] = coherent;

    // e5 envelope
    // magnitudes are kept in ones' complement with a separate increment, so the compare and
    // both candidate sums run in parallel with no carry chain in front of them
    assign negative[r] = coherent[15];
    assign magnitude[r] = coherent[14:0] ^ {15{coherent[15]}};
  end

  // read data is captured straight from the macro pins, at e3 and e5
  always_ff @(posedge datapath_clk) begin
    coherent_read <= coherent_read_data;
    grid_read <= grid_read_data[GRID_WIDTH-1:0];
  end

  assign i_larger = {magnitude[0], negative[0]} >= {magnitude[1], negative[1]};
  assign envelope_i = 16'(magnitude[0]) + 16'(negative[0]) + 16'(magnitude[1][14:1]) + 16'(magnitude[1][0] && negative[1]);
  assign envelope_q = 16'(magnitude[1]) + 16'(negative[1]) + 16'(magnitude[0][14:1]) + 16'(magnitude[0][0] && negative[0]);

  always_ff @(posedge datapath_clk) begin
    envelope <= i_larger ? envelope_i : envelope_q;
  end

  // e6 noncoherent sum
  assign grid_previous = first_interval5 ? '0 : grid_read;

  always_ff @(posedge datapath_clk) begin
    noncoherent <= grid_previous + GRID_WIDTH'(envelope);
  end

  // coherent memory
  assign coherent_read_enable = valid1 && !first_block1;

  sram_2p_512x32 u_coh_ram (
    .clk        (clk),
    .read       (coherent_read_enable),
    .read_addr  (phase1),
    .read_data  (coherent_read_data),
    .write      (valid4),
    .write_addr (phase4),
    .write_data (coherent_word)
  );

  // noncoherent memory, port a shared by accumulation, second peak search and dump
  assign grid_eval_read = valid3 && last_block3 && !first_interval3;
  assign grid_read_enable = dump_read || search_read || grid_eval_read;

  always_comb begin
    if (dump_read) begin
      grid_read_addr = dump_phase;
    end else if (search_read) begin
      grid_read_addr = search_addr;
    end else begin
      grid_read_addr = phase3;
    end
  end

  sram_2p_512x32 u_nc_ram (
    .clk        (clk),
    .read       (grid_read_enable),
    .read_addr  (grid_read_addr),
    .read_data  (grid_read_data),
    .write      (valid6),
    .write_addr (phase6),
    .write_data (32'(noncoherent))
  );

  assign dump_value = 32'(grid_read);

  // peaks
  peak_tracker #(
    .WIDTH (GRID_WIDTH)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .dwell_load   (dwell_load),
    .update       (valid6 && last_interval6),
    .update_phase (phase6),
    .update_value (noncoherent),
    .search_start (search_start),
    .cancel       (abort),
    .search_read  (search_read),
    .search_addr  (search_addr),
    .read_value   (grid_read),
    .search_done  (search_done),
    .peak1_phase  (peak1_phase),
    .peak1_value  (peak1_grid),
    .peak2_phase  (peak2_phase),
    .peak2_value  (peak2_grid)
  );

  assign peak1_value = 32'(peak1_grid);
  assign peak2_value = 32'(peak2_grid);

endmodule
