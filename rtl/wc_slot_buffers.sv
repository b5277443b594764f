// =============================================================================
// wc_slot_buffers.sv : two slot buffers of weights and tables
// =============================================================================

module wc_slot_buffers
  import wc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        buf_wr_en,
  input  logic        buf_wr_buffer,
  input  logic [5:0]  buf_wr_index,
  input  logic [23:0] buf_wr_data,

  input  logic        cfg_wr_en,
  input  logic        cfg_wr_buffer,
  input  logic [6:0]  cfg_n_prb,
  input  logic [2:0]  cfg_dmrs_count,
  input  dmrs_pos_t   cfg_dmrs_pos,

  input  logic        solve_buffer,
  output weights_t    solve_weights,
  output logic [2:0]  solve_dmrs_count,
  output dmrs_pos_t   solve_dmrs_pos,

  input  logic        lane_buffer,
  output phasors_t    lane_phasors,
  output sets_t       lane_sets,
  output logic [6:0]  lane_n_prb
);

  // Entry index map
  localparam int PHASOR_BASE = 8;
  localparam int SET_BASE    = 36;

  weights_t   buffer_weights [2];
  phasors_t   buffer_phasors [2];
  sets_t      buffer_sets [2];
  logic [6:0] buffer_n_prb [2];
  logic [2:0] buffer_dmrs_count [2];
  dmrs_pos_t  buffer_dmrs_pos [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic entry_write;

    assign entry_write = buf_wr_en & (buf_wr_buffer == 1'(buffer));

    // -------------------------------------------------------------------------
    // Weights and phasors, one clock gate per entry
    // -------------------------------------------------------------------------
    for (genvar c = 0; c < 2; c++) begin : g_cluster
      for (genvar i = 0; i < 4; i++) begin : g_weight
        logic   weight_clk;
        cpx12_t weight;

        wc_clock_gate weight_gate (
          .clk         (clk),
          .enable      (entry_write & (buf_wr_index == 6'(c * 4 + i))),
          .test_enable (scan_en),
          .gated_clk   (weight_clk)
        );

        always_ff @(posedge weight_clk) begin
          weight <= buf_wr_data;
        end

        assign buffer_weights[buffer][c][i] = weight;
      end

      for (genvar l = 0; l < 14; l++) begin : g_symbol
        logic       phasor_clk;
        cpx12_t     phasor;
        logic [1:0] set;

        wc_clock_gate phasor_gate (
          .clk         (clk),
          .enable      (entry_write & (buf_wr_index == 6'(PHASOR_BASE + c * 14 + l))),
          .test_enable (scan_en),
          .gated_clk   (phasor_clk)
        );

        always_ff @(posedge phasor_clk) begin
          phasor <= buf_wr_data;
        end

        always_ff @(posedge clk) begin
          if (entry_write & (buf_wr_index == 6'(SET_BASE + c * 14 + l)))
            set <= buf_wr_data[1:0];
        end

        assign buffer_phasors[buffer][c][l] = phasor;
        assign buffer_sets[buffer][c][l]    = set;
      end
    end

    // -------------------------------------------------------------------------
    // Slot configuration
    // -------------------------------------------------------------------------
    logic       config_clk;
    logic [6:0] n_prb;
    logic [2:0] dmrs_count;
    dmrs_pos_t  dmrs_pos;

    wc_clock_gate config_gate (
      .clk         (clk),
      .enable      (cfg_wr_en & (cfg_wr_buffer == 1'(buffer))),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      n_prb      <= cfg_n_prb;
      dmrs_count <= cfg_dmrs_count;
      dmrs_pos   <= cfg_dmrs_pos;
    end

    assign buffer_n_prb[buffer]      = n_prb;
    assign buffer_dmrs_count[buffer] = dmrs_count;
    assign buffer_dmrs_pos[buffer]   = dmrs_pos;
  end

  // ---------------------------------------------------------------------------
  // Read views
  // ---------------------------------------------------------------------------
  assign solve_weights    = buffer_weights[solve_buffer];
  assign solve_dmrs_count = buffer_dmrs_count[solve_buffer];
  assign solve_dmrs_pos   = buffer_dmrs_pos[solve_buffer];

  assign lane_phasors = buffer_phasors[lane_buffer];
  assign lane_sets    = buffer_sets[lane_buffer];
  assign lane_n_prb   = buffer_n_prb[lane_buffer];

endmodule
