// =============================================================================
// westerly_chest_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module westerly_chest_tb;

  // ---------------------------------------------------------------------------
  // Limits and step codes
  // ---------------------------------------------------------------------------
  localparam int     MAX_STEPS     = 131072;
  localparam int     MAX_BEATS     = 262144;
  localparam longint STALL_LIMIT   = 50000;
  localparam longint CYCLE_LIMIT   = 1000000;
  localparam int     ERROR_LIMIT   = 8;
  localparam int     END_IDLE      = 2000;
  localparam int     PILOT_GAP_PCT = 20;

  // Core edges after core_rst_n falls by which tvalid must be low: two
  // synchronizer stages, the logic reset register and the port register.
  localparam int     RESET_SETTLE  = 6;

  localparam logic [7:0] OP_PILOT       = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_WAIT_BEATS  = 8'h04;
  localparam logic [7:0] OP_CORE_RESET  = 8'h05;
  localparam logic [7:0] OP_LITE_RESET  = 8'h06;
  localparam logic [7:0] OP_IDLE        = 8'h07;
  localparam logic [7:0] OP_WAIT_PILOTS = 8'h08;
  localparam logic [7:0] OP_READY       = 8'h09;
  localparam logic [7:0] OP_EXPECT_HOLD = 8'h0A;
  localparam logic [7:0] OP_UNANSWERED  = 8'h0B;
  localparam logic [7:0] OP_READ_PAIR   = 8'h0C;
  localparam logic [7:0] OP_HOLD_LIMIT  = 8'h0D;
  localparam logic [7:0] OP_PILOT_GAPS  = 8'h0E;
  localparam logic [7:0] OP_END         = 8'h0F;
  localparam logic [7:0] OP_WRITE_PAIR  = 8'h10;

  // Accesses caught by resets
  localparam logic [7:0] OP_CAUGHT_WRITE = 8'h11;
  localparam logic [7:0] OP_READ_CAUGHT  = 8'h12;
  localparam logic [7:0] OP_CORE_PULSE   = 8'h13;
  localparam logic [7:0] OP_LITE_CAUGHT  = 8'h14;

  // Edges after a low reset pin sample at which the logic behind it is in
  // reset, in core edges for core_rst_n and lite edges for lite_rst_n. The
  // two-stage synchronizers give two edges, the core logic reset adds three
  // at the start and seven at the end, and the lite logic reset register one.
  // A reset step ends RESET_QUIET core edges after the pin rises.
  localparam int     CORE_LOGIC_FIRST = 5;
  localparam int     CORE_LOGIC_LAST  = 9;
  localparam int     LITE_LOGIC_DELAY = 3;
  localparam int     RESET_QUIET      = 16;

  // Slot snapshot and output start
  localparam logic [7:0] OP_BEAT_WITHIN = 8'h18;

  localparam logic [135:0] EXPECT_END = '1;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string       case_name = "workload";
  string       then_cases = "";
  int unsigned seed      = 1;
  real         period_ns = 1.0;
  bit          workload  = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;

  // lite_clk toggles on every core_clk rising edge, so the two stay in phase
  // with a lite rising edge on every other core rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint unsigned cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         core_rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;

  logic [127:0] s_axis_pilot_tdata  = '0;
  logic [10:0]  s_axis_pilot_tuser  = '0;
  logic         s_axis_pilot_tlast  = 1'b0;
  logic         s_axis_pilot_tvalid = 1'b0;
  logic         s_axis_pilot_tready;

  logic [127:0] m_axis_est_tdata;
  logic [3:0]   m_axis_est_tuser;
  logic         m_axis_est_tlast;
  logic         m_axis_est_tvalid;
  logic         m_axis_est_tready = 1'b1;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  westerly_chest dut (
    .core_clk            (core_clk),
    .lite_clk            (lite_clk),
    .core_rst_n          (core_rst_n),
    .lite_rst_n          (lite_rst_n),
    .s_axis_pilot_tdata  (s_axis_pilot_tdata),
    .s_axis_pilot_tuser  (s_axis_pilot_tuser),
    .s_axis_pilot_tlast  (s_axis_pilot_tlast),
    .s_axis_pilot_tvalid (s_axis_pilot_tvalid),
    .s_axis_pilot_tready (s_axis_pilot_tready),
    .m_axis_est_tdata    (m_axis_est_tdata),
    .m_axis_est_tuser    (m_axis_est_tuser),
    .m_axis_est_tlast    (m_axis_est_tlast),
    .m_axis_est_tvalid   (m_axis_est_tvalid),
    .m_axis_est_tready   (m_axis_est_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [175:0] steps          [MAX_STEPS];
  logic [135:0] expected_beats [MAX_BEATS];

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  bit              checking          = 1'b0;
  bit              finished          = 1'b0;
  int              error_count       = 0;
  int              step_index        = 0;
  longint unsigned progress_cycle    = 0;

  int unsigned     expect_index      = 0;
  int unsigned     beats_received    = 0;
  bit              boundary_active   = 1'b0;
  int unsigned     reset_boundary    = 0;
  int unsigned     slot_count        = 0;
  int unsigned     slot_beats        = 0;
  longint unsigned slot_cycles       = 0;

  int unsigned     pilots_queued     = 0;
  int unsigned     pilots_accepted   = 0;
  int unsigned     axil_accesses     = 0;

  int unsigned     core_reset_cycles = 20;
  int unsigned     lite_reset_cycles = 10;

  // ---------------------------------------------------------------------------
  // Errors and run end
  // ---------------------------------------------------------------------------
  task automatic print_figures();
    real lane_rate;
    real throughput;
    $display("FIGURE cycles %0d", cycle);
    if (workload) begin
      lane_rate = wc_pkg::LANES / 4.0;
      if (lane_rate > 0.70)
        lane_rate = 0.70;
      throughput = (slot_cycles == 0) ? 0.0 : 100.0 * slot_beats / slot_cycles / lane_rate;
      $display("FIGURE throughput_pct %0.2f", throughput);
    end
  endtask

  // After $finish Verilator completes the current time step, so later
  // reports are suppressed to keep the verdict on the last line.
  task automatic finish_run(input bit passed);
    if (finished)
      return;
    $display("case %s: %0d errors, %0d beats, %0d pilot beats, %0d register accesses, %0d slots, step %0d",
             case_name, error_count, beats_received, pilots_accepted, axil_accesses, slot_count, step_index);
    print_figures();
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  task automatic report_error(input string message);
    if (finished)
      return;
    error_count = error_count + 1;
    $display("ERROR cycle %0d step %0d: %s", cycle, step_index, message);
    if (error_count >= ERROR_LIMIT)
      finish_run(1'b0);
  endtask

  task automatic abort_run(input string message);
    report_error(message);
    finish_run(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Random sources
  // ---------------------------------------------------------------------------
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned pilot_random = 32'h1;
  int unsigned ready_random = 32'h2;
  int unsigned axil_random  = 32'h3;

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  bit ready_forced_low = 1'b0;

  always @(posedge core_clk) begin
    if (cycle > CYCLE_LIMIT)
      abort_run($sformatf("watchdog: run exceeds %0d cycles", CYCLE_LIMIT));
  end

  task automatic check_stall(input string what);
    if (ready_forced_low)
      progress_cycle = cycle;
    if (cycle - progress_cycle > STALL_LIMIT)
      abort_run($sformatf("watchdog: no progress for %0d cycles in %s", STALL_LIMIT, what));
  endtask

  // ---------------------------------------------------------------------------
  // Pilot driver
  // ---------------------------------------------------------------------------
  logic [139:0] pilot_queue [$];
  bit           pilot_flush     = 1'b0;

  bit           hold_armed      = 1'b0;
  int unsigned  hold_cycles     = 0;
  int unsigned  hold_run        = 0;
  int unsigned  hold_accepted   = 0;
  int unsigned  hold_limit      = 0;
  int unsigned  pilot_gap_pct   = PILOT_GAP_PCT;

  always @(posedge core_clk) begin
    logic [139:0] beat;
    bit           transfer;
    bit           gap;

    transfer = s_axis_pilot_tvalid && s_axis_pilot_tready;
    if (transfer) begin
      pilots_accepted = pilots_accepted + 1;
      progress_cycle  = cycle;
    end

    // DMRS hold
    if (s_axis_pilot_tvalid && !s_axis_pilot_tready)
      hold_run = hold_run + 1;
    else
      hold_run = 0;
    if (hold_limit != 0 && hold_run > hold_limit) begin
      report_error($sformatf("pilot beat waited more than %0d cycles for tready", hold_limit));
      hold_limit = 0;
    end
    if (hold_armed) begin
      if (transfer)
        hold_accepted = hold_accepted + 1;
      if (hold_run >= hold_cycles)
        hold_armed = 1'b0;
      else if (hold_accepted != 0 && pilots_accepted == pilots_queued) begin
        hold_armed = 1'b0;
        report_error($sformatf("pilot tready was not held low for %0d cycles", hold_cycles));
      end
    end

    // Queue flush on a core reset
    if (pilot_flush) begin
      pilot_queue.delete();
      pilots_queued = pilots_accepted;
      pilot_flush   = 1'b0;
      s_axis_pilot_tvalid <= 1'b0;
    end
    else if (transfer || !s_axis_pilot_tvalid) begin
      gap = pilot_gap_pct != 0 && (next_random(pilot_random) % 100 < pilot_gap_pct);
      if (pilot_queue.size() != 0 && !gap) begin
        beat = pilot_queue.pop_front();
        s_axis_pilot_tdata  <= beat[127:0];
        s_axis_pilot_tuser  <= beat[138:128];
        s_axis_pilot_tlast  <= beat[139];
        s_axis_pilot_tvalid <= 1'b1;
      end
      else
        s_axis_pilot_tvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer sink
  // ---------------------------------------------------------------------------
  logic [7:0]  ready_mode    = 8'd0;
  logic [7:0]  ready_percent = 8'd0;
  logic [7:0]  ready_period  = 8'd0;
  int unsigned ready_count   = 0;

  always @(posedge core_clk) begin
    ready_forced_low = 1'b0;
    case (ready_mode)
      8'd1: m_axis_est_tready <= (next_random(ready_random) % 100) >= ready_percent;
      8'd2: m_axis_est_tready <= !m_axis_est_tready;
      8'd3: begin
        ready_count = ready_count + 1;
        if (ready_count >= ready_period) begin
          ready_count = 0;
          m_axis_est_tready <= 1'b0;
        end
        else
          m_axis_est_tready <= 1'b1;
      end
      8'd4: begin
        if (ready_count != 0) begin
          ready_count      = ready_count - 1;
          ready_forced_low = 1'b1;
          m_axis_est_tready <= 1'b0;
        end
        else begin
          ready_mode = 8'd0;
          m_axis_est_tready <= 1'b1;
        end
      end
      default: m_axis_est_tready <= 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Estimate checker
  // ---------------------------------------------------------------------------
  logic            ready_previous = 1'b0;
  bit              slot_open      = 1'b0;
  longint unsigned slot_first     = 0;
  int unsigned     slot_open_beats = 0;

  always @(posedge core_clk) begin
    logic [135:0] received;
    logic [135:0] expected;

    if (checking && m_axis_est_tvalid) begin
      received       = {3'b000, m_axis_est_tlast, m_axis_est_tuser, m_axis_est_tdata};
      beats_received = beats_received + 1;
      progress_cycle = cycle;

      // Beat against the expected stream
      expected = expected_beats[expect_index];
      if (expected === EXPECT_END)
        report_error($sformatf("beat %0d after the last expected beat: received %h", expect_index, received));
      else if (boundary_active && expect_index >= reset_boundary)
        report_error($sformatf("beat %0d of the dropped slot in core reset: received %h", expect_index,
                               received));
      else if (received !== expected)
        report_error($sformatf("beat %0d mismatch: expected %h received %h", expect_index, expected, received));
      expect_index = expect_index + 1;

      // Slot span for the throughput figure
      if (!slot_open) begin
        slot_open       = 1'b1;
        slot_first      = cycle;
        slot_open_beats = 0;
      end
      slot_open_beats = slot_open_beats + 1;
      if (m_axis_est_tlast) begin
        slot_open   = 1'b0;
        slot_count  = slot_count + 1;
        slot_beats  = slot_beats + slot_open_beats;
        slot_cycles = slot_cycles + (cycle - slot_first + 1);
      end
    end

    // Estimate handshake rule
    if (checking && m_axis_est_tvalid && !ready_previous)
      report_error("m_axis_est_tvalid high after a cycle with m_axis_est_tready low");
    ready_previous <= m_axis_est_tready;
  end

  // ---------------------------------------------------------------------------
  // Estimate stream around a core reset
  // ---------------------------------------------------------------------------
  bit          reset_low        = 1'b0;
  int unsigned edges_since_fall = 100000;
  int unsigned edges_since_rise = 100000;

  // tvalid must be low from RESET_SETTLE edges after core_rst_n falls until
  // four edges after it rises, which is still inside the stretched logic reset.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!reset_low)
        edges_since_fall = 0;
      reset_low        = 1'b1;
      edges_since_rise = 0;
    end
    else begin
      reset_low = 1'b0;
      if (edges_since_rise < 100000)
        edges_since_rise = edges_since_rise + 1;
    end
    if (edges_since_fall < 100000)
      edges_since_fall = edges_since_fall + 1;

    if (checking && m_axis_est_tvalid && edges_since_fall > RESET_SETTLE && edges_since_rise <= 4)
      report_error("m_axis_est_tvalid high late in core reset");
  end

  // ---------------------------------------------------------------------------
  // Control outputs known after reset
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (checking && $isunknown({s_axis_pilot_tready, m_axis_est_tvalid, s_axil_awready, s_axil_wready,
                                s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      report_error($sformatf("control output unknown: pilot tready %b, est tvalid %b, aw/w/b/ar/r %b%b%b%b%b",
                             s_axis_pilot_tready, m_axis_est_tvalid, s_axil_awready, s_axil_wready,
                             s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  end

  // ---------------------------------------------------------------------------
  // Reset drivers
  // ---------------------------------------------------------------------------
  // Pins are driven only from clocked processes, never from the step
  // sequencer. Verilator can commit a nonblocking assignment made in a resumed
  // task before the design samples the same edge.
  always @(posedge core_clk) begin
    if (core_reset_cycles != 0) begin
      core_reset_cycles = core_reset_cycles - 1;
      core_rst_n <= 1'b0;
    end
    else
      core_rst_n <= 1'b1;
  end

  always @(posedge lite_clk) begin
    if (lite_reset_cycles != 0) begin
      lite_reset_cycles = lite_reset_cycles - 1;
      lite_rst_n <= 1'b0;
    end
    else
      lite_rst_n <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite handshakes around resets
  // ---------------------------------------------------------------------------
  // The core pin is sampled at the falling edge, where it already holds the
  // value that the next rising edge takes, so the history is settled before
  // the lite process reads it at that rising edge.
  logic [15:0]                 core_pin_history = '1;
  logic [LITE_LOGIC_DELAY-1:0] lite_pin_history = '1;

  // Caught access state
  logic [1:0]                  caught_response  = 2'b00;
  bit                          axil_kept        = 1'b0;

  always @(negedge core_clk)
    core_pin_history = {core_pin_history[14:0], core_rst_n};

  function automatic bit core_logic_in_reset();
    for (int age = CORE_LOGIC_FIRST; age <= CORE_LOGIC_LAST; age++)
      if (!core_pin_history[age])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge lite_clk) begin
    logic [2:0] taken;

    taken = {s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready, s_axil_arvalid && s_axil_arready};
    if (checking && taken != 3'b000) begin
      if (core_logic_in_reset())
        report_error($sformatf("AXI4-Lite handshake aw/w/ar %b while the core logic is in reset", taken));
      if (!lite_pin_history[LITE_LOGIC_DELAY-1])
        report_error($sformatf("AXI4-Lite handshake aw/w/ar %b while the lite logic is in reset", taken));
    end
    lite_pin_history = {lite_pin_history[LITE_LOGIC_DELAY-2:0], lite_rst_n};
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    AXIL_IDLE,
    AXIL_ADDRESS,
    AXIL_DELAY,
    AXIL_RESPONSE,
    AXIL_OPEN,
    AXIL_PAIR,
    AXIL_WRITE_PAIR
  } axil_state_t;

  axil_state_t axil_state      = AXIL_IDLE;
  bit          axil_busy       = 1'b0;
  bit          axil_write      = 1'b0;
  logic [11:0] axil_address    = '0;
  logic [31:0] axil_data       = '0;
  logic [1:0]  axil_response   = '0;
  bit          axil_address_done;
  bit          axil_data_done;
  int unsigned axil_wait       = 0;

  // Response left pending, and back-to-back read pair
  bit          axil_open       = 1'b0;
  bit          axil_open_wait  = 1'b0;
  bit          axil_pair       = 1'b0;
  logic [11:0] pair_address    = '0;
  logic [31:0] pair_wdata      = '0;
  int unsigned pair_hold       = 0;
  int unsigned pair_sent       = 0;
  int unsigned pair_data_sent  = 0;
  int unsigned pair_taken      = 0;
  logic [31:0] pair_data [2];
  logic [1:0]  pair_response [2];

  always @(posedge lite_clk) begin
    if (lite_reset_cycles != 0 && !axil_kept) begin
      axil_state = AXIL_IDLE;
      axil_busy  = 1'b0;
      axil_open  = 1'b0;
      axil_pair  = 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready  <= 1'b0;
      s_axil_rready  <= 1'b0;
    end
    else begin
      case (axil_state)
        AXIL_IDLE: begin
          if (axil_busy) begin
            axil_address_done = 1'b0;
            axil_data_done    = !axil_write;
            if (axil_write) begin
              s_axil_awaddr  <= axil_address;
              s_axil_awvalid <= 1'b1;
              s_axil_wdata   <= axil_data;
              s_axil_wstrb   <= 4'hf;
              s_axil_wvalid  <= 1'b1;
            end
            else begin
              s_axil_araddr  <= axil_address;
              s_axil_arvalid <= 1'b1;
            end
            if (axil_pair) begin
              pair_sent      = 0;
              pair_data_sent = 0;
              pair_taken     = 0;
              axil_state     = axil_write ? AXIL_WRITE_PAIR : AXIL_PAIR;
            end
            else
              axil_state = AXIL_ADDRESS;
          end
        end

        AXIL_ADDRESS: begin
          if (axil_write && s_axil_awready) begin
            axil_address_done = 1'b1;
            s_axil_awvalid <= 1'b0;
          end
          if (axil_write && s_axil_wready) begin
            axil_data_done = 1'b1;
            s_axil_wvalid <= 1'b0;
          end
          if (!axil_write && s_axil_arready) begin
            axil_address_done = 1'b1;
            s_axil_arvalid <= 1'b0;
          end
          if (axil_address_done && axil_data_done) begin
            progress_cycle = cycle;
            axil_wait      = workload ? 0 : next_random(axil_random) % 3;
            axil_state     = axil_open ? AXIL_OPEN : AXIL_DELAY;
          end
        end

        // The response is never taken, so it stays pending
        AXIL_OPEN: begin
          if (!axil_open_wait || (axil_write ? s_axil_bvalid : s_axil_rvalid)) begin
            progress_cycle = cycle;
            axil_accesses  = axil_accesses + 1;
            axil_open      = 1'b0;
            axil_busy      = 1'b0;
            axil_state     = AXIL_IDLE;
          end
        end

        // arvalid stays high from the first address into the second, while
        // rready is held low for pair_hold cycles after the start
        AXIL_PAIR: begin
          if (s_axil_arvalid && s_axil_arready) begin
            progress_cycle = cycle;
            pair_sent      = pair_sent + 1;
            if (pair_sent == 1)
              s_axil_araddr <= pair_address;
            else
              s_axil_arvalid <= 1'b0;
          end

          if (s_axil_rvalid && s_axil_rready) begin
            progress_cycle = cycle;
            if (pair_taken < 2) begin
              pair_data[pair_taken]     = s_axil_rdata;
              pair_response[pair_taken] = s_axil_rresp;
            end
            pair_taken = pair_taken + 1;
          end

          if (pair_hold != 0) begin
            pair_hold = pair_hold - 1;
            s_axil_rready <= 1'b0;
          end
          else
            s_axil_rready <= pair_taken < 2;

          if (pair_taken >= 2 && pair_sent >= 2) begin
            s_axil_rready <= 1'b0;
            axil_accesses = axil_accesses + 2;
            axil_pair     = 1'b0;
            axil_busy     = 1'b0;
            axil_state    = AXIL_IDLE;
          end
        end

        // awvalid and wvalid stay high from the first write into the second,
        // while bready is held low for pair_hold cycles after the start
        AXIL_WRITE_PAIR: begin
          if (s_axil_awvalid && s_axil_awready) begin
            progress_cycle = cycle;
            pair_sent      = pair_sent + 1;
            if (pair_sent == 1)
              s_axil_awaddr <= pair_address;
            else
              s_axil_awvalid <= 1'b0;
          end

          if (s_axil_wvalid && s_axil_wready) begin
            pair_data_sent = pair_data_sent + 1;
            if (pair_data_sent == 1)
              s_axil_wdata <= pair_wdata;
            else
              s_axil_wvalid <= 1'b0;
          end

          if (s_axil_bvalid && s_axil_bready) begin
            progress_cycle = cycle;
            if (pair_taken < 2)
              pair_response[pair_taken] = s_axil_bresp;
            pair_taken = pair_taken + 1;
          end

          if (pair_hold != 0) begin
            pair_hold = pair_hold - 1;
            s_axil_bready <= 1'b0;
          end
          else
            s_axil_bready <= pair_taken < 2;

          if (pair_taken >= 2 && pair_sent >= 2 && pair_data_sent >= 2) begin
            s_axil_bready <= 1'b0;
            axil_accesses = axil_accesses + 2;
            axil_pair     = 1'b0;
            axil_busy     = 1'b0;
            axil_state    = AXIL_IDLE;
          end
        end

        AXIL_DELAY: begin
          if (axil_wait != 0)
            axil_wait = axil_wait - 1;
          else begin
            s_axil_bready <= axil_write;
            s_axil_rready <= !axil_write;
            axil_state = AXIL_RESPONSE;
          end
        end

        AXIL_RESPONSE: begin
          if (axil_write && s_axil_bvalid) begin
            axil_response = s_axil_bresp;
            s_axil_bready <= 1'b0;
          end
          if (!axil_write && s_axil_rvalid) begin
            axil_response = s_axil_rresp;
            axil_data     = s_axil_rdata;
            s_axil_rready <= 1'b0;
          end
          if (axil_write ? s_axil_bvalid : s_axil_rvalid) begin
            progress_cycle = cycle;
            axil_accesses  = axil_accesses + 1;
            axil_busy      = 1'b0;
            axil_state     = AXIL_IDLE;
          end
        end

        default:
          axil_state = AXIL_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // One write and one read at a time
  // ---------------------------------------------------------------------------
  // An address is accepted only once every earlier access of its kind has
  // been answered. A lite reset drops the responses still owed.
  int unsigned writes_owed = 0;
  int unsigned reads_owed  = 0;

  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      writes_owed = 0;
      reads_owed  = 0;
    end
    else if (checking) begin
      if (s_axil_bvalid && s_axil_bready && writes_owed != 0)
        writes_owed = writes_owed - 1;
      if (s_axil_rvalid && s_axil_rready && reads_owed != 0)
        reads_owed = reads_owed - 1;
      if (s_axil_awvalid && s_axil_awready) begin
        if (writes_owed != 0)
          report_error($sformatf("write to %h accepted while %0d earlier write is unanswered", s_axil_awaddr,
                                 writes_owed));
        writes_owed = writes_owed + 1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        if (reads_owed != 0)
          report_error($sformatf("read of %h accepted while %0d earlier read is unanswered", s_axil_araddr,
                                 reads_owed));
        reads_owed = reads_owed + 1;
      end
    end
  end

  task automatic axil_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    axil_write   = write;
    axil_address = address;
    axil_data    = data;
    axil_busy    = 1'b1;
    while (axil_busy) begin
      @(posedge core_clk);
      check_stall($sformatf("%s of %h", write ? "write" : "read", address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Estimate beat within a bound of a pilot beat
  // ---------------------------------------------------------------------------
  // The marked beat is named by the number of beats queued after it, so the
  // step must follow its queueing steps before that beat can transfer.
  task automatic beat_within(input int unsigned beats, input int unsigned bound, input int unsigned after);
    int unsigned     marked;
    bit              transferred;
    longint unsigned marked_cycle;
    longint unsigned delay;

    marked      = pilots_queued - after;
    transferred = 1'b0;
    if (after >= pilots_queued || pilots_accepted >= marked) begin
      report_error($sformatf("marked pilot beat, %0d before the last queued, is not waiting in the queue", after));
      return;
    end

    while (expect_index < beats) begin
      @(posedge core_clk);
      if (!transferred && pilots_accepted >= marked) begin
        transferred  = 1'b1;
        marked_cycle = cycle;
      end
      check_stall($sformatf("wait for beat %0d", beats));
    end

    if (!transferred) begin
      report_error($sformatf("beat %0d received before pilot beat %0d transferred", beats, marked));
      return;
    end
    delay = cycle - marked_cycle;
    if (delay > bound)
      report_error($sformatf("beat %0d follows pilot beat %0d by %0d cycles, at most %0d expected", beats, marked,
                             delay, bound));
    else
      $display("step %0d: beat %0d follows pilot beat %0d by %0d cycles", step_index, beats, marked, delay);
  endtask

  // ---------------------------------------------------------------------------
  // Step sequencer
  // ---------------------------------------------------------------------------
  task automatic wait_core(input int unsigned count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Access presented across a reset
  // ---------------------------------------------------------------------------
  // Counts falling edges from the one after a lite rising edge E. An access
  // started at falling edge 2m is sampled first at E + 2m + 4. A core reset
  // started at falling edge r is first sampled low at E + r + 2, and a lite
  // reset started at falling edge 2q at E + 2q + 4. The offset is the first
  // low edge against the first valid edge, in core or lite edges.
  task automatic present_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input int offset, input int unsigned length, input bit core);
    int    start_count;
    int    reset_count;
    string what;

    if (core) begin
      start_count = (offset < -2) ? 2 * ((-offset - 1) / 2) : 0;
      reset_count = offset + 2 + start_count;
    end
    else begin
      start_count = (offset < 0) ? -2 * offset : 0;
      reset_count = 2 * offset + start_count;
    end

    do
      @(posedge core_clk);
    while (!lite_clk);
    @(negedge core_clk);
    for (int count = 0; count <= start_count || count <= reset_count; count++) begin
      if (count == start_count) begin
        axil_write   = write;
        axil_address = address;
        axil_data    = data;
        axil_busy    = 1'b1;
      end
      if (count == reset_count) begin
        if (core)
          core_reset_cycles = length;
        else
          lite_reset_cycles = length;
      end
      @(negedge core_clk);
    end

    what = $sformatf("%0s of %h across a %0s reset", write ? "write" : "read", address, core ? "core" : "lite");
    while (axil_busy || core_reset_cycles != 0 || lite_reset_cycles != 0) begin
      @(posedge core_clk);
      check_stall(what);
    end
    wait_core(RESET_QUIET);
    progress_cycle = cycle;
  endtask

  task automatic run_step(input logic [175:0] word);
    case (word[175:168])
      OP_PILOT: begin
        pilot_queue.push_back(word[139:0]);
        pilots_queued = pilots_queued + 1;
      end

      OP_WRITE: begin
        axil_access(1'b1, word[43:32], word[31:0]);
        if (axil_response !== word[49:48])
          report_error($sformatf("write %h to %h: bresp %b, expected %b", word[31:0], word[43:32], axil_response,
                                 word[49:48]));
      end

      OP_READ: begin
        axil_access(1'b0, word[43:32], word[31:0]);
        if (axil_response !== word[97:96])
          report_error($sformatf("read %h: rresp %b, expected %b", word[43:32], axil_response, word[97:96]));
        if ((axil_data & word[95:64]) !== (word[31:0] & word[95:64]))
          report_error($sformatf("read %h: data %h, expected %h under mask %h", word[43:32], axil_data, word[31:0],
                                 word[95:64]));
      end

      OP_WAIT_BEATS: begin
        while (expect_index < word[31:0]) begin
          @(posedge core_clk);
          check_stall($sformatf("wait for beat %0d", word[31:0]));
        end
      end

      OP_CORE_RESET: begin
        if (expect_index > word[63:32])
          report_error($sformatf("%0d beats received before a core reset, at most %0d expected", expect_index,
                                 word[63:32]));
        reset_boundary    = word[63:32];
        boundary_active   = 1'b1;
        pilot_flush       = word[64];
        core_reset_cycles = 32'(word[15:0]);
        while (core_reset_cycles != 0)
          @(posedge core_clk);
        expect_index    = reset_boundary;
        boundary_active = 1'b0;
        slot_open       = 1'b0;
        progress_cycle  = cycle;
      end

      OP_LITE_RESET: begin
        lite_reset_cycles = 32'(word[15:0]);
        while (lite_reset_cycles != 0)
          @(posedge core_clk);
        if (s_axil_bvalid || s_axil_rvalid)
          report_error($sformatf("bvalid %b rvalid %b still high at the end of a lite reset", s_axil_bvalid,
                                 s_axil_rvalid));
        progress_cycle = cycle;
      end

      OP_IDLE: begin
        wait_core(word[31:0]);
        progress_cycle = cycle;
      end

      OP_WAIT_PILOTS: begin
        while (pilots_accepted != pilots_queued) begin
          @(posedge core_clk);
          check_stall("wait for pilot beats");
        end
      end

      OP_READY: begin
        ready_mode    = word[7:0];
        ready_percent = word[15:8];
        ready_period  = word[23:16];
        ready_count   = (word[7:0] == 8'd4) ? word[55:24] : 0;
      end

      OP_EXPECT_HOLD: begin
        hold_armed    = 1'b1;
        hold_cycles   = word[31:0];
        hold_accepted = 0;
      end

      // 0x0B UNANSWERED: [64] write, [65] wait for the response, [43:32]
      // address, [31:0] write data. The step ends after the address (and data)
      // transfer, or once bvalid or rvalid is high when [65] is set. bready and
      // rready stay low, so only a reset may follow on the AXI4-Lite side.
      OP_UNANSWERED: begin
        axil_open      = 1'b1;
        axil_open_wait = word[65];
        axil_access(word[64], word[43:32], word[31:0]);
      end

      // 0x0C READ_PAIR: first read [43:32] address, [31:0] expected data,
      // [45:44] expected rresp; second read [107:96], [95:64], [109:108];
      // [127:112] lite cycles with rready low from the start. arvalid is not
      // dropped between the two addresses.
      OP_READ_PAIR: begin
        axil_pair    = 1'b1;
        pair_address = word[107:96];
        pair_hold    = 32'(word[127:112]);
        axil_access(1'b0, word[43:32], '0);
        for (int index = 0; index < 2; index++) begin
          logic [11:0] address;
          logic [31:0] data;
          logic [1:0]  response;
          address  = (index == 0) ? word[43:32] : word[107:96];
          data     = (index == 0) ? word[31:0] : word[95:64];
          response = (index == 0) ? word[45:44] : word[109:108];
          if (pair_response[index] !== response)
            report_error($sformatf("read %0d of a pair, %h: rresp %b, expected %b", index, address,
                                   pair_response[index], response));
          if (pair_data[index] !== data)
            report_error($sformatf("read %0d of a pair, %h: data %h, expected %h", index, address,
                                   pair_data[index], data));
        end
      end

      // 0x0D HOLD_LIMIT: [31:0] longest run of cycles in which a presented
      // pilot beat may wait for tready, 0 for no limit
      OP_HOLD_LIMIT: begin
        hold_limit = word[31:0];
      end

      // 0x0E PILOT_GAPS: [7:0] percent of cycles in which the driver offers no
      // pilot beat
      OP_PILOT_GAPS: begin
        pilot_gap_pct = 32'(word[7:0]);
      end

      // 0x10 WRITE_PAIR: first write [43:32] address, [31:0] data, [45:44]
      // expected bresp; second write [107:96], [95:64], [109:108]; [127:112]
      // lite cycles with bready low from the start
      OP_WRITE_PAIR: begin
        axil_pair    = 1'b1;
        pair_address = word[107:96];
        pair_wdata   = word[95:64];
        pair_hold    = 32'(word[127:112]);
        axil_access(1'b1, word[43:32], word[31:0]);
        for (int index = 0; index < 2; index++) begin
          logic [11:0] address;
          logic [1:0]  response;
          address  = (index == 0) ? word[43:32] : word[107:96];
          response = (index == 0) ? word[45:44] : word[109:108];
          if (pair_response[index] !== response)
            report_error($sformatf("write %0d of a pair, %h: bresp %b, expected %b", index, address,
                                   pair_response[index], response));
        end
      end

      // ---- Accesses caught by resets ------------------------------------------

      // 0x11 CAUGHT_WRITE: [43:32] address, [31:0] data; [71:64] first core edge
      // with core_rst_n low against the first edge that samples awvalid and
      // wvalid, signed; [79:72] core edges with core_rst_n low. The response
      // may be OKAY or SLVERR and is kept for READ_CAUGHT. No other access may
      // be in flight and no pilot beat queued.
      OP_CAUGHT_WRITE: begin
        present_across_reset(1'b1, word[43:32], word[31:0], int'($signed(word[71:64])), 32'(word[79:72]), 1'b1);
        caught_response = axil_response;
        if (axil_response !== 2'b00 && axil_response !== 2'b10)
          report_error($sformatf("write %h to %h caught by a core reset: bresp %b", word[31:0], word[43:32],
                                 axil_response));
      end

      // 0x12 READ_CAUGHT: [43:32] address of the last CAUGHT_WRITE, [31:0] its
      // data, [95:64] the value before it. After OKAY the word must hold the
      // data, after SLVERR either value.
      OP_READ_CAUGHT: begin
        axil_access(1'b0, word[43:32], '0);
        if (axil_response !== 2'b00)
          report_error($sformatf("read %h: rresp %b, expected 00", word[43:32], axil_response));
        else if (axil_data !== word[31:0] && (caught_response !== 2'b10 || axil_data !== word[95:64]))
          report_error($sformatf("write %h to %h caught by a core reset, bresp %b: the word reads %h", word[31:0],
                                 word[43:32], caught_response, axil_data));
      end

      // 0x13 CORE_PULSE: [15:0] core edges with core_rst_n low; [16] clear for a
      // first low edge on a lite rising edge, set for one a core edge later.
      // No access may be in flight and no pilot beat queued.
      OP_CORE_PULSE: begin
        do
          @(posedge core_clk);
        while (!lite_clk);
        @(negedge core_clk);
        if (word[16])
          @(negedge core_clk);
        core_reset_cycles = 32'(word[15:0]);
        while (core_reset_cycles != 0)
          @(posedge core_clk);
        wait_core(RESET_QUIET);
        progress_cycle = cycle;
      end

      // 0x14 LITE_CAUGHT: [80] write, [43:32] address, [31:0] write data or
      // expected read data, [85:84] expected response; [71:64] first lite edge
      // with lite_rst_n low against the first lite edge that samples the
      // valids, signed; [79:72] lite edges with lite_rst_n low. The master is
      // left out of the lite reset and keeps the access presented.
      OP_LITE_CAUGHT: begin
        axil_kept = 1'b1;
        present_across_reset(word[80], word[43:32], word[31:0], int'($signed(word[71:64])), 32'(word[79:72]),
                             1'b0);
        axil_kept = 1'b0;
        if (axil_response !== word[85:84])
          report_error($sformatf("%0s of %h across a lite reset: response %b, expected %b",
                                 word[80] ? "write" : "read", word[43:32], axil_response, word[85:84]));
        if (!word[80] && axil_data !== word[31:0])
          report_error($sformatf("read %h across a lite reset: data %h, expected %h", word[43:32], axil_data,
                                 word[31:0]));
      end

      // ---- Slot snapshot and output start -------------------------------------

      // 0x18 BEAT_WITHIN: [31:0] estimate beats to wait for, [63:32] most core
      // cycles from the transfer of the marked pilot beat to the last of those
      // beats, [95:64] pilot beats queued after the marked one
      OP_BEAT_WITHIN: begin
        beat_within(word[31:0], word[63:32], word[95:64]);
      end

      default:
        abort_run($sformatf("unknown step code %h", word[175:168]));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Case files and chained cases
  // ---------------------------------------------------------------------------
  // +then=NAME[,NAME...] runs further cases after the first one, each from a
  // core and a lite reset with the pilot queue flushed.
  task automatic load_case(input string name);
    string steps_file;
    string expect_file;
    int    last_beat;

    foreach (steps[i])
      steps[i] = '0;
    foreach (expected_beats[i])
      expected_beats[i] = '0;
    steps_file  = {"tests/cases/", name, "/steps.hex"};
    expect_file = {"tests/cases/", name, "/expect.hex"};
    $readmemh(steps_file, steps);
    $readmemh(expect_file, expected_beats);
    last_beat = -1;
    foreach (expected_beats[i])
      if (last_beat < 0 && expected_beats[i] === EXPECT_END)
        last_beat = i;
    if (steps[0][175:168] == 8'h00)
      abort_run($sformatf("no steps read from %s", steps_file));
    if (last_beat < 0)
      abort_run($sformatf("no end line in %s", expect_file));
    $display("case %s: seed %0d, period %0.3f ns, %0d expected beats, LANES %0d", name, seed, period_ns,
             last_beat, wc_pkg::LANES);
  endtask

  task automatic next_case(output string name);
    int comma;
    comma = -1;
    for (int i = 0; i < then_cases.len(); i++)
      if (comma < 0 && then_cases[i] == ",")
        comma = i;
    if (comma < 0) begin
      name       = then_cases;
      then_cases = "";
    end
    else begin
      name       = then_cases.substr(0, comma - 1);
      then_cases = then_cases.substr(comma + 1, then_cases.len() - 1);
    end
  endtask

  task automatic start_chained_case();
    string name;
    next_case(name);
    pilot_flush       = 1'b1;
    boundary_active   = 1'b0;
    core_reset_cycles = 20;
    lite_reset_cycles = 10;
    while (core_reset_cycles != 0 || lite_reset_cycles != 0)
      @(posedge core_clk);
    wait_core(20);
    ready_mode      = 8'd0;
    hold_armed      = 1'b0;
    hold_limit      = 0;
    pilot_gap_pct   = PILOT_GAP_PCT;
    expect_index    = 0;
    slot_open       = 1'b0;
    case_name       = name;
    load_case(name);
    progress_cycle  = cycle;
  endtask

  task automatic run_end();
    while (expected_beats[expect_index] !== EXPECT_END) begin
      @(posedge core_clk);
      check_stall($sformatf("wait for beat %0d at the end", expect_index));
    end
    wait_core(END_IDLE);
    if (hold_armed)
      report_error($sformatf("pilot tready was not held low for %0d cycles", hold_cycles));
    if (then_cases.len() != 0)
      return;
    finish_run(error_count == 0);
    forever
      @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("then=%s", then_cases));
    void'($value$plusargs("seed=%d", seed));
    workload     = (case_name == "workload");
    if (workload)
      pilot_gap_pct = 0;
    pilot_random = pilot_random ^ (seed * 32'h9e3779b9);
    ready_random = ready_random ^ (seed * 32'h85ebca6b);
    axil_random  = axil_random ^ (seed * 32'hc2b2ae35);

    // Power-on reset of both domains
    while (core_reset_cycles != 0 || lite_reset_cycles != 0)
      @(posedge core_clk);
    load_case(case_name);
    checking       = 1'b1;
    progress_cycle = cycle;

    for (step_index = 0; step_index < MAX_STEPS; step_index++) begin
      if (steps[step_index][175:168] == OP_END) begin
        run_end();
        start_chained_case();
        step_index = -1;
      end
      else
        run_step(steps[step_index]);
    end
    abort_run("step list has no END");
  end

endmodule
