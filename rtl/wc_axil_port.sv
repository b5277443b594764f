// =============================================================================
// wc_axil_port.sv : AXI4-Lite slave channels on lite_clk
// =============================================================================

module wc_axil_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,
  input  logic        core_reset,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // ---------------------------------------------------------------------------
  // Handover state
  // ---------------------------------------------------------------------------
  logic write_ready;
  logic write_held;
  logic write_issued;
  logic write_accept;
  logic write_abort;
  logic write_ack;
  logic issue_write;
  logic read_ready;
  logic read_held;
  logic read_issued;
  logic read_accept;
  logic read_abort;
  logic read_ack;
  logic issue_read;
  logic handover_free;
  logic ack_match;
  logic write_seen;
  logic read_seen;
  logic ready_block;

  assign write_accept  = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign read_accept   = read_ready && s_axil_arvalid;
  assign handover_free = !write_issued && !read_issued;
  assign ack_match     = (ack_toggle == req_toggle);
  assign write_ack     = write_issued && ack_match;
  assign read_ack      = read_issued && ack_match;

  // Write goes first when both wait
  assign issue_write = write_held && handover_free && !core_reset;
  assign issue_read  = read_held && !write_held && handover_free && !core_reset;

  // Anything accepted but not answered when the core reset is seen gets SLVERR
  assign write_abort = core_reset && (write_accept || write_held || write_issued);
  assign read_abort  = core_reset && (read_accept || read_held || read_issued);

  // A core reset leaves req_toggle alone. The core copies it into ack_toggle
  // during its logic reset, so the handover ends up matched with no request.
  always_ff @(posedge clk) begin
    if (rst)
      req_toggle <= 1'b0;
    else if (issue_write || issue_read)
      req_toggle <= !req_toggle;
  end

  always_ff @(posedge clk) begin
    if (issue_write || issue_read)
      req_write <= issue_write;
  end

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------
  logic [11:0] write_addr;
  logic        write_data_clk;
  logic        write_error;

  // Ready gating
  // A ready rises only for valids seen at two edges in a row. The synchronized
  // lite reset arrives two edges after the pin is sampled low, so an access
  // presented after that sample waits for the reset to end, and is not taken
  // at the edge before the logic reset drops it.
  assign ready_block = rst_next || core_reset;

  always_ff @(posedge clk) begin
    write_seen <= s_axil_awvalid && s_axil_wvalid;
    read_seen  <= s_axil_arvalid;
  end

  // Readies are one-cycle pulses, since the valids are seen only a cycle later
  always_ff @(posedge clk) begin
    if (rst)
      write_ready <= 1'b0;
    else
      write_ready <= s_axil_awvalid && s_axil_wvalid && write_seen && !write_ready && !write_held && !write_issued
                     && !s_axil_bvalid && !ready_block;
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge clk) begin
    if (write_ready)
      write_addr <= s_axil_awaddr;
  end

  wc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_ready),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk)
    req_wdata <= s_axil_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_held    <= 1'b0;
      write_issued  <= 1'b0;
      s_axil_bvalid <= 1'b0;
      write_error   <= 1'b0;
    end else if (write_abort) begin
      write_held    <= 1'b0;
      write_issued  <= 1'b0;
      s_axil_bvalid <= 1'b1;
      write_error   <= 1'b1;
    end else begin
      if (write_accept)
        write_held <= 1'b1;
      else if (issue_write)
        write_held <= 1'b0;

      if (issue_write)
        write_issued <= 1'b1;
      else if (write_ack)
        write_issued <= 1'b0;

      if (write_ack) begin
        s_axil_bvalid <= 1'b1;
        write_error   <= ack_error;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------
  logic [11:0] read_addr;
  logic        read_data_clk;
  logic        read_error;

  always_ff @(posedge clk) begin
    if (rst)
      read_ready <= 1'b0;
    else
      read_ready <= s_axil_arvalid && read_seen && !read_ready && !read_held && !read_issued && !s_axil_rvalid
                    && !ready_block;
  end

  assign s_axil_arready = read_ready;

  always_ff @(posedge clk) begin
    if (read_ready)
      read_addr <= s_axil_araddr;
  end

  always_ff @(posedge clk) begin
    if (issue_write)
      req_addr <= write_addr;
    else if (issue_read)
      req_addr <= read_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held     <= 1'b0;
      read_issued   <= 1'b0;
      s_axil_rvalid <= 1'b0;
      read_error    <= 1'b0;
    end else if (read_abort) begin
      read_held     <= 1'b0;
      read_issued   <= 1'b0;
      s_axil_rvalid <= 1'b1;
      read_error    <= 1'b1;
    end else begin
      if (read_accept)
        read_held <= 1'b1;
      else if (issue_read)
        read_held <= 1'b0;

      if (issue_read)
        read_issued <= 1'b1;
      else if (read_ack)
        read_issued <= 1'b0;

      if (read_ack) begin
        s_axil_rvalid <= 1'b1;
        read_error    <= ack_error;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  wc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_ack || read_abort),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read_abort)
      s_axil_rdata <= 32'd0;
    else
      s_axil_rdata <= ack_rdata;
  end

  assign s_axil_rresp = {read_error, 1'b0};

endmodule
