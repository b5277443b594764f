// =============================================================================
// wc_solver_sine.sv : registered quarter-wave sine lookup
// =============================================================================

module wc_solver_sine (
  input  logic        clk,
  input  logic [8:0]  phase,
  output logic [10:0] magnitude,
  output logic        negative
);

  `include "wc_sine_table.svh"

  // Quadrants 1 and 3 read the table backwards
  logic [7:0] index;

  assign index = phase[7] ? 8'd128 - {1'b0, phase[6:0]} : {1'b0, phase[6:0]};

  always_ff @(posedge clk) begin
    magnitude <= SINE_QUARTER[index];
    negative  <= phase[8];
  end

endmodule
