// =============================================================================
// westerly_chest_xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module westerly_chest_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 6000;
  localparam int DMRS_BEATS   = 6;
  localparam int TRS_BEATS    = 3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic lite_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  initial begin
    forever begin
      #0.5;
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #0.5;
      core_clk = 1'b0;
    end
  end

  integer cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic [127:0] s_axis_pilot_tdata  = '0;
  logic [10:0]  s_axis_pilot_tuser  = '0;
  logic         s_axis_pilot_tlast  = 1'b0;
  logic         s_axis_pilot_tvalid = 1'b0;
  logic         s_axis_pilot_tready;
  logic [127:0] m_axis_est_tdata;
  logic [3:0]   m_axis_est_tuser;
  logic         m_axis_est_tlast;
  logic         m_axis_est_tvalid;
  logic         m_axis_est_tready   = 1'b1;
  logic [11:0]  s_axil_awaddr       = '0;
  logic         s_axil_awvalid      = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata        = '0;
  logic [3:0]   s_axil_wstrb        = 4'hf;
  logic         s_axil_wvalid       = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready       = 1'b1;
  logic [11:0]  s_axil_araddr       = '0;
  logic         s_axil_arvalid      = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready       = 1'b1;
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
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  bit     checking = 1'b0;
  integer unknown  = 0;

  task automatic check_bit(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20)
        $display("XCHECK %s is %b at cycle %0d", name, value, cycle);
      unknown = unknown + 1;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_bit(s_axis_pilot_tready, "s_axis_pilot_tready");
      check_bit(m_axis_est_tvalid, "m_axis_est_tvalid");
      check_bit(s_axil_awready, "s_axil_awready");
      check_bit(s_axil_wready, "s_axil_wready");
      check_bit(s_axil_bvalid, "s_axil_bvalid");
      check_bit(s_axil_arready, "s_axil_arready");
      check_bit(s_axil_rvalid, "s_axil_rvalid");
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer ready, dropped every third cycle
  // ---------------------------------------------------------------------------
  always @(posedge core_clk)
    m_axis_est_tready <= (cycle % 3) != 0;

  // ---------------------------------------------------------------------------
  // Pilot beats of one 1-PRB slot and the next slot start
  // ---------------------------------------------------------------------------
  // Symbol 0 is TRS, symbols 2, 7 and 11 are DMRS at the default positions.
  localparam int PILOT_BEATS = TRS_BEATS + 3 * DMRS_BEATS + 1;

  logic [139:0] pilots [PILOT_BEATS];
  integer       pilot_next = 0;
  bit           pilots_on  = 1'b0;

  function automatic logic [139:0] pilot_beat(input int symbol, input bit trs, input bit slot_start,
                                              input int slot, input bit last, input int tone);
    logic [127:0] data;
    for (int antenna = 0; antenna < 4; antenna++)
      data[32 * antenna +: 32] = {16'(1000 * antenna - 200 * tone), 16'(3000 - 500 * tone + 100 * antenna)};
    return {last, 5'(slot), slot_start, trs, 4'(symbol), data};
  endfunction

  initial begin
    integer index;
    index = 0;
    for (int tone = 0; tone < TRS_BEATS; tone++) begin
      pilots[index] = pilot_beat(0, 1'b1, tone == 0, 3, tone == TRS_BEATS - 1, tone);
      index = index + 1;
    end
    for (int symbol = 0; symbol < 3; symbol++) begin
      for (int tone = 0; tone < DMRS_BEATS; tone++) begin
        pilots[index] = pilot_beat((symbol == 0) ? 2 : (symbol == 1) ? 7 : 11, 1'b0, 1'b0, 3,
                                   tone == DMRS_BEATS - 1, tone);
        index = index + 1;
      end
    end
    pilots[index] = pilot_beat(0, 1'b1, 1'b1, 4, 1'b0, 0);
  end

  always @(posedge core_clk) begin
    if (s_axis_pilot_tvalid && s_axis_pilot_tready)
      pilot_next = pilot_next + 1;
    if (pilots_on && pilot_next < PILOT_BEATS) begin
      s_axis_pilot_tdata  <= pilots[pilot_next][127:0];
      s_axis_pilot_tuser  <= pilots[pilot_next][138:128];
      s_axis_pilot_tlast  <= pilots[pilot_next][139];
      s_axis_pilot_tvalid <= 1'b1;
    end
    else
      s_axis_pilot_tvalid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Register accesses
  // ---------------------------------------------------------------------------
  integer lite_cycle = 0;

  // CONFIG write of 1 PRB, then an ID read.
  always @(posedge lite_clk) begin
    lite_cycle <= lite_cycle + 1;
    if (lite_cycle == RESET_CYCLES) begin
      s_axil_awaddr  <= 12'h004;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata   <= 32'd1;
      s_axil_wvalid  <= 1'b1;
    end
    else begin
      if (s_axil_awvalid && s_axil_awready)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wvalid && s_axil_wready)
        s_axil_wvalid <= 1'b0;
    end
    if (s_axil_bvalid) begin
      s_axil_araddr  <= 12'h000;
      s_axil_arvalid <= 1'b1;
    end
    else if (s_axil_arvalid && s_axil_arready)
      s_axil_arvalid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  integer beats = 0;

  always @(posedge core_clk)
    if (checking && m_axis_est_tvalid === 1'b1)
      beats = beats + 1;

  initial begin
    repeat (RESET_CYCLES)
      @(posedge core_clk);
    core_rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    checking = 1'b1;

    // The pilot beats wait for the CONFIG write to take effect.
    repeat (4 * RESET_CYCLES)
      @(posedge core_clk);
    pilots_on = 1'b1;

    repeat (RUN_CYCLES)
      @(posedge core_clk);
    $display("XCHECK %0d cycles, %0d pilot beats accepted, %0d estimate beats", RUN_CYCLES, pilot_next, beats);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control output samples", unknown);
    $finish;
  end

endmodule
