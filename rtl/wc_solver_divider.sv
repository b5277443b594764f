// =============================================================================
// wc_solver_divider.sv : restoring divider for the determinant reciprocal
// =============================================================================

module wc_solver_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [24:0] divisor,
  output logic        done,
  output logic [24:0] quotient
);

  // The divisor is at least 2^20, so the quotient of 2^44 has no bit above
  // bit 24 and the first 20 dividend bits enter as a remainder of 2^19.
  localparam logic [23:0] FIRST_REMAINDER = 24'h08_0000;

  logic               busy;
  logic [4:0]         count;
  logic [25:0]        divisor_q;
  logic signed [25:0] remainder;
  logic signed [25:0] next_remainder;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= 5'd0;
      done  <= 1'b0;
    end
    else begin
      done <= busy && count == 5'd0;
      if (start) begin
        busy  <= 1'b1;
        count <= 5'd24;
      end
      else if (busy) begin
        busy  <= count != 5'd0;
        count <= count - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  logic divisor_clk;
  logic step_clk;

  wc_clock_gate divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  wc_clock_gate step_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge divisor_clk)
    divisor_q <= {1'b0, divisor};

  // Non-restoring steps keep a single adder between the remainder flops. A
  // negative remainder stands for itself plus the divisor, and the sign of
  // each new remainder gives the same quotient bit as a restoring step.
  assign next_remainder = remainder[25] ? {remainder[24:0], 1'b0} + divisor_q
                                        : {remainder[24:0], 1'b0} - divisor_q;

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= 26'(FIRST_REMAINDER);
    end
    else begin
      remainder <= next_remainder;
      quotient  <= {quotient[23:0], ~next_remainder[25]};
    end
  end

endmodule
