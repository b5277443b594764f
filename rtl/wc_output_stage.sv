// =============================================================================
// wc_output_stage.sv : output FIFO and estimate port registers
// =============================================================================

module wc_output_stage
  import wc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         room,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [3:0]   write_symbol,
  input  logic         write_last,

  output logic [127:0] m_axis_est_tdata,
  output logic [3:0]   m_axis_est_tuser,
  output logic         m_axis_est_tlast,
  output logic         m_axis_est_tvalid,
  input  logic         m_axis_est_tready,

  output logic         slot_sent
);

  // Eight entries a lane cover the beats in flight between a group's issue
  // and its return as credit, with room left for the port's gaps.
  localparam int DEPTH = 8 * LANES;

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------
  // Reserved counts the entries in use plus every beat issued to the lanes
  // and not yet written, so a write always finds a free entry.
  logic [5:0] reserved;
  logic       pop;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= 6'd0;
    else
      reserved <= reserved + (reserve ? 6'(LANES) : 6'd0) - {5'd0, pop};
  end

  assign room = reserved <= 6'(DEPTH - LANES);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][132:0] entry;
  logic [4:0]              write_pointer;
  logic [4:0]              read_pointer;
  logic [5:0]              count;
  logic                    filled;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    wc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_pointer == 5'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [132:0] beat;

    always_ff @(posedge entry_clk) begin
      beat <= {write_last, write_symbol, write_data};
    end

    assign entry[index] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
    end
    else begin
      if (write_valid)
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      if (pop)
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      count <= count + {5'd0, write_valid} - {5'd0, pop};
    end
  end

  assign filled = count != 6'd0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // The port registers hold the head beat, and every cycle with tvalid high
  // is a transfer. tvalid may rise only after a cycle with the ready pin
  // high, and the pin feeds nothing but the tvalid flop.
  logic head_full;
  logic available;
  logic head_clk;

  assign available = m_axis_est_tvalid ? filled : (head_full | filled);
  assign pop       = (m_axis_est_tvalid | ~head_full) & filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full         <= 1'b0;
      m_axis_est_tvalid <= 1'b0;
      slot_sent         <= 1'b0;
    end
    else begin
      head_full         <= available;
      m_axis_est_tvalid <= available & m_axis_est_tready;
      slot_sent         <= m_axis_est_tvalid & m_axis_est_tlast;
    end
  end

  wc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {m_axis_est_tlast, m_axis_est_tuser, m_axis_est_tdata} <= entry[read_pointer];
  end

endmodule
