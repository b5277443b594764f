// =============================================================================
// wc_output_lanes.sv : output phase of a slot, lanes to estimate port
// =============================================================================

module wc_output_lanes
  import wc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         out_start,
  input  logic [6:0]   out_n_prb,
  input  phasors_t     out_phasors,
  input  sets_t        out_sets,
  input  wiener_t      out_wiener,
  output logic         out_active,
  output logic         out_banks_done,
  output logic         out_compute_done,
  output logic         out_slot_sent,

  output logic         lane_rd_en,
  output logic [10:0]  lane_word,
  input  logic [63:0]  bank_rd_data,

  output logic [127:0] m_axis_est_tdata,
  output logic [3:0]   m_axis_est_tuser,
  output logic         m_axis_est_tlast,
  output logic         m_axis_est_tvalid,
  input  logic         m_axis_est_tready
);

  // The lanes share one window of five pilot tones. The lanes of a group work
  // on beats G*LANES .. G*LANES+LANES-1, which lie on at most two adjacent
  // tones, whose windows start at most one pilot apart. Every lane reads the
  // window in the four cycles after its row moves, so the window holds the
  // group for every lane in flight. With one lane, four pilots suffice.
  localparam int WINDOW = (LANES > 1) ? 5 : 4;
  localparam int TONES  = (LANES > 1) ? 2 : 1;
  localparam int STAGES = 15 + LANES;

  // ---------------------------------------------------------------------------
  // Slot tracking
  // ---------------------------------------------------------------------------
  logic       computing;
  logic       accept;
  logic [1:0] slots_open;
  logic       write_valid;
  logic       write_last;

  assign accept = out_start & ~computing;

  always_ff @(posedge clk) begin
    if (rst) begin
      computing        <= 1'b0;
      out_compute_done <= 1'b0;
      slots_open       <= 2'd0;
    end
    else begin
      if (accept)
        computing <= 1'b1;
      else if (write_valid & write_last)
        computing <= 1'b0;
      out_compute_done <= write_valid & write_last;
      slots_open       <= slots_open + {1'b0, accept} - {1'b0, out_slot_sent};
    end
  end

  assign out_active = slots_open != 2'd0;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic                             room;
  logic [1:0]                       phase;
  logic                             group_issue;
  logic [3:0]                       group_symbol;
  logic                             group_step;
  logic                             group_last;
  logic                             window_shift;
  logic                             position_shift;
  logic [2:0]                       position_index;

  wc_beat_sequencer #(
    .WINDOW (WINDOW),
    .TONES  (TONES)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .start          (accept),
    .n_prb          (out_n_prb),
    .room           (room),
    .phase          (phase),
    .group_issue    (group_issue),
    .group_symbol   (group_symbol),
    .group_step     (group_step),
    .group_last     (group_last),
    .window_shift   (window_shift),
    .position_shift (position_shift),
    .position_index (position_index),
    .lane_rd_en     (lane_rd_en),
    .lane_word      (lane_word),
    .banks_done     (out_banks_done)
  );

  // ---------------------------------------------------------------------------
  // Shared tap sources
  // ---------------------------------------------------------------------------
  logic [3:0][WINDOW-1:0][63:0]     window;
  logic [TONES-1:0][3:0][3:0][23:0] position_taps;

  wc_tap_window #(
    .WINDOW (WINDOW)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .window_shift (window_shift),
    .bank_rd_data (bank_rd_data),
    .window       (window)
  );

  wc_tap_position #(
    .TONES (TONES)
  ) u_position (
    .clk            (clk),
    .scan_en        (scan_en),
    .phase          (phase),
    .position_shift (position_shift),
    .position_index (position_index),
    .wiener         (out_wiener),
    .taps           (position_taps)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // Lane j runs j cycles behind lane 0, so the beats of a group leave the
  // lanes one a cycle and in order, and the FIFO needs one write port.
  logic [STAGES-1:0]         stage;
  logic [LANES-1:0]          beat_valid;
  logic [LANES-1:0][127:0]   beat_data;
  logic [LANES-1:0][3:0]     beat_symbol;
  logic [LANES-1:0]          beat_last;

  always_ff @(posedge clk) begin
    if (rst)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], group_issue};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LANE_WINDOW = (lane > 0) ? 5 : 4;
    localparam int LANE_TONES  = (lane > 0) ? 2 : 1;

    logic                                  strobe_issue;
    logic [3:0][LANE_WINDOW-1:0][63:0]     lane_window;
    logic [LANE_TONES-1:0][3:0][3:0][23:0] lane_taps;

    if (lane == 0) begin : g_first
      assign strobe_issue = group_issue;
    end
    else begin : g_later
      assign strobe_issue = stage[lane - 1];
    end

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      assign lane_window[antenna] = window[antenna][LANE_WINDOW-1:0];
    end

    assign lane_taps = position_taps[LANE_TONES-1:0];

    wc_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .strobe_issue  (strobe_issue),
      .strobe_fetch  (stage[lane + 2]),
      .strobe_taps   (stage[lane + 3]),
      .strobe_rotate (stage[lane + 6]),
      .strobe_phasor (stage[lane + 7]),
      .strobe_output (stage[lane + 10]),
      .strobe_beat   (stage[lane + 14]),
      .strobe_write  (stage[lane + 15]),
      .phase         (phase),
      .group_symbol  (group_symbol),
      .group_step    (group_step),
      .group_last    (group_last),
      .phasors       (out_phasors),
      .sets          (out_sets),
      .position_taps (lane_taps),
      .window        (lane_window),
      .beat_valid    (beat_valid[lane]),
      .beat_data     (beat_data[lane]),
      .beat_symbol   (beat_symbol[lane]),
      .beat_last     (beat_last[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Write select
  // ---------------------------------------------------------------------------
  logic [127:0] write_data;
  logic [3:0]   write_symbol;

  always_comb begin
    write_data   = '0;
    write_symbol = '0;
    write_last   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_data   = write_data | (beat_valid[lane] ? beat_data[lane] : 128'd0);
      write_symbol = write_symbol | (beat_valid[lane] ? beat_symbol[lane] : 4'd0);
      write_last   = write_last | (beat_valid[lane] & beat_last[lane]);
    end
  end

  assign write_valid = |beat_valid;

  // ---------------------------------------------------------------------------
  // Output FIFO and port
  // ---------------------------------------------------------------------------
  wc_output_stage u_output (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .reserve           (group_issue),
    .room              (room),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_symbol      (write_symbol),
    .write_last        (write_last),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tready (m_axis_est_tready),
    .slot_sent         (out_slot_sent)
  );

endmodule
