// =============================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the kit clock gate cell
// =============================================================================

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Enable latch, transparent while CLK is low
  /* verilator lint_off LATCH */
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
