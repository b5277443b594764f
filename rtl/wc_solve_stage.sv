// =============================================================================
// wc_solve_stage.sv : DMRS absorption into the estimate banks
// =============================================================================

module wc_solve_stage
  import wc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         dmrs_valid,
  output logic         dmrs_ready,
  input  logic [127:0] dmrs_data,
  input  logic         dmrs_first,
  input  logic         dmrs_last,
  input  logic [3:0]   dmrs_symbol,
  input  logic [8:0]   dmrs_pilot,

  input  logic         slot_begin,
  input  weights_t     weights,
  input  logic [2:0]   dmrs_count,
  input  dmrs_pos_t    dmrs_pos,

  output logic         symbol_done,
  output logic [1:0]   symbol_index,
  output logic         busy,
  output logic         st_dmrs_unmatched,

  output logic         solve_rd_en,
  output logic         solve_wr_en,
  output logic [10:0]  solve_word,
  output logic [63:0]  solve_wr_data,
  input  logic [63:0]  bank_rd_data
);

  // ---------------------------------------------------------------------------
  // Beat schedule
  // ---------------------------------------------------------------------------
  // step[k] marks a beat k cycles after its input register was loaded. Antenna
  // a is read at step 2a+1 and written back at step 2a+8, so reads fall on odd
  // and writes on even steps. A second beat may start 8, 10, 12 or 14 or more
  // cycles after the first; a start 9, 11 or 13 cycles later would put its
  // reads on the write cycles of the first, so ready is held low then.
  logic [14:0] step;
  logic        accept;

  assign dmrs_ready = (step[6:0] == 7'd0) & ~step[8] & ~step[10] & ~step[12];
  assign accept     = dmrs_valid & dmrs_ready;
  assign busy       = step != 15'd0;

  always_ff @(posedge clk) begin
    if (rst)
      step <= 15'd0;
    else
      step <= {step[13:0], accept};
  end

  // Input register
  logic         in_clk;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_symbol;
  logic [8:0]   in_pilot;

  wc_clock_gate in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data   <= dmrs_data;
    in_first  <= dmrs_first;
    in_last   <= dmrs_last;
    in_symbol <= dmrs_symbol;
    in_pilot  <= dmrs_pilot;
  end

  // ---------------------------------------------------------------------------
  // Symbol match
  // ---------------------------------------------------------------------------
  logic       decide;
  logic       found;
  logic [1:0] found_index;
  logic       slot_fresh;
  logic       symbol_matched;
  logic       symbol_clear;
  logic [1:0] matched_index;
  logic       head_matched;
  logic       head_clear;

  assign decide = step[0] & in_first;

  always_comb begin
    found       = 1'b0;
    found_index = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (dmrs_pos[index] == in_symbol && dmrs_count > 3'(index)) begin
        found       = 1'b1;
        found_index = 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_fresh        <= 1'b1;
      symbol_matched    <= 1'b0;
      st_dmrs_unmatched <= 1'b0;
    end
    else begin
      st_dmrs_unmatched <= decide & ~found;
      if (slot_begin)
        slot_fresh <= 1'b1;
      else if (decide & found)
        slot_fresh <= 1'b0;
      if (decide)
        symbol_matched <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      symbol_clear  <= slot_fresh;
      matched_index <= found_index;
    end
  end

  assign head_matched = in_first ? found : symbol_matched;
  assign head_clear   = in_first ? slot_fresh : symbol_clear;

  // Beat flags for steps 7 and later, when the next beat may own the head
  logic       tail_matched;
  logic       tail_clear;
  logic       tail_last;
  logic [1:0] tail_index;
  logic [8:0] tail_pilot;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      tail_matched <= symbol_matched;
      tail_clear   <= symbol_clear;
      tail_last    <= in_last;
      tail_index   <= matched_index;
      tail_pilot   <= in_pilot;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------
  // The first matched symbol of a slot starts from zero, so its words are
  // written without a read.
  logic       read_issue;
  logic [1:0] read_antenna;
  logic       write_slot;
  logic       write_issue;
  logic [1:0] write_antenna;

  assign read_issue   = step[0] ? (head_matched & ~head_clear)
                                : ((step[2] | step[4] | step[6]) & symbol_matched & ~symbol_clear);
  assign read_antenna = {step[4] | step[6], step[2] | step[6]};

  assign write_slot    = step[7] | step[9] | step[11] | step[13];
  assign write_issue   = write_slot & tail_matched;
  assign write_antenna = {step[11] | step[13], step[9] | step[13]};

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_rd_en <= 1'b0;
      solve_wr_en <= 1'b0;
    end
    else begin
      solve_rd_en <= read_issue;
      solve_wr_en <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot)
      solve_word <= {tail_pilot, write_antenna};
    else
      solve_word <= {in_pilot, read_antenna};
  end

  // ---------------------------------------------------------------------------
  // Products G*y, one cluster a cycle
  // ---------------------------------------------------------------------------
  // An antenna takes two cycles: cluster 0 is multiplied at steps 2, 4, 6, 8
  // and cluster 1 at steps 3, 5, 7, 9.
  logic               sample_clk;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic               operand_clk;
  logic               cluster;
  logic signed [11:0] weight_re;
  logic signed [11:0] weight_im;

  wc_clock_gate sample_gate (
    .clk         (clk),
    .enable      (step[1] | step[3] | step[5] | step[7]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    case (1'b1)
      step[3]: begin
        sample_re <= in_data[47:32];
        sample_im <= in_data[63:48];
      end
      step[5]: begin
        sample_re <= in_data[79:64];
        sample_im <= in_data[95:80];
      end
      step[7]: begin
        sample_re <= in_data[111:96];
        sample_im <= in_data[127:112];
      end
      default: begin
        sample_re <= in_data[15:0];
        sample_im <= in_data[31:16];
      end
    endcase
  end

  assign cluster = step[2] | step[4] | step[6] | step[8];

  wc_clock_gate operand_gate (
    .clk         (clk),
    .enable      (step[8:1] != 8'd0),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weight_re <= weights[cluster][matched_index][11:0];
    weight_im <= weights[cluster][matched_index][23:12];
  end

  // Partial products on the low and high sample bytes, terms Gre*yre,
  // Gim*yim, Gre*yim, Gim*yre
  logic               partial_clk;
  logic signed [19:0] partial_low [4];
  logic signed [19:0] partial_high [4];

  wc_clock_gate partial_gate (
    .clk         (clk),
    .enable      (step[9:2] != 8'd0),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low[0]  <= weight_re * $signed({1'b0, sample_re[7:0]});
    partial_low[1]  <= weight_im * $signed({1'b0, sample_im[7:0]});
    partial_low[2]  <= weight_re * $signed({1'b0, sample_im[7:0]});
    partial_low[3]  <= weight_im * $signed({1'b0, sample_re[7:0]});
    partial_high[0] <= weight_re * $signed(sample_re[15:8]);
    partial_high[1] <= weight_im * $signed(sample_im[15:8]);
    partial_high[2] <= weight_re * $signed(sample_im[15:8]);
    partial_high[3] <= weight_im * $signed(sample_re[15:8]);
  end

  // Real and imaginary sums by byte, with the rounding constant of rnd(., 14)
  logic               byte_clk;
  logic signed [20:0] high_sum_re;
  logic signed [20:0] high_sum_im;
  logic signed [21:0] low_sum_re;
  logic signed [21:0] low_sum_im;

  wc_clock_gate byte_gate (
    .clk         (clk),
    .enable      (step[10:3] != 8'd0),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    high_sum_re <= 21'(partial_high[0]) - 21'(partial_high[1]);
    high_sum_im <= 21'(partial_high[2]) + 21'(partial_high[3]);
    low_sum_re  <= 22'(partial_low[0]) - 22'(partial_low[1]) + 22'sd8192;
    low_sum_im  <= 22'(partial_low[2]) + 22'(partial_low[3]) + 22'sd8192;
  end

  // Rounded contribution rnd(G*y, 14), cluster 0 at steps 4, 6, 8, 10 and
  // cluster 1 one cycle later
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic               term_clk [2];
  logic signed [15:0] cluster0_re;
  logic signed [15:0] cluster0_im;
  logic signed [15:0] cluster1_re;
  logic signed [15:0] cluster1_im;

  assign term_re = 16'(((30'(high_sum_re) <<< 8) + 30'(low_sum_re)) >>> 14);
  assign term_im = 16'(((30'(high_sum_im) <<< 8) + 30'(low_sum_im)) >>> 14);

  wc_clock_gate term_0_gate (
    .clk         (clk),
    .enable      (step[4] | step[6] | step[8] | step[10]),
    .test_enable (scan_en),
    .gated_clk   (term_clk[0])
  );

  wc_clock_gate term_1_gate (
    .clk         (clk),
    .enable      (step[5] | step[7] | step[9] | step[11]),
    .test_enable (scan_en),
    .gated_clk   (term_clk[1])
  );

  always_ff @(posedge term_clk[0]) begin
    cluster0_re <= term_re;
    cluster0_im <= term_im;
  end

  always_ff @(posedge term_clk[1]) begin
    cluster1_re <= term_re;
    cluster1_im <= term_im;
  end

  // ---------------------------------------------------------------------------
  // Accumulate with saturation
  // ---------------------------------------------------------------------------
  // The old word is forced to zero on capture for the first matched symbol of
  // a slot, because no read was issued and the bank output is stale.
  logic               old_clear;
  logic               old_clk;
  logic [63:0]        old_word;
  logic signed [15:0] term_part [4];
  logic               sum_clk;
  logic signed [16:0] new_sum [4];
  logic [15:0]        new_part [4];

  always_ff @(posedge clk) begin
    if (step[3] | step[5] | step[7])
      old_clear <= symbol_clear;
    else
      old_clear <= tail_clear;
  end

  wc_clock_gate old_gate (
    .clk         (clk),
    .enable      (step[4] | step[6] | step[8] | step[10]),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_word <= old_clear ? 64'd0 : bank_rd_data;
  end

  assign term_part[0] = cluster0_re;
  assign term_part[1] = cluster0_im;
  assign term_part[2] = cluster1_re;
  assign term_part[3] = cluster1_im;

  wc_clock_gate sum_gate (
    .clk         (clk),
    .enable      (step[6] | step[8] | step[10] | step[12]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar part = 0; part < 4; part++) begin : g_part
    always_ff @(posedge sum_clk)
      new_sum[part] <= 17'($signed(old_word[16*part+15:16*part])) + 17'(term_part[part]);

    always_comb begin
      if (new_sum[part][16] != new_sum[part][15])
        new_part[part] = {new_sum[part][16], {15{~new_sum[part][16]}}};
      else
        new_part[part] = new_sum[part][15:0];
    end
  end

  logic write_clk;

  wc_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_slot),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    solve_wr_data <= {new_part[3], new_part[2], new_part[1], new_part[0]};
  end

  // ---------------------------------------------------------------------------
  // Symbol completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      symbol_done <= 1'b0;
    else
      symbol_done <= step[14] & tail_last & tail_matched;
  end

  always_ff @(posedge clk) begin
    if (step[14])
      symbol_index <= tail_index;
  end

endmodule
