// =============================================================================
// wc_lane.sv : Wiener interpolation, rotation and sum of one lane
// =============================================================================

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
  logic [1:0][3:0][63:0]   pilot;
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

    for (genvar copy = 0; copy < 2; copy++) begin : g_pilot
      (* keep *)
      always_ff @(posedge clk) begin
        pilot[copy] <= fetch_offset ? row[4:1] : row[3:0];
      end
    end

    assign tone_taps = position_taps[fetch_next_tone];
  end
  else begin : g_first
    always_ff @(posedge clk) begin
      if (strobe_issue)
        issue_symbol <= group_symbol;
    end

    for (genvar copy = 0; copy < 2; copy++) begin : g_pilot
      (* keep *)
      always_ff @(posedge clk) begin
        pilot[copy] <= row;
      end
    end

    assign tone_taps = position_taps[0];
  end

  // ---------------------------------------------------------------------------
  // Wiener taps, held for lane cycles 4 to 7
  // ---------------------------------------------------------------------------
  // Copy k of the taps feeds the products with pilot part k, and copy k of the
  // pilots those with tap part k. Each copy carries keep so that synthesis
  // does not merge it back into one register with twice the fan-out.
  logic [1:0][1:0][3:0][23:0] taps;
  logic                       taps_clk;

  wc_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (strobe_taps),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  (* keep *)
  always_ff @(posedge taps_clk) begin
    taps[0][0] <= tone_taps[fetch_set[0]];
    taps[0][1] <= tone_taps[fetch_set[1]];
  end

  (* keep *)
  always_ff @(posedge taps_clk) begin
    taps[1][0] <= tone_taps[fetch_set[0]];
    taps[1][1] <= tone_taps[fetch_set[1]];
  end

  // ---------------------------------------------------------------------------
  // Split multiply
  // ---------------------------------------------------------------------------
  // A 12x16 product is taken as two 12x8 partial products, the upper one
  // signed and the lower one unsigned in the sample, and added a stage later.
  function automatic logic signed [19:0] product_high(input logic [11:0] weight, input logic [7:0] sample_byte);
    return 20'(signed'(weight)) * 20'(signed'(sample_byte));
  endfunction

  function automatic logic signed [19:0] product_low(input logic [11:0] weight, input logic [7:0] sample_byte);
    return 20'(signed'(weight)) * 20'(signed'({1'b0, sample_byte}));
  endfunction

  // (p - q) and (p + q) for two split products p and q
  function automatic logic signed [28:0] split_difference(input logic signed [19:0] p_high, p_low, q_high, q_low);
    return (29'(p_high) <<< 8) + 29'(p_low) - (29'(q_high) <<< 8) - 29'(q_low);
  endfunction

  function automatic logic signed [28:0] split_sum(input logic signed [19:0] p_high, p_low, q_high, q_low);
    return (29'(p_high) <<< 8) + 29'(p_low) + (29'(q_high) <<< 8) + 29'(q_low);
  endfunction

  // ---------------------------------------------------------------------------
  // Tap partial products
  // ---------------------------------------------------------------------------
  // Index order: cluster, tap, tap part, pilot part, half
  logic signed [19:0] tap_partial [2][4][2][2][2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        for (int weight_part = 0; weight_part < 2; weight_part++) begin
          for (int sample_part = 0; sample_part < 2; sample_part++) begin
            tap_partial[cluster][tap][weight_part][sample_part][1] <= product_high(taps[sample_part][cluster][tap][12*weight_part +: 12],
                                                                                  pilot[weight_part][tap][32*cluster+16*sample_part+8 +: 8]);
            tap_partial[cluster][tap][weight_part][sample_part][0] <= product_low(taps[sample_part][cluster][tap][12*weight_part +: 12],
                                                                                 pilot[weight_part][tap][32*cluster+16*sample_part +: 8]);
          end
        end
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
        tap_term[cluster][tap][0] <= split_difference(tap_partial[cluster][tap][0][0][1], tap_partial[cluster][tap][0][0][0],
                                                      tap_partial[cluster][tap][1][1][1], tap_partial[cluster][tap][1][1][0]);
        tap_term[cluster][tap][1] <= split_sum(tap_partial[cluster][tap][0][1][1], tap_partial[cluster][tap][0][1][0],
                                               tap_partial[cluster][tap][1][0][1], tap_partial[cluster][tap][1][0][0]);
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

  // Copy k feeds the rotation products with phasor part k.
  logic [1:0][1:0][31:0] tap_estimate;

  for (genvar copy = 0; copy < 2; copy++) begin : g_estimate
    (* keep *)
    always_ff @(posedge clk) begin
      for (int cluster = 0; cluster < 2; cluster++) begin
        tap_estimate[copy][cluster] <= {narrow(tap_sum[cluster][1][30:8]), narrow(tap_sum[cluster][0][30:8])};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phasors, held for lane cycles 8 to 11
  // ---------------------------------------------------------------------------
  // Copy k feeds the rotation products with estimate part k.
  logic [1:0][1:0][23:0] rotation;
  logic                  rotation_clk;

  wc_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (strobe_phasor),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  (* keep *)
  always_ff @(posedge rotation_clk) begin
    rotation[0][0] <= phasors[0][rotate_symbol];
    rotation[0][1] <= phasors[1][rotate_symbol];
  end

  (* keep *)
  always_ff @(posedge rotation_clk) begin
    rotation[1][0] <= phasors[0][rotate_symbol];
    rotation[1][1] <= phasors[1][rotate_symbol];
  end

  // ---------------------------------------------------------------------------
  // Rotation partial products
  // ---------------------------------------------------------------------------
  // Index order: cluster, phasor part, estimate part, half
  logic signed [19:0] rotation_partial [2][2][2][2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int phasor_part = 0; phasor_part < 2; phasor_part++) begin
        for (int estimate_part = 0; estimate_part < 2; estimate_part++) begin
          rotation_partial[cluster][phasor_part][estimate_part][1] <= product_high(rotation[estimate_part][cluster][12*phasor_part +: 12],
                                                                                  tap_estimate[phasor_part][cluster][16*estimate_part+8 +: 8]);
          rotation_partial[cluster][phasor_part][estimate_part][0] <= product_low(rotation[estimate_part][cluster][12*phasor_part +: 12],
                                                                                 tap_estimate[phasor_part][cluster][16*estimate_part +: 8]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rotated clusters
  // ---------------------------------------------------------------------------
  logic signed [28:0] rotation_term [2][2];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      rotation_term[cluster][0] <= split_difference(rotation_partial[cluster][0][0][1], rotation_partial[cluster][0][0][0],
                                                    rotation_partial[cluster][1][1][1], rotation_partial[cluster][1][1][0]);
      rotation_term[cluster][1] <= split_sum(rotation_partial[cluster][0][1][1], rotation_partial[cluster][0][1][0],
                                             rotation_partial[cluster][1][0][1], rotation_partial[cluster][1][0][0]);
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
