// =============================================================================
// wc_solver_peak.sv : Doppler grid peak search and result registers
// =============================================================================

module wc_solver_peak (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               search_start,
  input  logic [5:0]         min_spacing,
  input  logic [3:0]         weak_ratio,
  input  logic               pass_start,
  input  logic               second_pass,
  input  logic               score_valid,
  input  logic signed [31:0] score,
  input  logic               finish,
  output logic [5:0]         grid_g1,
  output logic [5:0]         grid_g2,
  output logic               grid_two,
  output logic               grid_burst_valid
);

  localparam logic [5:0] GRID_CENTRE = 6'd32;
  localparam logic [5:0] GRID_LAST   = 6'd63;

  logic [5:0]         spacing;
  logic [3:0]         ratio;
  logic [5:0]         count;
  logic               finishing;
  logic               rising;
  logic               found;
  logic [2:0]         weak_steps;
  logic signed [31:0] best1;
  logic [5:0]         peak1;
  logic signed [31:0] best2;
  logic [5:0]         peak2;
  logic signed [31:0] previous;
  logic signed [35:0] weak_limit;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 6'd0;
      finishing  <= 1'b0;
      weak_steps <= 3'd0;
    end
    else begin
      finishing <= finish;
      if (pass_start)
        count <= 6'd0;
      else if (score_valid)
        count <= count + 6'd1;
      if (pass_start && second_pass)
        weak_steps <= 3'd4;
      else if (weak_steps != 3'd0)
        weak_steps <= weak_steps - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      spacing <= min_spacing;
      ratio   <= weak_ratio;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparisons
  // ---------------------------------------------------------------------------
  logic signed [31:0] incumbent;
  logic               above;
  logic               previous_wins;
  logic [5:0]         candidate;
  logic [6:0]         offset;
  logic [6:0]         distance;
  logic               spaced;

  assign incumbent     = second_pass ? previous : best1;
  assign above         = score > incumbent;
  assign previous_wins = !found || previous > best2;

  assign candidate = finish ? GRID_LAST : count - 6'd1;
  assign offset    = {1'b0, candidate} - {1'b0, peak1};
  assign distance  = offset[6] ? 7'd0 - offset : offset;
  assign spaced    = distance >= {1'b0, spacing};

  // ---------------------------------------------------------------------------
  // First pass: strongest point, lowest index on ties
  // ---------------------------------------------------------------------------
  logic best1_clk;
  logic take1;

  assign take1 = score_valid && !second_pass && (count == 6'd0 || above);

  wc_clock_gate best1_gate (
    .clk         (clk),
    .enable      (take1),
    .test_enable (scan_en),
    .gated_clk   (best1_clk)
  );

  always_ff @(posedge best1_clk) begin
    best1 <= score;
    peak1 <= count;
  end

  // ---------------------------------------------------------------------------
  // Second pass: local maxima spaced from the first peak
  // ---------------------------------------------------------------------------
  // A point is judged once its right neighbour has arrived, point 63 at finish.
  logic previous_clk;
  logic best2_clk;
  logic second_score;
  logic take2;

  assign second_score = score_valid && second_pass;
  assign take2        = ((second_score && count != 6'd0 && !above) || finish)
                        && rising && spaced && previous_wins;

  wc_clock_gate previous_gate (
    .clk         (clk),
    .enable      (second_score),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  wc_clock_gate best2_gate (
    .clk         (clk),
    .enable      (take2),
    .test_enable (scan_en),
    .gated_clk   (best2_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= score;
    rising   <= count == 6'd0 || above;
  end

  always_ff @(posedge best2_clk) begin
    best2 <= previous;
    peak2 <= candidate;
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      found <= 1'b0;
    else if (take2)
      found <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Weak second peak limit, ratio times first peak
  // ---------------------------------------------------------------------------
  logic weak_clk;

  wc_clock_gate weak_gate (
    .clk         (clk),
    .enable      (pass_start | (weak_steps != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (weak_clk)
  );

  always_ff @(posedge weak_clk) begin
    if (pass_start)
      weak_limit <= 36'sd0;
    else if (ratio[2'(weak_steps - 3'd1)])
      weak_limit <= (weak_limit <<< 1) + 36'(best1);
    else
      weak_limit <= weak_limit <<< 1;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic               positive;
  logic signed [35:0] second_scaled;

  assign positive      = best1 > 32'sd0;
  assign second_scaled = 36'(best2) <<< 3;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_g1          <= GRID_CENTRE;
      grid_g2          <= GRID_CENTRE;
      grid_two         <= 1'b0;
      grid_burst_valid <= 1'b0;
    end
    else if (finishing) begin
      grid_g1          <= positive ? peak1 : GRID_CENTRE;
      grid_g2          <= found ? peak2 : GRID_CENTRE;
      grid_two         <= positive && found && best2 > 32'sd0 && second_scaled >= weak_limit;
      grid_burst_valid <= 1'b1;
    end
  end

endmodule
