// =============================================================================
// wc_tap_window.sv : pilot window shared by the output lanes
// =============================================================================

module wc_tap_window #(
  parameter int WINDOW = 5
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [1:0]                   phase,
  input  logic                         window_shift,
  input  logic [63:0]                  bank_rd_data,
  output logic [3:0][WINDOW-1:0][63:0] window
);

  // ---------------------------------------------------------------------------
  // Arrival of bank words
  // ---------------------------------------------------------------------------
  // A word requested in slot cycle a arrives three cycles later, so the row of
  // antenna a moves at the end of slot cycle a + 3, between the reads of that
  // row by the old group and by the new one.
  logic [2:0] shift_delay;
  logic [1:0] arrival_antenna;

  always_ff @(posedge clk) begin
    if (rst)
      shift_delay <= 3'd0;
    else
      shift_delay <= {shift_delay[1:0], window_shift};
  end

  assign arrival_antenna = phase + 2'd1;

  // ---------------------------------------------------------------------------
  // Rows, one per antenna
  // ---------------------------------------------------------------------------
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_row
    logic row_clk;

    wc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift_delay[2] & (arrival_antenna == 2'(antenna))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [WINDOW-1:0][63:0] row;

    always_ff @(posedge row_clk) begin
      row <= {bank_rd_data, row[WINDOW-1:1]};
    end

    assign window[antenna] = row;
  end

endmodule
