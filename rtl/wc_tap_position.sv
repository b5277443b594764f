// =============================================================================
// wc_tap_position.sv : Wiener taps of the tones in flight
// =============================================================================

module wc_tap_position
  import wc_pkg::*;
#(
  parameter int TONES = 2
) (
  input  logic                              clk,
  input  logic                              scan_en,

  input  logic [1:0]                        phase,
  input  logic                              position_shift,
  input  logic [2:0]                        position_index,
  input  wiener_t                           wiener,
  output logic [TONES-1:0][3:0][3:0][23:0]  taps
);

  // ---------------------------------------------------------------------------
  // Position select
  // ---------------------------------------------------------------------------
  logic [3:0][3:0][23:0] selected;

  for (genvar set = 0; set < WIENER_SETS; set++) begin : g_set
    assign selected[set] = wiener[set][position_index];
  end

  // ---------------------------------------------------------------------------
  // Tone registers
  // ---------------------------------------------------------------------------
  // Entry 0 holds the tone of the group's first beat and entry 1 the next
  // tone. Both move at the end of slot cycle 3, after the last lane of the
  // previous group has taken its taps.
  logic taps_clk;

  wc_clock_gate u_gate (
    .clk         (clk),
    .enable      (position_shift & (phase == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  if (TONES == 2) begin : g_two
    always_ff @(posedge taps_clk) begin
      taps <= {selected, taps[1]};
    end
  end
  else begin : g_one
    always_ff @(posedge taps_clk) begin
      taps <= selected;
    end
  end

endmodule
