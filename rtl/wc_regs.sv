// =============================================================================
// wc_regs.sv : core-side register file and Wiener table
// =============================================================================

module wc_regs
  import wc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lite_rst,

  input  logic        req_toggle,
  input  logic        req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic [6:0]  cfg_n_prb,
  output logic [2:0]  cfg_dmrs_count,
  output dmrs_pos_t   cfg_dmrs_pos,
  output logic [5:0]  cfg_min_spacing,
  output logic [3:0]  cfg_weak_ratio,
  output thresh_t     cfg_thresh,
  output wiener_t     cfg_wiener,

  output logic        lock_grant,
  input  logic        out_active,

  input  logic        st_short_slot,
  input  logic        st_count_error,
  input  logic        st_dmrs_unmatched,
  input  logic        st_trs_restart,
  input  logic        st_slot_sent,

  input  logic [5:0]  grid_g1,
  input  logic [5:0]  grid_g2,
  input  logic        grid_two,
  input  logic        grid_burst_valid
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  WORD_ID         = 4'd0;
  localparam logic [3:0]  WORD_CONFIG     = 4'd1;
  localparam logic [3:0]  WORD_DMRS       = 4'd2;
  localparam logic [3:0]  WORD_SOLVER     = 4'd3;
  localparam logic [3:0]  WORD_THRESH0_LO = 4'd4;
  localparam logic [3:0]  WORD_THRESH0_HI = 4'd5;
  localparam logic [3:0]  WORD_THRESH1_LO = 4'd6;
  localparam logic [3:0]  WORD_THRESH1_HI = 4'd7;
  localparam logic [3:0]  WORD_TABLE_LOCK = 4'd8;
  localparam logic [3:0]  WORD_STATUS     = 4'd9;
  localparam logic [3:0]  WORD_DOPPLER    = 4'd10;
  localparam logic [3:0]  WORD_SLOTS      = 4'd11;

  localparam logic [31:0] ID_VALUE        = 32'h5743_0100;
  localparam logic [6:0]  N_PRB_RESET     = 7'd69;
  localparam logic [2:0]  COUNT_RESET     = 3'd3;
  localparam logic [15:0] POSITIONS_RESET = 16'h0b72;
  localparam logic [5:0]  SPACING_RESET   = 6'd8;
  localparam logic [3:0]  RATIO_RESET     = 4'd2;
  localparam logic [31:0] THRESH_LO_RESET = {16'd512, 16'd256};
  localparam logic [15:0] THRESH_HI_RESET = 16'd1024;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic        busy;
  logic        read_stage;
  logic        orphan;
  logic        complete;
  logic        capture;
  logic        capture_clk;
  logic        cap_write;
  logic [9:0]  cap_word;
  logic [31:0] cap_wdata;

  // The request registers belong to lite_clk and hold still until the
  // acknowledge toggles, so a single core cycle of setup is timed normally.
  assign capture = !busy && (req_toggle != ack_toggle) && !lite_rst && !rst;

  wc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_write <= req_write;
    cap_word  <= req_addr[11:2];
    cap_wdata <= req_wdata;
  end

  // Decode
  logic map_hit;
  logic wiener_hit;
  logic mapped;

  assign map_hit    = (cap_word[9:4] == 6'd0) && (cap_word[3:0] <= WORD_SLOTS);
  assign wiener_hit = (cap_word[9:7] == 3'b010);
  assign mapped     = map_hit || wiener_hit;

  // ---------------------------------------------------------------------------
  // Output start interlock
  // ---------------------------------------------------------------------------
  logic lock_request;
  logic lock_granted;
  logic start_block;
  logic start_block_prev;
  logic table_quiet;
  logic wiener_pending;

  assign wiener_pending = busy && !read_stage && cap_write && wiener_hit;

  // start_block goes out as lock_grant and stops the slot control from
  // starting an output phase. It must have been high for two cycles, with no
  // phase running, before the table is written or the grant is given, so
  // that a start decided one cycle earlier is still seen on out_active.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_block      <= 1'b0;
      start_block_prev <= 1'b0;
    end else begin
      start_block      <= lock_request || wiener_pending;
      start_block_prev <= start_block;
    end
  end

  assign table_quiet = start_block && start_block_prev && !out_active;
  assign lock_grant  = start_block;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  logic write_now;
  logic read_load;
  logic write_hit_config;
  logic write_hit_dmrs;
  logic write_hit_solver;
  logic write_hit_thresh0_lo;
  logic write_hit_thresh0_hi;
  logic write_hit_thresh1_lo;
  logic write_hit_thresh1_hi;
  logic write_hit_lock;
  logic write_hit_status;
  logic wiener_write;

  assign write_now = busy && !read_stage && cap_write && !rst && (!wiener_hit || lock_granted || table_quiet);
  assign read_load = busy && !read_stage && !cap_write && !rst;
  assign complete  = write_now || read_stage;

  assign write_hit_config     = write_now && map_hit && (cap_word[3:0] == WORD_CONFIG);
  assign write_hit_dmrs       = write_now && map_hit && (cap_word[3:0] == WORD_DMRS);
  assign write_hit_solver     = write_now && map_hit && (cap_word[3:0] == WORD_SOLVER);
  assign write_hit_thresh0_lo = write_now && map_hit && (cap_word[3:0] == WORD_THRESH0_LO);
  assign write_hit_thresh0_hi = write_now && map_hit && (cap_word[3:0] == WORD_THRESH0_HI);
  assign write_hit_thresh1_lo = write_now && map_hit && (cap_word[3:0] == WORD_THRESH1_LO);
  assign write_hit_thresh1_hi = write_now && map_hit && (cap_word[3:0] == WORD_THRESH1_HI);
  assign write_hit_lock       = write_now && map_hit && (cap_word[3:0] == WORD_TABLE_LOCK);
  assign write_hit_status     = write_now && map_hit && (cap_word[3:0] == WORD_STATUS);
  assign wiener_write         = write_now && wiener_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      read_stage <= 1'b0;
    end else begin
      if (capture)
        busy <= 1'b1;
      else if (complete)
        busy <= 1'b0;
      read_stage <= read_load;
    end
  end

  // A request taken before a lite reset is still performed, but its
  // acknowledge is dropped because the lite side no longer waits for it.
  always_ff @(posedge clk) begin
    if (rst || complete)
      orphan <= 1'b0;
    else if (busy && lite_rst)
      orphan <= 1'b1;
  end

  // Handover at resets
  // A lite reset clears req_toggle, so ack_toggle is cleared with it. During
  // the core logic reset ack_toggle follows req_toggle instead, because the
  // lite side keeps its toggle and issues nothing until that reset has ended.
  always_ff @(posedge clk) begin
    if (lite_rst)
      ack_toggle <= 1'b0;
    else if (rst)
      ack_toggle <= req_toggle;
    else if (complete && !orphan)
      ack_toggle <= !ack_toggle;
  end

  always_ff @(posedge clk) begin
    if (complete)
      ack_error <= !mapped;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic [15:0] dmrs_positions;
  logic        positions_clk;
  logic        thresh0_lo_clk;
  logic        thresh0_hi_clk;
  logic        thresh1_lo_clk;
  logic        thresh1_hi_clk;
  logic [31:0] thresh0_lo;
  logic [15:0] thresh0_hi;
  logic [31:0] thresh1_lo;
  logic [15:0] thresh1_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_n_prb       <= N_PRB_RESET;
      cfg_dmrs_count  <= COUNT_RESET;
      cfg_min_spacing <= SPACING_RESET;
      cfg_weak_ratio  <= RATIO_RESET;
    end else begin
      if (write_hit_config && (cap_wdata[6:0] >= 7'd1) && (cap_wdata[6:0] <= 7'd69))
        cfg_n_prb <= cap_wdata[6:0];
      if (write_hit_dmrs && (cap_wdata[2:0] >= 3'd1) && (cap_wdata[2:0] <= 3'd4))
        cfg_dmrs_count <= cap_wdata[2:0];
      if (write_hit_solver) begin
        cfg_min_spacing <= cap_wdata[5:0];
        cfg_weak_ratio  <= cap_wdata[11:8];
      end
    end
  end

  // Gated groups
  wc_clock_gate u_positions_gate (
    .clk         (clk),
    .enable      (write_hit_dmrs || rst),
    .test_enable (scan_en),
    .gated_clk   (positions_clk)
  );

  wc_clock_gate u_thresh0_lo_gate (
    .clk         (clk),
    .enable      (write_hit_thresh0_lo || rst),
    .test_enable (scan_en),
    .gated_clk   (thresh0_lo_clk)
  );

  wc_clock_gate u_thresh0_hi_gate (
    .clk         (clk),
    .enable      (write_hit_thresh0_hi || rst),
    .test_enable (scan_en),
    .gated_clk   (thresh0_hi_clk)
  );

  wc_clock_gate u_thresh1_lo_gate (
    .clk         (clk),
    .enable      (write_hit_thresh1_lo || rst),
    .test_enable (scan_en),
    .gated_clk   (thresh1_lo_clk)
  );

  wc_clock_gate u_thresh1_hi_gate (
    .clk         (clk),
    .enable      (write_hit_thresh1_hi || rst),
    .test_enable (scan_en),
    .gated_clk   (thresh1_hi_clk)
  );

  always_ff @(posedge positions_clk) begin
    if (rst)
      dmrs_positions <= POSITIONS_RESET;
    else
      dmrs_positions <= cap_wdata[19:4];
  end

  always_ff @(posedge thresh0_lo_clk) begin
    if (rst)
      thresh0_lo <= THRESH_LO_RESET;
    else
      thresh0_lo <= cap_wdata;
  end

  always_ff @(posedge thresh0_hi_clk) begin
    if (rst)
      thresh0_hi <= THRESH_HI_RESET;
    else
      thresh0_hi <= cap_wdata[15:0];
  end

  always_ff @(posedge thresh1_lo_clk) begin
    if (rst)
      thresh1_lo <= THRESH_LO_RESET;
    else
      thresh1_lo <= cap_wdata;
  end

  always_ff @(posedge thresh1_hi_clk) begin
    if (rst)
      thresh1_hi <= THRESH_HI_RESET;
    else
      thresh1_hi <= cap_wdata[15:0];
  end

  assign cfg_dmrs_pos = dmrs_positions;
  assign cfg_thresh   = {thresh1_hi, thresh1_lo, thresh0_hi, thresh0_lo};

  // ---------------------------------------------------------------------------
  // Table lock
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_request <= 1'b0;
      lock_granted <= 1'b0;
    end else begin
      if (write_hit_lock)
        lock_request <= cap_wdata[0];

      if (write_hit_lock && !cap_wdata[0])
        lock_granted <= 1'b0;
      else
        lock_granted <= lock_request && (lock_granted || table_quiet);
    end
  end

  // ---------------------------------------------------------------------------
  // Status and slot counter
  // ---------------------------------------------------------------------------
  logic [3:0]  status;
  logic [3:0]  status_events;
  logic [3:0]  status_clear;
  logic [15:0] slots_sent;
  logic        slots_clk;

  assign status_events = {st_trs_restart, st_dmrs_unmatched, st_count_error, st_short_slot};
  assign status_clear  = write_hit_status ? cap_wdata[3:0] : 4'd0;

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk) begin
    if (rst)
      status <= 4'd0;
    else
      status <= (status & ~status_clear) | status_events;
  end

  wc_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (st_slot_sent || rst),
    .test_enable (scan_en),
    .gated_clk   (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    if (rst)
      slots_sent <= 16'd0;
    else
      slots_sent <= slots_sent + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Wiener table
  // ---------------------------------------------------------------------------
  logic [127:0][23:0] wiener_table;

  for (genvar word = 0; word < 128; word++) begin : g_wiener
    logic        word_clk;
    logic [23:0] word_value;

    wc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (wiener_write && (cap_word[6:0] == 7'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word_value <= {cap_wdata[27:16], cap_wdata[11:0]};

    assign wiener_table[word] = word_value;
  end

  assign cfg_wiener = wiener_table;

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------
  logic [31:0]       map_value;
  logic [1:0][23:0]  wiener_half;
  logic [31:0]       map_value_q;
  logic [1:0][23:0]  wiener_half_q;
  logic              read_stage_clk;
  logic              ack_data_clk;
  logic [23:0]       wiener_word;
  logic [31:0]       read_value;

  always_comb begin
    case (cap_word[3:0])
      WORD_ID:         map_value = ID_VALUE;
      WORD_CONFIG:     map_value = {25'd0, cfg_n_prb};
      WORD_DMRS:       map_value = {12'd0, dmrs_positions, 1'b0, cfg_dmrs_count};
      WORD_SOLVER:     map_value = {20'd0, cfg_weak_ratio, 2'd0, cfg_min_spacing};
      WORD_THRESH0_LO: map_value = thresh0_lo;
      WORD_THRESH0_HI: map_value = {16'd0, thresh0_hi};
      WORD_THRESH1_LO: map_value = thresh1_lo;
      WORD_THRESH1_HI: map_value = {16'd0, thresh1_hi};
      WORD_TABLE_LOCK: map_value = {30'd0, lock_granted, lock_request};
      WORD_STATUS:     map_value = {28'd0, status};
      WORD_DOPPLER:    map_value = {14'd0, grid_burst_valid, grid_two, 2'd0, grid_g2, 2'd0, grid_g1};
      WORD_SLOTS:      map_value = {16'd0, slots_sent};
      default:         map_value = 32'd0;
    endcase
  end

  // The 128-word select is split over two cycles, 64 words in the first
  assign wiener_half[0] = wiener_table[{1'b0, cap_word[5:0]}];
  assign wiener_half[1] = wiener_table[{1'b1, cap_word[5:0]}];

  wc_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    map_value_q   <= map_value;
    wiener_half_q <= wiener_half;
  end

  assign wiener_word = wiener_half_q[cap_word[6]];

  always_comb begin
    if (wiener_hit)
      read_value = {4'd0, wiener_word[23:12], 4'd0, wiener_word[11:0]};
    else if (map_hit)
      read_value = map_value_q;
    else
      read_value = 32'd0;
  end

  wc_clock_gate u_ack_data_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gated_clk   (ack_data_clk)
  );

  always_ff @(posedge ack_data_clk)
    ack_rdata <= read_value;

endmodule
