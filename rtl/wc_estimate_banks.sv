// =============================================================================
// wc_estimate_banks.sv : seven cluster estimate banks and owner mux
// =============================================================================

module wc_estimate_banks
  import wc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        owner_lanes,
  input  logic        solve_rd_en,
  input  logic        solve_wr_en,
  input  logic [10:0] solve_word,
  input  logic [63:0] solve_wr_data,
  input  logic        lane_rd_en,
  input  logic [10:0] lane_word,

  output logic [63:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  logic        request_read;
  logic        request_write;
  logic [10:0] request_word;
  logic [6:0]  bank_decode;

  assign request_read  = owner_lanes ? lane_rd_en : solve_rd_en;
  assign request_write = ~owner_lanes & solve_wr_en;
  assign request_word  = owner_lanes ? lane_word : solve_word;

  always_comb begin
    bank_decode = 7'd0;
    for (int bank = 0; bank < BANKS; bank++)
      bank_decode[bank] = request_word[10:8] == 3'(bank);
  end

  logic [6:0]  bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [2:0]  access_bank;
  logic        access_read;
  logic        write_data_clk;
  logic [63:0] bank_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 7'd0;
      access_read <= 1'b0;
    end
    else begin
      bank_enable <= (request_read | request_write) ? bank_decode : 7'd0;
      access_read <= request_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_write   <= request_write;
    bank_address <= request_word[7:0];
    access_bank  <= request_word[10:8];
  end

  wc_clock_gate write_data_gate (
    .clk         (clk),
    .enable      (request_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bank_write_data <= solve_wr_data;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [63:0] bank_read_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wc_sram_256x64 ram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------
  // Only the bank that was accessed drives valid data in the cycle after the
  // access, so the select is the bank index delayed by one cycle.
  logic [2:0]  select_bank;
  logic        select_read;
  logic        read_clk;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (rst)
      select_read <= 1'b0;
    else
      select_read <= access_read;
  end

  always_ff @(posedge clk) begin
    select_bank <= access_bank;
  end

  always_comb begin
    read_word = 64'd0;
    for (int bank = 0; bank < BANKS; bank++)
      if (select_bank == 3'(bank))
        read_word = bank_read_data[bank];
  end

  wc_clock_gate read_gate (
    .clk         (clk),
    .enable      (select_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_word;
  end

endmodule
