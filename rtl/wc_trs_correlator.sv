// =============================================================================
// wc_trs_correlator.sv : TRS burst store and lag correlation
// =============================================================================

module wc_trs_correlator
  import wc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         trs_valid,
  output logic         trs_ready,
  input  logic [127:0] trs_data,
  input  logic         trs_first,
  input  logic         trs_last,
  input  logic [3:0]   trs_symbol,
  input  logic [4:0]   trs_slot,
  input  logic [7:0]   trs_tone,
  input  logic [5:0]   trs_min_spacing,
  input  logic [3:0]   trs_weak_ratio,

  output logic         busy,
  output logic         burst_done,
  output burst_t       burst_r,
  output logic [5:0]   burst_min_spacing,
  output logic [3:0]   burst_weak_ratio,
  output logic         st_trs_restart
);

  // Symbol roles, one-hot
  localparam logic [3:0] ROLE_A = 4'b0001;
  localparam logic [3:0] ROLE_B = 4'b0010;
  localparam logic [3:0] ROLE_C = 4'b0100;
  localparam logic [3:0] ROLE_D = 4'b1000;

  typedef enum logic [1:0] {
    EMPTY,
    HAVE_A,
    HAVE_B,
    HAVE_C
  } burst_state_t;

  // ---------------------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------------------
  logic [1:0] gap;
  logic       accept;

  assign trs_ready = gap == 2'd0;
  assign accept    = trs_valid & trs_ready;

  always_ff @(posedge clk) begin
    if (rst)
      gap <= 2'd0;
    else if (accept)
      gap <= 2'd3;
    else if (gap != 2'd0)
      gap <= gap - 2'd1;
  end

  // Input register
  logic         in_clk;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_symbol;
  logic [4:0]   in_slot;
  logic [7:0]   in_tone;
  logic [5:0]   in_min_spacing;
  logic [3:0]   in_weak_ratio;

  wc_clock_gate in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data        <= trs_data;
    in_first       <= trs_first;
    in_last        <= trs_last;
    in_symbol      <= trs_symbol;
    in_slot        <= trs_slot;
    in_tone        <= trs_tone;
    in_min_spacing <= trs_min_spacing;
    in_weak_ratio  <= trs_weak_ratio;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // ---------------------------------------------------------------------------
  // Burst state
  // ---------------------------------------------------------------------------
  burst_state_t state;
  logic [4:0]   burst_slot;
  logic [3:0]   burst_symbol;
  logic [3:0]   symbol_role;
  logic [4:0]   next_slot;
  logic         same_symbol;
  logic         later_symbol;
  logic [3:0]   first_role;
  logic [3:0]   role;
  logic         decide;

  assign next_slot    = (burst_slot == 5'd19) ? 5'd0 : burst_slot + 5'd1;
  assign same_symbol  = in_symbol == burst_symbol;
  assign later_symbol = {1'b0, in_symbol} == {1'b0, burst_symbol} + 5'd4;

  always_comb begin
    first_role = ROLE_A;
    case (state)
      HAVE_A:
        if (in_slot == burst_slot && later_symbol)
          first_role = ROLE_B;
      HAVE_B:
        if (in_slot == next_slot && same_symbol)
          first_role = ROLE_C;
      HAVE_C:
        if (in_slot == next_slot && later_symbol)
          first_role = ROLE_D;
      default:
        first_role = ROLE_A;
    endcase
  end

  assign decide = in_valid & in_first;
  assign role   = in_first ? first_role : symbol_role;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= EMPTY;
      symbol_role    <= 4'd0;
      st_trs_restart <= 1'b0;
    end
    else begin
      st_trs_restart <= decide & (state != EMPTY) & first_role[0];
      if (decide) begin
        symbol_role <= first_role;
        case (1'b1)
          first_role[0]:
            state <= HAVE_A;
          first_role[1]:
            state <= HAVE_B;
          first_role[2]:
            state <= HAVE_C;
          default:
            state <= EMPTY;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide & first_role[0]) begin
      burst_slot   <= in_slot;
      burst_symbol <= in_symbol;
    end
  end

  // The search uses the settings of the slot in which the burst completes
  always_ff @(posedge clk) begin
    if (decide & first_role[3]) begin
      burst_min_spacing <= in_min_spacing;
      burst_weak_ratio  <= in_weak_ratio;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol macros
  // ---------------------------------------------------------------------------
  // A is stored in macro 0 and B in macro 1, at the tone index. Both macros
  // take address and write data straight from the input register, which holds
  // until the next beat four cycles later.
  logic         store_a_enable;
  logic         store_a_write;
  logic         store_b_enable;
  logic         store_b_write;
  logic [127:0] store_a_read;
  logic [127:0] store_b_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_a_enable <= 1'b0;
      store_a_write  <= 1'b0;
      store_b_enable <= 1'b0;
      store_b_write  <= 1'b0;
    end
    else begin
      store_a_enable <= in_valid & (role != 4'd0);
      store_a_write  <= in_valid & role[0];
      store_b_enable <= in_valid & (role[3:1] != 3'd0);
      store_b_write  <= in_valid & role[1];
    end
  end

  wc_sram_256x128 store_a (
    .clk        (clk),
    .enable     (store_a_enable),
    .write      (store_a_write),
    .address    (in_tone),
    .write_data (in_data),
    .read_data  (store_a_read)
  );

  wc_sram_256x128 store_b (
    .clk        (clk),
    .enable     (store_b_enable),
    .write      (store_b_write),
    .address    (in_tone),
    .write_data (in_data),
    .read_data  (store_b_read)
  );

  // ---------------------------------------------------------------------------
  // Beat pipeline control
  // ---------------------------------------------------------------------------
  logic [3:0] access_role;
  logic       access_last;
  logic [3:0] fetch_role;
  logic       fetch_last;
  logic [3:0] operand_role;
  logic       operand_last;
  logic [1:0] antenna;
  logic       operand_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_role  <= 4'd0;
      fetch_role   <= 4'd0;
      operand_role <= 4'd0;
      antenna      <= 2'd0;
    end
    else begin
      access_role <= in_valid ? role : 4'd0;
      fetch_role  <= access_role;
      if (fetch_role != 4'd0) begin
        operand_role <= fetch_role;
        antenna      <= 2'd0;
      end
      else if (operand_active) begin
        antenna <= antenna + 2'd1;
        if (antenna == 2'd3)
          operand_role <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_last <= in_last;
    fetch_last  <= access_last;
    if (fetch_role != 4'd0)
      operand_last <= fetch_last;
  end

  assign operand_active = operand_role != 4'd0;

  // ---------------------------------------------------------------------------
  // Operand words
  // ---------------------------------------------------------------------------
  // Each word is captured in the cycle after its macro access and shifted down
  // one antenna a cycle, so the multipliers see only the low 32 bits.
  logic         load_a;
  logic         load_b;
  logic         load_x;
  logic         word_a_clk;
  logic         word_b_clk;
  logic         word_x_clk;
  logic [127:0] word_a;
  logic [127:0] word_b;
  logic [127:0] word_x;

  assign load_a = fetch_role[3:1] != 3'd0;
  assign load_b = fetch_role[3:2] != 2'd0;
  assign load_x = load_a;

  wc_clock_gate word_a_gate (
    .clk         (clk),
    .enable      (load_a | operand_active),
    .test_enable (scan_en),
    .gated_clk   (word_a_clk)
  );

  wc_clock_gate word_b_gate (
    .clk         (clk),
    .enable      (load_b | operand_active),
    .test_enable (scan_en),
    .gated_clk   (word_b_clk)
  );

  wc_clock_gate word_x_gate (
    .clk         (clk),
    .enable      (load_x | operand_active),
    .test_enable (scan_en),
    .gated_clk   (word_x_clk)
  );

  always_ff @(posedge word_a_clk) begin
    if (load_a)
      word_a <= store_a_read;
    else
      word_a <= {32'd0, word_a[127:32]};
  end

  always_ff @(posedge word_b_clk) begin
    if (load_b)
      word_b <= store_b_read;
    else
      word_b <= {32'd0, word_b[127:32]};
  end

  always_ff @(posedge word_x_clk) begin
    if (load_x)
      word_x <= in_data;
    else
      word_x <= {32'd0, word_x[127:32]};
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------
  // The current antenna is copied out of the word registers so that the
  // multipliers start from flops of their own
  logic               operand_clk;
  logic signed [15:0] stored_re [2];
  logic signed [15:0] stored_im [2];
  logic [3:0]         pick_role;
  logic               pick_done;

  wc_clock_gate operand_gate (
    .clk         (clk),
    .enable      (operand_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The new sample feeds all sixteen 16x8 multipliers, so each product term
  // gets its own copy. Kept apart, because merged copies left one register
  // with a fanout of about 190 and a 350 ps buffer tree.
  (* keep *) logic [31:0] sample [2][4];

  always_ff @(posedge operand_clk) begin
    stored_re[0] <= word_a[15:0];
    stored_im[0] <= word_a[31:16];
    stored_re[1] <= word_b[15:0];
    stored_im[1] <= word_b[31:16];
    for (int s = 0; s < 2; s++) begin
      for (int term = 0; term < 4; term++) begin
        sample[s][term] <= word_x[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_role <= 4'd0;
      pick_done <= 1'b0;
    end
    else begin
      pick_role <= {operand_role[3:1], operand_role[0] & (antenna == 2'd0)};
      pick_done <= operand_role[3] & operand_last & (antenna == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 16x16 product is formed as four 16x4 products on the nibbles of the
  // new sample, the top nibble signed. The pair stage below adds the nibble
  // products of each byte, so the multiply is split across two cycles without
  // a stage of its own (a single 16x8 product missed 1 GHz at SS by 24 ps).
  // Index [s][term][nibble]: s = 0 for A, 1 for B; terms re*x_re, im*x_im,
  // re*x_im, im*x_re; nibble 0 lowest.
  logic               product_clk;
  logic signed [19:0] partial [2][4][4];
  logic [3:0]         product_role;
  logic               product_done;

  function automatic logic signed [19:0] sample_nibble(input logic [31:0] word, input int part, input int nibble);
    logic [3:0] nibble_value;
    nibble_value = word[16 * part + 4 * nibble +: 4];
    return (nibble == 3) ? 20'(signed'(nibble_value)) : {16'd0, nibble_value};
  endfunction

  wc_clock_gate product_gate (
    .clk         (clk),
    .enable      (pick_role != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[s][0][nibble] <= 20'(stored_re[s]) * sample_nibble(sample[s][0], 0, nibble);
        partial[s][1][nibble] <= 20'(stored_im[s]) * sample_nibble(sample[s][1], 1, nibble);
        partial[s][2][nibble] <= 20'(stored_re[s]) * sample_nibble(sample[s][2], 1, nibble);
        partial[s][3][nibble] <= 20'(stored_im[s]) * sample_nibble(sample[s][3], 0, nibble);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_role <= 4'd0;
      product_done <= 1'b0;
    end
    else begin
      product_role <= pick_role;
      product_done <= pick_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Complex products conj(A)*x and conj(B)*x
  // ---------------------------------------------------------------------------
  // Terms are first combined per byte, then the byte sums are merged.
  logic               pair_clk;
  logic signed [24:0] pair_high_re [2];
  logic signed [24:0] pair_high_im [2];
  logic signed [24:0] pair_low_re [2];
  logic signed [24:0] pair_low_im [2];
  logic [3:0]         pair_role;
  logic               pair_done;

  function automatic logic signed [24:0] byte_product(input logic signed [19:0] high, input logic signed [19:0] low);
    return (25'(high) <<< 4) + 25'(low);
  endfunction

  wc_clock_gate pair_gate (
    .clk         (clk),
    .enable      (product_role != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int s = 0; s < 2; s++) begin
      pair_high_re[s] <= byte_product(partial[s][0][3], partial[s][0][2]) + byte_product(partial[s][1][3], partial[s][1][2]);
      pair_low_re[s]  <= byte_product(partial[s][0][1], partial[s][0][0]) + byte_product(partial[s][1][1], partial[s][1][0]);
      pair_high_im[s] <= byte_product(partial[s][2][3], partial[s][2][2]) - byte_product(partial[s][3][3], partial[s][3][2]);
      pair_low_im[s]  <= byte_product(partial[s][2][1], partial[s][2][0]) - byte_product(partial[s][3][1], partial[s][3][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_role <= 4'd0;
      pair_done <= 1'b0;
    end
    else begin
      pair_role <= product_role;
      pair_done <= product_done;
    end
  end

  logic               sum_clk;
  logic signed [32:0] sum_re [2];
  logic signed [32:0] sum_im [2];
  logic [3:0]         sum_role;
  logic               sum_done;

  wc_clock_gate sum_gate (
    .clk         (clk),
    .enable      (pair_role != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int s = 0; s < 2; s++) begin
      sum_re[s] <= (33'(pair_high_re[s]) <<< 8) + 33'(pair_low_re[s]);
      sum_im[s] <= (33'(pair_high_im[s]) <<< 8) + 33'(pair_low_im[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_role <= 4'd0;
      sum_done <= 1'b0;
    end
    else begin
      sum_role <= pair_role;
      sum_done <= pair_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Lag accumulators
  // ---------------------------------------------------------------------------
  // Lags in burst order 4, 10, 14, 18. B adds A*B into lag 4, C adds A*C and
  // B*C into lags 14 and 10, D adds A*D and B*D into lags 18 and 14. Each
  // 44-bit sum is split into 22-bit halves, the upper half adding one cycle
  // after the lower with its carry.
  //
  // The first antenna of an A beat clears both halves when it reaches the
  // upper stage, not the lower, because the lower stage of an A beat that
  // directly follows D would otherwise clear the lower halves in the cycle
  // before burst_done shows them. The later antennas of an A beat clear
  // nothing, so that a B beat right behind it accumulates from zero.
  logic               upper_clk;
  logic signed [10:0] upper_re [2];
  logic signed [10:0] upper_im [2];
  logic [3:0]         upper_role;
  logic               upper_done;
  logic [3:0]         lower_add;
  logic [3:0]         upper_add;
  logic               lower_from_b;
  logic               upper_from_b;
  logic [3:0]         lag_clear;

  wc_clock_gate upper_gate (
    .clk         (clk),
    .enable      (sum_role[3:1] != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    for (int s = 0; s < 2; s++) begin
      upper_re[s] <= sum_re[s][32:22];
      upper_im[s] <= sum_im[s][32:22];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_role <= 4'd0;
      upper_done <= 1'b0;
      burst_done <= 1'b0;
    end
    else begin
      upper_role <= sum_role;
      upper_done <= sum_done;
      burst_done <= upper_done;
    end
  end

  // Lag enables and the lag 14 source, registered one stage early. Lag 14
  // takes B*x on D beats and A*x on C beats, every other lag has one source.
  always_ff @(posedge clk) begin
    if (rst) begin
      lower_add <= 4'd0;
      upper_add <= 4'd0;
      lag_clear <= 4'd0;
    end
    else begin
      lower_add <= {pair_role[3], pair_role[2] | pair_role[3], pair_role[2], pair_role[1]};
      upper_add <= {sum_role[3], sum_role[2] | sum_role[3], sum_role[2], sum_role[1]};
      lag_clear <= {4{sum_role[0]}};
    end
  end

  always_ff @(posedge clk) begin
    lower_from_b <= pair_role[3];
    upper_from_b <= sum_role[3];
  end

  for (genvar lag = 0; lag < 4; lag++) begin : g_lag
    logic               low_clk;
    logic               high_clk;
    logic [21:0]        low_re;
    logic [21:0]        low_im;
    logic               carry_re;
    logic               carry_im;
    logic [21:0]        high_re;
    logic [21:0]        high_im;
    logic [21:0]        add_re;
    logic [21:0]        add_im;
    logic signed [21:0] add_upper_re;
    logic signed [21:0] add_upper_im;

    localparam int SIDE = (lag == 1) ? 1 : 0;

    if (lag == 2) begin : g_switch
      assign add_re       = lower_from_b ? sum_re[1][21:0] : sum_re[0][21:0];
      assign add_im       = lower_from_b ? sum_im[1][21:0] : sum_im[0][21:0];
      assign add_upper_re = 22'(upper_from_b ? upper_re[1] : upper_re[0]);
      assign add_upper_im = 22'(upper_from_b ? upper_im[1] : upper_im[0]);
    end
    else begin : g_fixed
      assign add_re       = sum_re[SIDE][21:0];
      assign add_im       = sum_im[SIDE][21:0];
      assign add_upper_re = 22'(upper_re[SIDE]);
      assign add_upper_im = 22'(upper_im[SIDE]);
    end

    wc_clock_gate low_gate (
      .clk         (clk),
      .enable      (lower_add[lag] | lag_clear[lag]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    wc_clock_gate high_gate (
      .clk         (clk),
      .enable      (upper_add[lag] | lag_clear[lag]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (lag_clear[lag]) begin
        {carry_re, low_re} <= 23'd0;
        {carry_im, low_im} <= 23'd0;
      end
      else begin
        {carry_re, low_re} <= {1'b0, low_re} + {1'b0, add_re};
        {carry_im, low_im} <= {1'b0, low_im} + {1'b0, add_im};
      end
    end

    always_ff @(posedge high_clk) begin
      if (lag_clear[lag]) begin
        high_re <= 22'd0;
        high_im <= 22'd0;
      end
      else begin
        high_re <= high_re + add_upper_re + 22'(carry_re);
        high_im <= high_im + add_upper_im + 22'(carry_im);
      end
    end

    assign burst_r[lag] = {high_im, low_im, high_re, low_re};
  end

  assign busy = in_valid | (access_role != 4'd0) | (fetch_role != 4'd0) | operand_active
              | (pick_role != 4'd0) | (product_role != 4'd0) | (pair_role != 4'd0)
              | (sum_role != 4'd0) | (upper_role != 4'd0) | burst_done;

endmodule
