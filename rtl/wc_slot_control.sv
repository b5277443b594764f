// =============================================================================
// wc_slot_control.sv : slot state, buffers, solver request, output start
// =============================================================================

module wc_slot_control
  import wc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  slot_cfg_t   head_cfg,
  input  logic        slot_start_fire,
  output logic [6:0]  slot_n_prb,
  output logic [5:0]  slot_min_spacing,
  output logic [3:0]  slot_weak_ratio,
  input  logic        pilot_dmrs_valid,
  output logic        pilot_dmrs_ready,
  input  logic        pilot_dmrs_first,
  input  logic        pilot_dmrs_last,
  input  logic [3:0]  pilot_dmrs_symbol,

  output logic        solve_dmrs_valid,
  input  logic        solve_dmrs_ready,
  output logic        slot_begin,
  input  logic        symbol_done,
  input  logic [1:0]  symbol_index,
  input  logic        solve_busy,
  output logic        absorb_buffer,

  input  logic        trs_busy,

  output logic        solve_req,
  output logic        solve_buffer,
  output logic [2:0]  solve_dmrs_count,
  output dmrs_pos_t   solve_dmrs_pos,
  output thresh_t     solve_thresh,
  input  logic        solve_done,

  output logic        cfg_wr_en,
  output logic        cfg_wr_buffer,
  output logic [6:0]  cfg_wr_n_prb,
  output logic [2:0]  cfg_wr_dmrs_count,
  output dmrs_pos_t   cfg_wr_dmrs_pos,

  output logic        owner_lanes,
  output logic        lane_buffer,
  output logic        out_start,
  input  logic        out_active,
  input  logic        out_banks_done,
  input  logic        out_compute_done,
  input  logic        out_slot_sent,

  input  logic        lock_grant,
  output logic        phase_active,
  output logic        st_short_slot,
  output logic        st_dmrs_unmatched
);

  // ---------------------------------------------------------------------------
  // Configuration snapshot
  // ---------------------------------------------------------------------------
  logic       snapshot_clk;
  slot_cfg_t  snap;
  logic [6:0] snap_n_prb;
  logic [2:0] snap_dmrs_count;
  dmrs_pos_t  snap_dmrs_pos;
  thresh_t    snap_thresh;

  wc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (slot_start_fire),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap <= head_cfg;
  end

  assign snap_n_prb      = snap.n_prb;
  assign snap_dmrs_count = snap.dmrs_count;
  assign snap_dmrs_pos   = snap.dmrs_pos;
  assign snap_thresh     = snap.thresh;

  // The slot-start beat is framed with the configuration it carries
  assign slot_n_prb = slot_start_fire ? head_cfg.n_prb : snap_n_prb;

  // TRS beats take the search settings of their own slot to the correlator
  assign slot_min_spacing = snap.min_spacing;
  assign slot_weak_ratio  = snap.weak_ratio;

  assign solve_dmrs_count  = snap_dmrs_count;
  assign solve_dmrs_pos    = snap_dmrs_pos;
  assign solve_thresh      = snap_thresh;
  assign cfg_wr_buffer     = solve_buffer;
  assign cfg_wr_n_prb      = snap_n_prb;
  assign cfg_wr_dmrs_count = snap_dmrs_count;
  assign cfg_wr_dmrs_pos   = snap_dmrs_pos;

  // ---------------------------------------------------------------------------
  // Symbol match against the slot positions
  // ---------------------------------------------------------------------------
  logic [3:0] match_hits;
  logic [3:0] match_onehot;
  logic       match_found;

  for (genvar index = 0; index < 4; index++) begin : g_match
    assign match_hits[index] = (snap_dmrs_pos[index] == pilot_dmrs_symbol) & (snap_dmrs_count > 3'(index));
  end

  assign match_onehot = match_hits & ~(match_hits - 4'd1);
  assign match_found  = match_hits != 4'd0;

  // ---------------------------------------------------------------------------
  // Buffer claim and solver request
  // ---------------------------------------------------------------------------
  logic       slot_claimed;
  logic       slot_solved;
  logic       slot_open;
  logic       next_buffer;
  logic [1:0] buffer_busy;
  logic       claim;
  logic       release_hold;

  logic       absorb_active;
  logic       absorb_ended;
  logic [3:0] absorb_need;
  logic [3:0] absorb_issued;
  logic [3:0] absorb_done;
  logic [1:0] absorb_pending;
  logic       symbol_sink;
  logic       symbol_matched;

  assign claim = pilot_dmrs_valid & ~slot_claimed & ~trs_busy & ~buffer_busy[next_buffer];

  // Banks are free once the previous DMRS slot is handed to the lanes and
  // the lanes have read their last bank word.
  assign release_hold = slot_claimed & slot_solved & ~slot_open & ~absorb_active & ~owner_lanes;

  // ---------------------------------------------------------------------------
  // DMRS gating
  // ---------------------------------------------------------------------------
  logic sink_now;
  logic solve_fire;

  // Once every position has a symbol, every further symbol of the slot is
  // dropped here, because the banks may already belong to the lanes and the
  // output start must not wait for it. An unmatched one is flagged here.
  assign sink_now         = pilot_dmrs_first ? absorb_issued == absorb_need : symbol_sink;
  assign solve_dmrs_valid = pilot_dmrs_valid & slot_open & ~sink_now;
  assign pilot_dmrs_ready = slot_open & (sink_now | solve_dmrs_ready);
  assign solve_fire       = solve_dmrs_valid & solve_dmrs_ready;

  always_ff @(posedge clk) begin
    if (rst)
      st_dmrs_unmatched <= 1'b0;
    else
      st_dmrs_unmatched <= pilot_dmrs_valid & pilot_dmrs_ready & pilot_dmrs_first & sink_now & ~match_found;
  end

  // ---------------------------------------------------------------------------
  // Output start
  // ---------------------------------------------------------------------------
  logic drained;
  logic slot_full;
  logic slot_ended;
  logic start_now;
  logic drop_slot;
  logic running;

  assign drained    = absorb_active & (absorb_pending == 2'd0) & ~solve_busy;
  assign slot_full  = absorb_done == absorb_need;
  assign slot_ended = absorb_ended;
  assign start_now  = drained & (slot_full | slot_ended) & (absorb_done != 4'd0) & ~lock_grant & ~running;
  assign drop_slot  = drained & slot_ended & (absorb_done == 4'd0);

  assign phase_active = start_now | running | out_active;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_claimed   <= 1'b0;
      slot_solved    <= 1'b0;
      slot_open      <= 1'b0;
      next_buffer    <= 1'b0;
      buffer_busy    <= 2'b00;
      solve_req      <= 1'b0;
      solve_buffer   <= 1'b0;
      cfg_wr_en      <= 1'b0;
      slot_begin     <= 1'b0;
      absorb_active  <= 1'b0;
      absorb_ended   <= 1'b0;
      absorb_buffer  <= 1'b0;
      absorb_pending <= 2'd0;
      owner_lanes    <= 1'b0;
      lane_buffer    <= 1'b0;
      out_start      <= 1'b0;
      running        <= 1'b0;
      st_short_slot  <= 1'b0;
    end
    else begin
      cfg_wr_en     <= 1'b0;
      slot_begin    <= 1'b0;
      out_start     <= 1'b0;
      st_short_slot <= 1'b0;

      // Claim and solve
      if (claim) begin
        slot_claimed             <= 1'b1;
        solve_req                <= 1'b1;
        solve_buffer             <= next_buffer;
        next_buffer              <= ~next_buffer;
        buffer_busy[next_buffer] <= 1'b1;
        cfg_wr_en                <= 1'b1;
      end
      if (solve_done) begin
        solve_req   <= 1'b0;
        slot_solved <= 1'b1;
      end

      // Hold release, one cycle after slot_begin
      if (release_hold) begin
        absorb_active <= 1'b1;
        absorb_ended  <= 1'b0;
        absorb_buffer <= solve_buffer;
        slot_begin    <= 1'b1;
      end
      if (slot_begin)
        slot_open <= 1'b1;

      if (slot_start_fire) begin
        slot_claimed <= 1'b0;
        slot_solved  <= 1'b0;
        slot_open    <= 1'b0;
        absorb_ended <= 1'b1;
      end

      // Matched symbols in flight
      if (solve_fire & pilot_dmrs_last & (pilot_dmrs_first ? match_found : symbol_matched)) begin
        if (!symbol_done)
          absorb_pending <= absorb_pending + 2'd1;
      end
      else if (symbol_done)
        absorb_pending <= absorb_pending - 2'd1;

      // Hand over to the lanes
      if (start_now) begin
        absorb_active <= 1'b0;
        owner_lanes   <= 1'b1;
        lane_buffer   <= absorb_buffer;
        out_start     <= 1'b1;
        running       <= 1'b1;
        st_short_slot <= ~slot_full;
      end
      if (drop_slot) begin
        absorb_active              <= 1'b0;
        buffer_busy[absorb_buffer] <= 1'b0;
      end
      if (out_banks_done)
        owner_lanes <= 1'b0;
      if (out_compute_done)
        buffer_busy[lane_buffer] <= 1'b0;
      if (out_slot_sent)
        running <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Absorption masks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (release_hold) begin
      absorb_need    <= 4'((5'd1 << snap_dmrs_count) - 5'd1);
      absorb_issued  <= 4'd0;
      absorb_done    <= 4'd0;
      symbol_sink    <= 1'b0;
      symbol_matched <= 1'b0;
    end
    else begin
      if (pilot_dmrs_valid & pilot_dmrs_ready & pilot_dmrs_first) begin
        symbol_sink    <= sink_now;
        symbol_matched <= match_found & ~sink_now;
        if (!sink_now)
          absorb_issued <= absorb_issued | match_onehot;
      end
      if (symbol_done)
        absorb_done <= absorb_done | (4'd1 << symbol_index);
    end
  end

endmodule
