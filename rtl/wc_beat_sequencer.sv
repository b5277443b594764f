// =============================================================================
// wc_beat_sequencer.sv : beat groups, pilot reads and tap positions
// =============================================================================

module wc_beat_sequencer
  import wc_pkg::*;
#(
  parameter int WINDOW = 5,
  parameter int TONES  = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [6:0]  n_prb,
  input  logic        room,

  output logic [1:0]  phase,
  output logic        group_issue,
  output logic [3:0]  group_symbol,
  output logic        group_step,
  output logic        group_last,

  output logic        window_shift,
  output logic        position_shift,
  output logic [2:0]  position_index,

  output logic        lane_rd_en,
  output logic [10:0] lane_word,
  output logic        banks_done
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PREFILL = 2'd1;
  localparam logic [1:0] RUN     = 2'd2;

  // ---------------------------------------------------------------------------
  // Slot phase
  // ---------------------------------------------------------------------------
  // Every step (one prefill pilot or one group of LANES beats) takes four
  // cycles, one antenna each, and starts when the phase is 0.
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Coordinates of the next group
  // ---------------------------------------------------------------------------
  logic [1:0] state;
  logic [2:0] prefill_count;
  logic [9:0] next_tone;
  logic [3:0] next_symbol;
  logic       next_tone_new;
  logic [8:0] pairs_left;
  logic [8:0] pilot_count;
  logic [8:0] fetch_pilot;

  // m = next_tone / 2, pairs_left = P - 1 - m
  logic       pair_zero;
  logic       pair_one;
  logic       left_zero;
  logic       left_one;
  logic       left_two;
  logic       left_many;

  assign pair_zero = next_tone[9:1] == 9'd0;
  assign pair_one  = next_tone[9:1] == 9'd1;
  assign left_zero = pairs_left == 9'd0;
  assign left_one  = pairs_left == 9'd1;
  assign left_two  = pairs_left == 9'd2;
  assign left_many = ~left_zero & ~left_one & ~left_two;

  // ---------------------------------------------------------------------------
  // Group fields
  // ---------------------------------------------------------------------------
  logic [4:0] symbol_sum;
  logic       symbol_wrap;
  logic       issue;
  logic       prefill;
  logic       shift;
  logic       reads;
  logic       last;
  logic       inner;
  logic [1:0] zone_this;
  logic [2:0] index_next;

  assign symbol_sum  = {1'b0, next_symbol} + 5'(LANES);
  assign symbol_wrap = symbol_sum >= 5'd14;

  assign prefill = (phase == 2'd3) & (state == PREFILL);
  assign issue   = (phase == 2'd3) & (state == RUN) & room;

  // The window base w0 = clamp(m - 1, 0, P - 4) moves when m enters 2 .. P-3.
  // A lane that crosses from an odd tone into the next pair starts one pilot
  // later (group_step) while m is within 1 .. P-4.
  assign shift = next_tone_new & ~next_tone[0] & ~pair_zero & ~pair_one & ~left_zero & ~left_one;
  assign inner = ~pair_zero & left_many;
  assign last  = left_zero & next_tone[0] & (next_symbol == 4'(SYMBOLS - LANES));

  assign zone_this = pair_zero ? 2'd0 : (~left_zero & ~left_one) ? 2'd1 : left_one ? 2'd2 : 2'd3;

  // Position of the last tone held by the position stage
  if (TONES == 2) begin : g_index_ahead
    logic [1:0] zone_next;

    assign zone_next  = left_many ? 2'd1 : left_two ? 2'd2 : 2'd3;
    assign index_next = next_tone[0] ? {zone_next, 1'b0} : {zone_this, 1'b1};
  end
  else begin : g_index_here
    assign index_next = {zone_this, next_tone[0]};
  end

  assign reads = (prefill | (issue & shift)) & (fetch_pilot != pilot_count);

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      prefill_count <= 3'd0;
      next_tone     <= 10'd0;
      next_symbol   <= 4'd0;
      next_tone_new <= 1'b0;
      pairs_left    <= 9'd0;
      pilot_count   <= 9'd0;
      fetch_pilot   <= 9'd0;
    end
    else if (start) begin
      state         <= PREFILL;
      prefill_count <= 3'd0;
      next_tone     <= 10'd0;
      next_symbol   <= 4'd0;
      next_tone_new <= 1'b0;
      pairs_left    <= {n_prb, 2'b00} + {1'b0, n_prb, 1'b0} - 9'd1;
      pilot_count   <= {n_prb, 2'b00} + {1'b0, n_prb, 1'b0};
      fetch_pilot   <= 9'd0;
    end
    else begin
      if (reads)
        fetch_pilot <= fetch_pilot + 9'd1;

      if (prefill) begin
        prefill_count <= prefill_count + 3'd1;
        if (prefill_count == 3'(WINDOW - 1))
          state <= RUN;
      end

      if (issue) begin
        next_symbol   <= symbol_wrap ? 4'(symbol_sum - 5'd14) : symbol_sum[3:0];
        next_tone     <= next_tone + {9'd0, symbol_wrap};
        next_tone_new <= symbol_wrap;
        if (symbol_wrap & next_tone[0])
          pairs_left <= pairs_left - 9'd1;
        if (last)
          state <= IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step registers
  // ---------------------------------------------------------------------------
  logic [8:0] read_pilot;
  logic       final_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_issue    <= 1'b0;
      window_shift   <= 1'b0;
      position_shift <= 1'b0;
      lane_rd_en     <= 1'b0;
      final_read     <= 1'b0;
    end
    else begin
      group_issue <= issue;
      if (phase == 2'd3) begin
        window_shift   <= prefill | (issue & shift);
        position_shift <= (prefill & (prefill_count < 3'(TONES))) | (issue & next_tone_new);
        lane_rd_en     <= reads;
        final_read     <= reads & (fetch_pilot + 9'd1 == pilot_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      read_pilot     <= fetch_pilot;
      position_index <= prefill ? prefill_count : index_next;
    end
    if (issue) begin
      group_symbol <= next_symbol;
      group_step   <= next_tone[0] & inner;
      group_last   <= last;
    end
  end

  assign lane_word = {read_pilot, phase};

  // ---------------------------------------------------------------------------
  // Last bank word
  // ---------------------------------------------------------------------------
  // The pulse follows the capture of the last word, three cycles after its
  // request, so that the banks can change owner behind it.
  logic [3:0] done_delay;

  always_ff @(posedge clk) begin
    if (rst)
      done_delay <= 4'd0;
    else
      done_delay <= {done_delay[2:0], final_read & (phase == 2'd3)};
  end

  assign banks_done = done_delay[3];

endmodule
