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
  input  logic                              strobe_output,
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
  // the cycle before lane cycles 0, 3, 4, 7 and 11, and in lane cycle 13.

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
  logic [3:0][63:0]        pilot;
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

    always_ff @(posedge clk) begin
      pilot <= fetch_offset ? row[4:1] : row[3:0];
    end

    assign tone_taps = position_taps[fetch_next_tone];
  end
  else begin : g_first
    always_ff @(posedge clk) begin
      if (strobe_issue)
        issue_symbol <= group_symbol;
    end

    always_ff @(posedge clk) begin
      pilot <= row;
    end

    assign tone_taps = position_taps[0];
  end

  // ---------------------------------------------------------------------------
  // Wiener taps, held for lane cycles 4 to 7
  // ---------------------------------------------------------------------------
  logic [1:0][3:0][23:0] taps;
  logic                  taps_clk;

  wc_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (strobe_taps),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps[0] <= tone_taps[fetch_set[0]];
    taps[1] <= tone_taps[fetch_set[1]];
  end

  // ---------------------------------------------------------------------------
  // Tap products
  // ---------------------------------------------------------------------------
  logic signed [27:0] tap_product [2][4][4];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        tap_product[cluster][tap][0] <= 28'(signed'(taps[cluster][tap][11:0])) * 28'(signed'(pilot[tap][32*cluster +: 16]));
        tap_product[cluster][tap][1] <= 28'(signed'(taps[cluster][tap][23:12])) * 28'(signed'(pilot[tap][32*cluster+16 +: 16]));
        tap_product[cluster][tap][2] <= 28'(signed'(taps[cluster][tap][11:0])) * 28'(signed'(pilot[tap][32*cluster+16 +: 16]));
        tap_product[cluster][tap][3] <= 28'(signed'(taps[cluster][tap][23:12])) * 28'(signed'(pilot[tap][32*cluster +: 16]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap sums
  // ---------------------------------------------------------------------------
  // The rounding constant of rs16(x, 8) enters the sum as a ninth term.
  logic signed [30:0] tap_sum_next [2][2];
  logic signed [30:0] tap_sum      [2][2];

  always_comb begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      tap_sum_next[cluster][0] = 31'sd128;
      tap_sum_next[cluster][1] = 31'sd128;
      for (int tap = 0; tap < WIENER_TAPS; tap++) begin
        tap_sum_next[cluster][0] = tap_sum_next[cluster][0] + 31'(tap_product[cluster][tap][0]) - 31'(tap_product[cluster][tap][1]);
        tap_sum_next[cluster][1] = tap_sum_next[cluster][1] + 31'(tap_product[cluster][tap][2]) + 31'(tap_product[cluster][tap][3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_sum <= tap_sum_next;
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

  logic [1:0][31:0] tap_estimate;

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      tap_estimate[cluster] <= {narrow(tap_sum[cluster][1][30:8]), narrow(tap_sum[cluster][0][30:8])};
    end
  end

  // ---------------------------------------------------------------------------
  // Phasors, held for lane cycles 7 to 10
  // ---------------------------------------------------------------------------
  logic [1:0][23:0] rotation;
  logic             rotation_clk;

  wc_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (strobe_rotate),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    rotation[0] <= phasors[0][fetch_symbol];
    rotation[1] <= phasors[1][fetch_symbol];
  end

  // ---------------------------------------------------------------------------
  // Rotation products
  // ---------------------------------------------------------------------------
  logic signed [27:0] rotation_product [2][4];

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 2; cluster++) begin
      rotation_product[cluster][0] <= 28'(signed'(rotation[cluster][11:0])) * 28'(signed'(tap_estimate[cluster][15:0]));
      rotation_product[cluster][1] <= 28'(signed'(rotation[cluster][23:12])) * 28'(signed'(tap_estimate[cluster][31:16]));
      rotation_product[cluster][2] <= 28'(signed'(rotation[cluster][11:0])) * 28'(signed'(tap_estimate[cluster][31:16]));
      rotation_product[cluster][3] <= 28'(signed'(rotation[cluster][23:12])) * 28'(signed'(tap_estimate[cluster][15:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster sum
  // ---------------------------------------------------------------------------
  logic signed [29:0] output_sum [2];

  always_ff @(posedge clk) begin
    output_sum[0] <= 30'sd128 + 30'(rotation_product[0][0]) - 30'(rotation_product[0][1]) + 30'(rotation_product[1][0]) - 30'(rotation_product[1][1]);
    output_sum[1] <= 30'sd128 + 30'(rotation_product[0][2]) + 30'(rotation_product[0][3]) + 30'(rotation_product[1][2]) + 30'(rotation_product[1][3]);
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------
  // Antenna 0 enters first and is shifted down to bits 31:0 by lane cycle 13.
  always_ff @(posedge clk) begin
    beat_data <= {narrow({output_sum[1][29], output_sum[1][29:8]}), narrow({output_sum[0][29], output_sum[0][29:8]}), beat_data[127:32]};
  end

  assign beat_valid  = strobe_write;
  assign beat_symbol = output_symbol;
  assign beat_last   = output_last;

endmodule
