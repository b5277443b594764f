// =============================================================================
// westerly_chest.sv : dual-Doppler PDSCH channel estimator top
// =============================================================================

module westerly_chest
  import wc_pkg::*;
(
  input  logic         core_clk,
  input  logic         lite_clk,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,

  input  logic [127:0] s_axis_pilot_tdata,
  input  logic [10:0]  s_axis_pilot_tuser,
  input  logic         s_axis_pilot_tlast,
  input  logic         s_axis_pilot_tvalid,
  output logic         s_axis_pilot_tready,

  output logic [127:0] m_axis_est_tdata,
  output logic [3:0]   m_axis_est_tuser,
  output logic         m_axis_est_tlast,
  output logic         m_axis_est_tvalid,
  input  logic         m_axis_est_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  // Chains are stitched into the netlist later in the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic       core_rst_n_sync;
  logic       core_rst_seen;
  logic [5:0] core_rst_delay;
  logic       core_rst_next;
  logic       core_rst_window;
  logic       rst;
  logic       lite_rst_n_sync;
  logic       lite_rst_seen;
  logic       lite_rst;

  wc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  assign core_rst_seen = ~core_rst_n_sync;

  // The logic reset starts three cycles after core_rst_seen and ends seven
  // cycles after it, so a single cycle of core_rst_seen still gives five.
  always_ff @(posedge core_clk) begin
    core_rst_delay <= {core_rst_delay[4:0], core_rst_seen};
  end

  assign core_rst_next = |core_rst_delay[5:1];

  always_ff @(posedge core_clk) begin
    rst <= core_rst_next;
  end

  // The AXI4-Lite side takes the window from core_rst_seen to the cycle
  // before the last of the logic reset, at least three lite edges. Its readies
  // are registered, and a request it issues after the window reaches the core
  // only once the logic reset has ended.
  assign core_rst_window = core_rst_seen || (|core_rst_delay);

  wc_reset_sync u_lite_reset_sync (
    .clk         (lite_clk),
    .rst_n_async (lite_rst_n),
    .rst_n_sync  (lite_rst_n_sync)
  );

  assign lite_rst_seen = ~lite_rst_n_sync;

  // The lite logic reset follows one cycle behind, so the readies are already
  // low at its first edge.
  always_ff @(posedge lite_clk) begin
    lite_rst <= lite_rst_seen;
  end

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic [6:0]  cfg_n_prb;
  logic [2:0]  cfg_dmrs_count;
  dmrs_pos_t   cfg_dmrs_pos;
  logic [5:0]  cfg_min_spacing;
  logic [3:0]  cfg_weak_ratio;
  thresh_t     cfg_thresh;
  wiener_t     cfg_wiener;
  logic        lock_grant;
  logic        phase_active;

  logic        st_short_slot;
  logic        st_count_error;
  logic        st_dmrs_unmatched;
  logic        st_trs_restart;
  logic        out_slot_sent;

  logic [5:0]  grid_g1;
  logic [5:0]  grid_g2;
  logic        grid_two;
  logic        grid_burst_valid;

  wc_axil_port u_axil_port (
    .clk            (lite_clk),
    .rst            (lite_rst),
    .rst_next       (lite_rst_seen),
    .scan_en        (scan_en),
    .core_reset     (core_rst_window),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  wc_regs u_regs (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lite_rst          (lite_rst),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .cfg_n_prb         (cfg_n_prb),
    .cfg_dmrs_count    (cfg_dmrs_count),
    .cfg_dmrs_pos      (cfg_dmrs_pos),
    .cfg_min_spacing   (cfg_min_spacing),
    .cfg_weak_ratio    (cfg_weak_ratio),
    .cfg_thresh        (cfg_thresh),
    .cfg_wiener        (cfg_wiener),
    .lock_grant        (lock_grant),
    .out_active        (phase_active),
    .st_short_slot     (st_short_slot),
    .st_count_error    (st_count_error),
    .st_dmrs_unmatched (st_dmrs_unmatched),
    .st_trs_restart    (st_trs_restart),
    .st_slot_sent      (out_slot_sent),
    .grid_g1           (grid_g1),
    .grid_g2           (grid_g2),
    .grid_two          (grid_two),
    .grid_burst_valid  (grid_burst_valid)
  );

  // ---------------------------------------------------------------------------
  // Pilot input and slot control
  // ---------------------------------------------------------------------------
  slot_cfg_t    cfg_live;
  slot_cfg_t    head_cfg;
  logic         slot_start_fire;
  logic [6:0]   slot_n_prb;
  logic [5:0]   slot_min_spacing;
  logic [3:0]   slot_weak_ratio;
  logic         sink_dmrs_unmatched;
  logic         solve_dmrs_unmatched;

  logic         trs_valid;
  logic         trs_ready;
  logic [127:0] trs_data;
  logic         trs_first;
  logic         trs_last;
  logic [3:0]   trs_symbol;
  logic [4:0]   trs_slot;
  logic [7:0]   trs_tone;
  logic         trs_busy;

  logic         pilot_dmrs_valid;
  logic         pilot_dmrs_ready;
  logic         solve_dmrs_valid;
  logic         solve_dmrs_ready;
  logic [127:0] dmrs_data;
  logic         dmrs_first;
  logic         dmrs_last;
  logic [3:0]   dmrs_symbol;
  logic [8:0]   dmrs_pilot;

  logic         slot_begin;
  logic         symbol_done;
  logic [1:0]   symbol_index;
  logic         solve_busy;
  logic         absorb_buffer;

  logic         solve_req;
  logic         solve_buffer;
  logic [2:0]   solve_dmrs_count;
  dmrs_pos_t    solve_dmrs_pos;
  thresh_t      solve_thresh;
  logic         solve_done;

  logic         cfg_wr_en;
  logic         cfg_wr_buffer;
  logic [6:0]   cfg_wr_n_prb;
  logic [2:0]   cfg_wr_dmrs_count;
  dmrs_pos_t    cfg_wr_dmrs_pos;

  logic         owner_lanes;
  logic         lane_buffer;
  logic         out_start;
  logic         out_active;
  logic         out_banks_done;
  logic         out_compute_done;

  assign cfg_live = '{
    n_prb:       cfg_n_prb,
    dmrs_count:  cfg_dmrs_count,
    dmrs_pos:    cfg_dmrs_pos,
    thresh:      cfg_thresh,
    min_spacing: cfg_min_spacing,
    weak_ratio:  cfg_weak_ratio
  };

  wc_pilot_input u_pilot_input (
    .clk                 (core_clk),
    .rst                 (rst),
    .rst_next            (core_rst_next),
    .scan_en             (scan_en),
    .s_axis_pilot_tdata  (s_axis_pilot_tdata),
    .s_axis_pilot_tuser  (s_axis_pilot_tuser),
    .s_axis_pilot_tlast  (s_axis_pilot_tlast),
    .s_axis_pilot_tvalid (s_axis_pilot_tvalid),
    .s_axis_pilot_tready (s_axis_pilot_tready),
    .cfg                 (cfg_live),
    .head_cfg            (head_cfg),
    .slot_n_prb          (slot_n_prb),
    .slot_start_fire     (slot_start_fire),
    .count_error         (st_count_error),
    .trs_valid           (trs_valid),
    .trs_ready           (trs_ready),
    .trs_data            (trs_data),
    .trs_first           (trs_first),
    .trs_last            (trs_last),
    .trs_symbol          (trs_symbol),
    .trs_slot            (trs_slot),
    .trs_tone            (trs_tone),
    .dmrs_valid          (pilot_dmrs_valid),
    .dmrs_ready          (pilot_dmrs_ready),
    .dmrs_data           (dmrs_data),
    .dmrs_first          (dmrs_first),
    .dmrs_last           (dmrs_last),
    .dmrs_symbol         (dmrs_symbol),
    .dmrs_pilot          (dmrs_pilot)
  );

  wc_slot_control u_slot_control (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_cfg          (head_cfg),
    .slot_start_fire   (slot_start_fire),
    .slot_n_prb        (slot_n_prb),
    .slot_min_spacing  (slot_min_spacing),
    .slot_weak_ratio   (slot_weak_ratio),
    .pilot_dmrs_valid  (pilot_dmrs_valid),
    .pilot_dmrs_ready  (pilot_dmrs_ready),
    .pilot_dmrs_first  (dmrs_first),
    .pilot_dmrs_last   (dmrs_last),
    .pilot_dmrs_symbol (dmrs_symbol),
    .solve_dmrs_valid  (solve_dmrs_valid),
    .solve_dmrs_ready  (solve_dmrs_ready),
    .slot_begin        (slot_begin),
    .symbol_done       (symbol_done),
    .symbol_index      (symbol_index),
    .solve_busy        (solve_busy),
    .absorb_buffer     (absorb_buffer),
    .trs_busy          (trs_busy),
    .solve_req         (solve_req),
    .solve_buffer      (solve_buffer),
    .solve_dmrs_count  (solve_dmrs_count),
    .solve_dmrs_pos    (solve_dmrs_pos),
    .solve_thresh      (solve_thresh),
    .solve_done        (solve_done),
    .cfg_wr_en         (cfg_wr_en),
    .cfg_wr_buffer     (cfg_wr_buffer),
    .cfg_wr_n_prb      (cfg_wr_n_prb),
    .cfg_wr_dmrs_count (cfg_wr_dmrs_count),
    .cfg_wr_dmrs_pos   (cfg_wr_dmrs_pos),
    .owner_lanes       (owner_lanes),
    .lane_buffer       (lane_buffer),
    .out_start         (out_start),
    .out_active        (out_active),
    .out_banks_done    (out_banks_done),
    .out_compute_done  (out_compute_done),
    .out_slot_sent     (out_slot_sent),
    .lock_grant        (lock_grant),
    .phase_active      (phase_active),
    .st_short_slot     (st_short_slot),
    .st_dmrs_unmatched (sink_dmrs_unmatched)
  );

  assign st_dmrs_unmatched = sink_dmrs_unmatched | solve_dmrs_unmatched;

  // ---------------------------------------------------------------------------
  // TRS correlator and Doppler solver
  // ---------------------------------------------------------------------------
  logic        burst_done;
  burst_t      burst_r;
  logic [5:0]  burst_min_spacing;
  logic [3:0]  burst_weak_ratio;

  logic        buf_wr_en;
  logic        buf_wr_buffer;
  logic [5:0]  buf_wr_index;
  logic [23:0] buf_wr_data;

  wc_trs_correlator u_trs_correlator (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .trs_valid         (trs_valid),
    .trs_ready         (trs_ready),
    .trs_data          (trs_data),
    .trs_first         (trs_first),
    .trs_last          (trs_last),
    .trs_symbol        (trs_symbol),
    .trs_slot          (trs_slot),
    .trs_tone          (trs_tone),
    .trs_min_spacing   (slot_min_spacing),
    .trs_weak_ratio    (slot_weak_ratio),
    .busy              (trs_busy),
    .burst_done        (burst_done),
    .burst_r           (burst_r),
    .burst_min_spacing (burst_min_spacing),
    .burst_weak_ratio  (burst_weak_ratio),
    .st_trs_restart    (st_trs_restart)
  );

  wc_doppler_solver u_doppler_solver (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .burst_done       (burst_done),
    .burst_r          (burst_r),
    .min_spacing      (burst_min_spacing),
    .weak_ratio       (burst_weak_ratio),
    .solve_req        (solve_req),
    .solve_buffer     (solve_buffer),
    .solve_dmrs_count (solve_dmrs_count),
    .solve_dmrs_pos   (solve_dmrs_pos),
    .solve_thresh     (solve_thresh),
    .solve_done       (solve_done),
    .buf_wr_en        (buf_wr_en),
    .buf_wr_buffer    (buf_wr_buffer),
    .buf_wr_index     (buf_wr_index),
    .buf_wr_data      (buf_wr_data),
    .grid_g1          (grid_g1),
    .grid_g2          (grid_g2),
    .grid_two         (grid_two),
    .grid_burst_valid (grid_burst_valid)
  );

  // ---------------------------------------------------------------------------
  // Slot buffers
  // ---------------------------------------------------------------------------
  weights_t   absorb_weights;
  logic [2:0] absorb_dmrs_count;
  dmrs_pos_t  absorb_dmrs_pos;
  phasors_t   lane_phasors;
  sets_t      lane_sets;
  logic [6:0] lane_n_prb;

  wc_slot_buffers u_slot_buffers (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .buf_wr_en        (buf_wr_en),
    .buf_wr_buffer    (buf_wr_buffer),
    .buf_wr_index     (buf_wr_index),
    .buf_wr_data      (buf_wr_data),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_wr_buffer    (cfg_wr_buffer),
    .cfg_n_prb        (cfg_wr_n_prb),
    .cfg_dmrs_count   (cfg_wr_dmrs_count),
    .cfg_dmrs_pos     (cfg_wr_dmrs_pos),
    .solve_buffer     (absorb_buffer),
    .solve_weights    (absorb_weights),
    .solve_dmrs_count (absorb_dmrs_count),
    .solve_dmrs_pos   (absorb_dmrs_pos),
    .lane_buffer      (lane_buffer),
    .lane_phasors     (lane_phasors),
    .lane_sets        (lane_sets),
    .lane_n_prb       (lane_n_prb)
  );

  // ---------------------------------------------------------------------------
  // Solve stage and estimate banks
  // ---------------------------------------------------------------------------
  logic        solve_rd_en;
  logic        solve_wr_en;
  logic [10:0] solve_word;
  logic [63:0] solve_wr_data;
  logic        lane_rd_en;
  logic [10:0] lane_word;
  logic [63:0] bank_rd_data;

  wc_solve_stage u_solve_stage (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .dmrs_valid        (solve_dmrs_valid),
    .dmrs_ready        (solve_dmrs_ready),
    .dmrs_data         (dmrs_data),
    .dmrs_first        (dmrs_first),
    .dmrs_last         (dmrs_last),
    .dmrs_symbol       (dmrs_symbol),
    .dmrs_pilot        (dmrs_pilot),
    .slot_begin        (slot_begin),
    .weights           (absorb_weights),
    .dmrs_count        (absorb_dmrs_count),
    .dmrs_pos          (absorb_dmrs_pos),
    .symbol_done       (symbol_done),
    .symbol_index      (symbol_index),
    .busy              (solve_busy),
    .st_dmrs_unmatched (solve_dmrs_unmatched),
    .solve_rd_en       (solve_rd_en),
    .solve_wr_en       (solve_wr_en),
    .solve_word        (solve_word),
    .solve_wr_data     (solve_wr_data),
    .bank_rd_data      (bank_rd_data)
  );

  wc_estimate_banks u_estimate_banks (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .owner_lanes   (owner_lanes),
    .solve_rd_en   (solve_rd_en),
    .solve_wr_en   (solve_wr_en),
    .solve_word    (solve_word),
    .solve_wr_data (solve_wr_data),
    .lane_rd_en    (lane_rd_en),
    .lane_word     (lane_word),
    .rd_data       (bank_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Output lanes
  // ---------------------------------------------------------------------------
  wc_output_lanes u_output_lanes (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .out_start         (out_start),
    .out_n_prb         (lane_n_prb),
    .out_phasors       (lane_phasors),
    .out_sets          (lane_sets),
    .out_wiener        (cfg_wiener),
    .out_active        (out_active),
    .out_banks_done    (out_banks_done),
    .out_compute_done  (out_compute_done),
    .out_slot_sent     (out_slot_sent),
    .lane_rd_en        (lane_rd_en),
    .lane_word         (lane_word),
    .bank_rd_data      (bank_rd_data),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tready (m_axis_est_tready)
  );

endmodule
