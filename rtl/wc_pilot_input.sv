// =============================================================================
// wc_pilot_input.sv : pilot port slice, symbol framing and dispatch
// =============================================================================

module wc_pilot_input
  import wc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  input  logic [127:0] s_axis_pilot_tdata,
  input  logic [10:0]  s_axis_pilot_tuser,
  input  logic         s_axis_pilot_tlast,
  input  logic         s_axis_pilot_tvalid,
  output logic         s_axis_pilot_tready,

  input  slot_cfg_t    cfg,
  output slot_cfg_t    head_cfg,
  input  logic [6:0]   slot_n_prb,
  output logic         slot_start_fire,
  output logic         count_error,

  output logic         trs_valid,
  input  logic         trs_ready,
  output logic [127:0] trs_data,
  output logic         trs_first,
  output logic         trs_last,
  output logic [3:0]   trs_symbol,
  output logic [4:0]   trs_slot,
  output logic [7:0]   trs_tone,

  output logic         dmrs_valid,
  input  logic         dmrs_ready,
  output logic [127:0] dmrs_data,
  output logic         dmrs_first,
  output logic         dmrs_last,
  output logic [3:0]   dmrs_symbol,
  output logic [8:0]   dmrs_pilot
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic [139:0] port_beat;
  logic         port_valid;

  always_ff @(posedge clk) begin
    port_beat <= {s_axis_pilot_tlast, s_axis_pilot_tuser, s_axis_pilot_tdata};
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= s_axis_pilot_tvalid & s_axis_pilot_tready;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [1:0][139:0] skid_beat;
  logic [1:0]        skid_clk;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_write_ptr;
  logic              skid_read_ptr;
  logic              skid_pop;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    wc_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & (skid_write_ptr == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [139:0] beat;

    always_ff @(posedge skid_clk[entry]) begin
      beat <= port_beat;
    end

    assign skid_beat[entry] = beat;
  end

  // Each slot-start beat keeps the configuration as it stood when the beat
  // transferred, so a register write that lands while the beat waits here
  // applies from the next slot.
  slot_cfg_t [1:0] skid_cfg;
  logic      [1:0] skid_cfg_clk;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid_cfg
    wc_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & (skid_write_ptr == 1'(entry)) & port_beat[133]),
      .test_enable (scan_en),
      .gated_clk   (skid_cfg_clk[entry])
    );

    slot_cfg_t entry_cfg;

    always_ff @(posedge skid_cfg_clk[entry]) begin
      entry_cfg <= cfg;
    end

    assign skid_cfg[entry] = entry_cfg;
  end

  assign skid_count_next = skid_count + {1'b0, port_valid} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      if (port_valid)
        skid_write_ptr <= ~skid_write_ptr;
      if (skid_pop)
        skid_read_ptr <= ~skid_read_ptr;
    end
  end

  // Ready assumes that a beat arrives whenever ready was high, so the pin
  // tvalid feeds only its port register.
  always_ff @(posedge clk) begin
    s_axis_pilot_tready <= ~rst_next & ({1'b0, skid_count_next} + {2'b00, s_axis_pilot_tready} <= 3'd1);
  end

  // ---------------------------------------------------------------------------
  // Head beat
  // ---------------------------------------------------------------------------
  logic         head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_symbol;
  logic         head_trs;
  logic         head_slot_start;
  logic [4:0]   head_slot;
  logic         head_last;

  assign head_valid = skid_count != 2'd0;

  assign {head_last, head_slot, head_slot_start, head_trs, head_symbol, head_data} = skid_beat[skid_read_ptr];
  assign head_cfg = skid_cfg[skid_read_ptr];

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  logic       synced;
  logic       in_symbol;
  logic       overflow;
  logic       out_valid;
  logic       out_taken;
  logic       out_load;
  logic       out_trs;
  logic [8:0] out_index;
  logic [8:0] expected_last;
  logic       beat_first;
  logic       beat_drop;
  logic       beat_end;
  logic [8:0] beat_index;
  logic [8:0] prb_times3;
  logic [8:0] beat_expected;

  assign beat_first = ~in_symbol;
  assign beat_drop  = ~(synced | head_slot_start) | (in_symbol & overflow);
  assign beat_index = beat_first ? 9'd0 : out_index + 9'd1;
  assign beat_end   = ~beat_first & (out_index + 9'd1 == expected_last);

  assign out_taken = out_valid & (out_trs ? trs_ready : dmrs_ready);
  assign out_load  = head_valid & ~beat_drop & (~out_valid | out_taken);
  assign skid_pop  = head_valid & (beat_drop | ~out_valid | out_taken);

  assign slot_start_fire = out_load & beat_first & head_slot_start;

  // The last index of a symbol is 3*N_PRB-1 (TRS) or 6*N_PRB-1 (DMRS).
  assign prb_times3    = {2'b00, slot_n_prb} + {1'b0, slot_n_prb, 1'b0};
  assign beat_expected = head_trs ? prb_times3 - 9'd1 : {prb_times3[7:0], 1'b0} - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      synced      <= 1'b0;
      in_symbol   <= 1'b0;
      overflow    <= 1'b0;
      out_valid   <= 1'b0;
      count_error <= 1'b0;
    end
    else begin
      count_error <= 1'b0;

      if (slot_start_fire)
        synced <= 1'b1;

      if (out_taken)
        out_valid <= 1'b0;
      if (out_load)
        out_valid <= 1'b1;

      if (skid_pop & in_symbol & overflow) begin
        count_error <= 1'b1;
        if (head_last) begin
          in_symbol <= 1'b0;
          overflow  <= 1'b0;
        end
      end
      else if (out_load) begin
        in_symbol <= ~head_last;
        overflow  <= beat_end & ~head_last;
        count_error <= head_last & ~beat_end;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic         out_clk;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;
  logic [3:0]   out_symbol;
  logic [4:0]   out_slot;

  wc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data  <= head_data;
    out_first <= beat_first;
    out_last  <= head_last | beat_end;
    out_index <= beat_index;
    if (beat_first) begin
      out_trs       <= head_trs;
      out_symbol    <= head_symbol;
      out_slot      <= head_slot;
      expected_last <= beat_expected;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  assign trs_valid  = out_valid & out_trs;
  assign trs_data   = out_data;
  assign trs_first  = out_first;
  assign trs_last   = out_last;
  assign trs_symbol = out_symbol;
  assign trs_slot   = out_slot;
  assign trs_tone   = out_index[7:0];

  assign dmrs_valid  = out_valid & ~out_trs;
  assign dmrs_data   = out_data;
  assign dmrs_first  = out_first;
  assign dmrs_last   = out_last;
  assign dmrs_symbol = out_symbol;
  assign dmrs_pilot  = out_index;

endmodule
