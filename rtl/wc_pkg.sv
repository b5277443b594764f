// =============================================================================
// wc_pkg.sv : sizes, types and narrowing functions of the estimator
// =============================================================================

package wc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES         = 1;
  localparam int MAX_PRB       = 69;
  localparam int SYMBOLS       = 14;
  localparam int MAX_DMRS      = 4;
  localparam int CLUSTERS      = 2;
  localparam int WIENER_SETS   = 4;
  localparam int WIENER_POS    = 8;
  localparam int WIENER_TAPS   = 4;
  localparam int ACC_WIDTH     = 44;
  localparam int BANKS         = 7;

  // ---------------------------------------------------------------------------
  // Packed types
  // ---------------------------------------------------------------------------
  typedef logic [23:0]                     cpx12_t;      // {imag, real}, Q1.10
  typedef logic [31:0]                     cpx16_t;      // {imag, real}
  typedef logic [1:0][3:0][23:0]           weights_t;    // [cluster][dmrs index]
  typedef logic [1:0][13:0][23:0]          phasors_t;    // [cluster][symbol]
  typedef logic [1:0][13:0][1:0]           sets_t;       // [cluster][symbol]
  typedef logic [3:0][3:0]                 dmrs_pos_t;   // [dmrs index] symbol
  typedef logic [1:0][2:0][15:0]           thresh_t;     // [cluster][level]
  typedef logic [3:0][7:0][3:0][23:0]      wiener_t;     // [set][position][tap]
  typedef logic [3:0][87:0]                burst_t;      // [lag 4, 10, 14, 18] {imag, real}

  // Configuration that a slot-start beat takes with it
  typedef struct packed {
    logic [6:0] n_prb;
    logic [2:0] dmrs_count;
    dmrs_pos_t  dmrs_pos;
    thresh_t    thresh;
    logic [5:0] min_spacing;
    logic [3:0] weak_ratio;
  } slot_cfg_t;

  // ---------------------------------------------------------------------------
  // Narrowing: round half up, then saturate
  // ---------------------------------------------------------------------------
  function automatic logic signed [15:0] round_sat16(input logic signed [63:0] value, input int shift);
    logic signed [63:0] rounded;
    rounded = (shift == 0) ? value : ((value + (64'sd1 <<< (shift - 1))) >>> shift);
    if (rounded > 64'sd32767)
      return 16'sh7fff;
    else if (rounded < -64'sd32768)
      return 16'sh8000;
    else
      return rounded[15:0];
  endfunction

  function automatic logic signed [11:0] round_sat12(input logic signed [63:0] value, input int shift);
    logic signed [63:0] rounded;
    rounded = (shift == 0) ? value : ((value + (64'sd1 <<< (shift - 1))) >>> shift);
    if (rounded > 64'sd2047)
      return 12'sh7ff;
    else if (rounded < -64'sd2048)
      return 12'sh800;
    else
      return rounded[11:0];
  endfunction

endpackage
