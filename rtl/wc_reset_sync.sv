// =============================================================================
// wc_reset_sync.sv : two-stage reset synchronizer
// =============================================================================

module wc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic sync_stage1;
  logic sync_stage2;

  // The pin is sampled as data because the kit flops have no asynchronous
  // reset. sync_stage1 may go metastable and must stay out of the scan chain.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_sync = sync_stage2;

endmodule
