// =============================================================================
// wc_lane.sv : Wiener interpolation, rotation and sum of one lane
// =============================================================================

// Synthesis maps the lane as a module of its own, and the flow flattens the
// netlist afterwards. Mapped with the rest of the block, the lane set the
// depth to which ABC relaxed every adder of the block (runs r17 and r18).
(* keep_hierarchy *)
module wc_lane
  import wc_pkg::*;
#(
  parameter int LANE_INDEX = 0,
  parameter int WINDOW     = (LANE_INDEX > 0) ? 5 : 4,
  parameter int TONES      = (LANE_INDEX > 0) ? 2 : 1
) (
  input  logic                              clk,
  input  logic                              scan_en,

  input  logic                              strobe_issue,
  input  logic                              strobe_fetch,
  input  logic                              strobe_taps,
  input  logic                              strobe_rotate,
  input  logic                              strobe_phasor,
  input  logic                              strobe_output,
  input  logic                              strobe_beat,
  input  logic                              strobe_write,
  input  logic [1:0]                        phase,
  input  logic [3:0]                        group_symbol,
  // Lane 0 never leads the group, so it leaves group_step unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              group_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              group_last,

  input  phasors_t                          phasors,
  input  sets_t                             sets,
  input  logic [TONES-1:0][3:0][3:0][23:0]  position_taps,
  input  logic [3:0][WINDOW-1:0][63:0]      window,

  output logic                              beat_valid,
  output logic [127:0]                      beat_data,
  output logic [3:0]                        beat_symbol,
  output logic                              beat_last
);

  // Lane cycle r is group cycle LANE_INDEX + 1 + r. The strobes are high in
  // the cycle before lane cycles 0, 3, 4, 7, 8, 11 and 15, and in lane cycle 15.

  // ---------------------------------------------------------------------------
  // Beat coordinates
  // ---------------------------------------------------------------------------
  logic [3:0]              issue_symbol;
  logic                    issue_last;
  logic [3:0]              fetch_symbol;
  logic                    fetch_last;
  logic [1:0]              fetch_set [2];
  logic [3:0]              rotate_symbol;
  logic                    rotate_last;
  logic [3:0]              output_symbol;
  logic                    output_last;
  logic [1:0]              antenna;
  logic [WINDOW-1:0][63:0] row;
  logic [3:0][3:0][23:0]   tone_taps;

  always_ff @(posedge clk) begin
    if (strobe_issue)
      issue_last <= group_last & (LANE_INDEX == LANES - 1);
    if (strobe_fetch) begin
      fetch_symbol <= issue_symbol;
      fetch_last   <= issue_last;
      fetch_set[0] <= sets[0][issue_symbol];
      fetch_set[1] <= sets[1][issue_symbol];
    end
    if (strobe_rotate) begin
      rotate_symbol <= fetch_symbol;
      rotate_last   <= fetch_last;
    end
    if (strobe_output) begin
      output_symbol <= rotate_symbol;
      output_last   <= rotate_last;
    end
    if (strobe_beat) begin
      beat_symbol <= output_symbol;
      beat_last   <= output_last;
    end
  end

  assign antenna = phase - 2'(LANE_INDEX);
  assign row     = window[antenna];

  // ---------------------------------------------------------------------------
  // Pilot fetch, lane cycles 3 to 6
  // ---------------------------------------------------------------------------
  // A lane after the first may be one tone ahead of the group. Its window
  // then starts one pilot later when that tone opens a new pair, and its taps
  // come from the next tone.
  logic [3:0][63:0] pilot_row;

  if (LANE_INDEX > 0) begin : g_ahead
    logic [4:0] symbol_sum;
    logic       symbol_wrap;
    logic       issue_next_tone;
    logic       issue_offset;
    logic       fetch_next_tone;
    logic       fetch_offset;

    assign symbol_sum  = {1'b0, group_symbol} + 5'(LANE_INDEX);
    assign symbol_wrap = symbol_sum >= 5'd14;

    always_ff @(posedge clk) begin
      if (strobe_issue) begin
        issue_symbol    <= symbol_wrap ? 4'(symbol_sum - 5'd14) : symbol_sum[3:0];
        issue_next_tone <= symbol_wrap;
        issue_offset    <= symbol_wrap & group_step;
      end
      if (strobe_fetch) begin
        fetch_next_tone <= issue_next_tone;
        fetch_offset    <= issue_offset;
      end
    end

    assign pilot_row = fetch_offset ? row[4:1] : row[3:0];
    assign tone_taps = position_taps[fetch_next_tone];
  end
  else begin : g_first
    always_ff @(posedge clk) begin
      if (strobe_issue)
        issue_symbol <= group_symbol;
    end

    assign pilot_row = row;
    assign tone_taps = position_taps[0];
  end

  // ---------------------------------------------------------------------------
  // Three-product form
  // ---------------------------------------------------------------------------
  // A complex product (a + jb)(c + jd) is taken as k1 = c(a + b),
  // k2 = a(d - c) and k3 = b(c + d), with ac - bd = k1 - k3 and
  // ad + bc = k1 + k2. The sums a + b, d - c and c + d are formed ahead of
  // the operand registers, so each operand register feeds one multiplier.
  // Every term fits 29 bits, so all sums may wrap there.
  function automatic logic signed [16:0] operand_sum(input logic [15:0] a, input logic [15:0] b);
    return 17'(signed'(a)) + 17'(signed'(b));
  endfunction

  function automatic logic signed [12:0] weight_difference(input logic [23:0] weight);
    return 13'(signed'(weight[23:12])) - 13'(signed'(weight[11:0]));
  endfunction

  function automatic logic signed [12:0] weight_sum(input logic [23:0] weight);
    return 13'(signed'(weight[11:0])) + 13'(signed'(weight[23:12]));
  endfunction

  // ---------------------------------------------------------------------------
  // Booth products in carry-save form
  // ---------------------------------------------------------------------------
  // Radix-4 digit i of the 13-bit weight scales the sample by -2 to 2. A
  // negative partial product is inverted and its +1 goes into a word of its
  // own. The eight words are reduced to a sum and a carry word, which are
  // registered and added in the term stage, so the carry-propagate add
  // leaves the product stage.
  function automatic logic [1:0][28:0] compress(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [1:0][28:0] booth_product(input logic signed [16:0] sample, input logic signed [12:0] weight);
    logic [14:0]      bits;
    logic [18:0]      magnitude;
    logic [7:0][28:0] partial;
    logic [1:0][28:0] level1_a, level1_b, level2_a, level2_b, level3;
    bits       = {weight[12], weight, 1'b0};
    partial[7] = '0;
    for (int digit = 0; digit < 7; digit++) begin
      magnitude = (bits[2*digit+1] ^ bits[2*digit]) ? 19'(sample) :
                  (bits[2*digit+2] ^ bits[2*digit+1]) ? 19'(sample) << 1 : 19'd0;
      partial[digit] = (29'(signed'(magnitude)) ^ {29{bits[2*digit+2]}}) << (2 * digit);
      partial[7][2*digit] = bits[2*digit+2];
    end
    level1_a = compress(partial[0], partial[1], partial[2]);
    level1_b = compress(partial[3], partial[4], partial[5]);
    level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = compress(level1_b[1], partial[6], partial[7]);
    level3   = compress(level2_a[0], level2_a[1], level2_b[0]);
    return compress(level3[0], level3[1], level2_b[1]);
  endfunction

  // ---------------------------------------------------------------------------
  // Pilot operands
  // ---------------------------------------------------------------------------
  // Index order: cluster, tap
  logic signed [15:0] pilot_re  [2][4];
  logic signed [15:0] pilot_im  [2][4];
  logic signed [16:0] pilot_sum [2][4];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        pilot_re[cluster][tap]  <= pilot_row[tap][32*cluster +: 16];
        pilot_im[cluster][tap]  <= pilot_row[tap][32*cluster+16 +: 16];
        pilot_sum[cluster][tap] <= operand_sum(pilot_row[tap][32*cluster +: 16], pilot_row[tap][32*cluster+16 +: 16]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wiener taps, held for lane cycles 4 to 7
  // ---------------------------------------------------------------------------
  logic signed [11:0] tap_re         [2][4];
  logic signed [12:0] tap_difference [2][4];
  logic signed [12:0] tap_sum_re_im  [2][4];
  logic               taps_clk;

  wc_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (strobe_taps),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        tap_re[cluster][tap]         <= tone_taps[fetch_set[cluster]][tap][11:0];
        tap_difference[cluster][tap] <= weight_difference(tone_taps[fetch_set[cluster]][tap]);
        tap_sum_re_im[cluster][tap]  <= weight_sum(tone_taps[fetch_set[cluster]][tap]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap products
  // ---------------------------------------------------------------------------
  // Index order: cluster, tap, product k1 to k3
  logic [1:0][28:0] tap_product [2][4][3];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        tap_product[cluster][tap][0] <= booth_product(pilot_sum[cluster][tap], 13'(tap_re[cluster][tap]));
        tap_product[cluster][tap][1] <= booth_product(17'(pilot_re[cluster][tap]), tap_difference[cluster][tap]);
        tap_product[cluster][tap][2] <= booth_product(17'(pilot_im[cluster][tap]), tap_sum_re_im[cluster][tap]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap terms
  // ---------------------------------------------------------------------------
  logic signed [28:0] tap_term [2][4][2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        tap_term[cluster][tap][0] <= tap_product[cluster][tap][0][0] + tap_product[cluster][tap][0][1]
                                   - tap_product[cluster][tap][2][0] - tap_product[cluster][tap][2][1];
        tap_term[cluster][tap][1] <= tap_product[cluster][tap][0][0] + tap_product[cluster][tap][0][1]
                                   + tap_product[cluster][tap][1][0] + tap_product[cluster][tap][1][1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap sums
  // ---------------------------------------------------------------------------
  // The rounding constant of rs16(x, 8) enters the sum as a fifth term.
  logic signed [30:0] tap_sum [2][2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int part = 0; part < 2; part++) begin
        tap_sum[cluster][part] <= 31'sd128 + 31'(tap_term[cluster][0][part]) + 31'(tap_term[cluster][1][part])
                                           + 31'(tap_term[cluster][2][part]) + 31'(tap_term[cluster][3][part]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Narrowing
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] narrow(input logic [22:0] value);
    if (value[22:15] == {8{value[22]}})
      return value[15:0];
    else
      return value[22] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [1:0][15:0]   estimate_re;
  logic [1:0][15:0]   estimate_im;
  logic signed [16:0] estimate_sum [2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      estimate_re[cluster]  <= narrow(tap_sum[cluster][0][30:8]);
      estimate_im[cluster]  <= narrow(tap_sum[cluster][1][30:8]);
      estimate_sum[cluster] <= operand_sum(narrow(tap_sum[cluster][0][30:8]), narrow(tap_sum[cluster][1][30:8]));
    end
  end

  // ---------------------------------------------------------------------------
  // Phasors, held for lane cycles 8 to 11
  // ---------------------------------------------------------------------------
  logic signed [11:0] rotation_re         [2];
  logic signed [12:0] rotation_difference [2];
  logic signed [12:0] rotation_sum_re_im  [2];
  logic               rotation_clk;

  wc_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (strobe_phasor),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      rotation_re[cluster]         <= phasors[cluster][rotate_symbol][11:0];
      rotation_difference[cluster] <= weight_difference(phasors[cluster][rotate_symbol]);
      rotation_sum_re_im[cluster]  <= weight_sum(phasors[cluster][rotate_symbol]);
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation products
  // ---------------------------------------------------------------------------
  // Index order: cluster, product k1 to k3
  logic [1:0][28:0] rotation_product [2][3];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      rotation_product[cluster][0] <= booth_product(estimate_sum[cluster], 13'(rotation_re[cluster]));
      rotation_product[cluster][1] <= booth_product(17'(signed'(estimate_re[cluster])), rotation_difference[cluster]);
      rotation_product[cluster][2] <= booth_product(17'(signed'(estimate_im[cluster])), rotation_sum_re_im[cluster]);
    end
  end

  // ---------------------------------------------------------------------------
  // Rotated clusters
  // ---------------------------------------------------------------------------
  logic signed [28:0] rotation_term [2][2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      rotation_term[cluster][0] <= rotation_product[cluster][0][0] + rotation_product[cluster][0][1]
                                 - rotation_product[cluster][2][0] - rotation_product[cluster][2][1];
      rotation_term[cluster][1] <= rotation_product[cluster][0][0] + rotation_product[cluster][0][1]
                                 + rotation_product[cluster][1][0] + rotation_product[cluster][1][1];
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster sum
  // ---------------------------------------------------------------------------
  logic signed [29:0] output_sum [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      output_sum[part] <= 30'sd128 + 30'(rotation_term[0][part]) + 30'(rotation_term[1][part]);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------
  // Antenna 0 enters first and is shifted down to bits 31:0 by lane cycle 15.
  always_ff @(posedge clk) begin
    beat_data <= {narrow({output_sum[1][29], output_sum[1][29:8]}), narrow({output_sum[0][29], output_sum[0][29:8]}), beat_data[127:32]};
  end

  assign beat_valid = strobe_write;

endmodule
