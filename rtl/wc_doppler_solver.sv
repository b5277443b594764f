// =============================================================================
// wc_doppler_solver.sv : Doppler grid search and slot pseudoinverse
// =============================================================================

module wc_doppler_solver
  import wc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        burst_done,
  input  burst_t      burst_r,
  input  logic [5:0]  min_spacing,
  input  logic [3:0]  weak_ratio,

  input  logic        solve_req,
  input  logic        solve_buffer,
  input  logic [2:0]  solve_dmrs_count,
  input  dmrs_pos_t   solve_dmrs_pos,
  input  thresh_t     solve_thresh,
  output logic        solve_done,

  output logic        buf_wr_en,
  output logic        buf_wr_buffer,
  output logic [5:0]  buf_wr_index,
  output logic [23:0] buf_wr_data,

  output logic [5:0]  grid_g1,
  output logic [5:0]  grid_g2,
  output logic        grid_two,
  output logic        grid_burst_valid
);

  // ---------------------------------------------------------------------------
  // Sequencer states and operation fields
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SCAN,
    ST_ENCODE,
    ST_SHIFT,
    ST_GRID,
    ST_PEAK,
    ST_SUM,
    ST_DET,
    ST_DIVIDE,
    ST_WEIGHT,
    ST_PHASOR,
    ST_SET,
    ST_WAIT,
    ST_DONE
  } state_t;

  typedef enum logic [3:0] {
    A_R16,
    A_ONE,
    A_SCALE,
    A_S_RE,
    A_S_IM,
    A_S_RE_NEG,
    A_S_IM_NEG,
    A_N_HI,
    A_N_LO,
    A_G_RE,
    A_G_IM,
    A_W_RE,
    A_W_IM
  } a_source_t;

  typedef enum logic [2:0] {
    B_TABLE,
    B_SCALE,
    B_S_RE,
    B_S_IM,
    B_R_HI,
    B_R_LO,
    B_W_RE,
    B_W_IM
  } b_source_t;

  typedef enum logic [2:0] {
    D_GRID,
    D_S_RE,
    D_S_IM,
    D_DET,
    D_N,
    D_G,
    D_W_RE,
    D_W_IM
  } dest_t;

  localparam logic [1:0] INIT_RND10 = 2'd1;
  localparam logic [1:0] INIT_RND34 = 2'd2;

  localparam logic [1:0] SHIFT_0  = 2'd0;
  localparam logic [1:0] SHIFT_12 = 2'd1;
  localparam logic [1:0] SHIFT_13 = 2'd2;
  localparam logic [1:0] SHIFT_25 = 2'd3;

  // Accumulator side of an operation
  typedef struct packed {
    logic       mac;
    logic       square;
    logic       first;
    logic       last;
    logic [1:0] init;
    logic [1:0] shift;
    dest_t      dest;
  } back_op_t;

  // Accumulator side once the shift is applied
  typedef struct packed {
    logic       mac;
    logic       square;
    logic       first;
    logic       last;
    logic [1:0] init;
    dest_t      dest;
  } sum_op_t;

  // Operand side, carried through the phase and table stages
  typedef struct packed {
    back_op_t   back;
    a_source_t  a_source;
    b_source_t  b_source;
    logic       b_negate;
    logic       zero;
    logic [2:0] weight;
    logic       phasor_re;
    logic       phasor_im;
  } front_op_t;

  // ---------------------------------------------------------------------------
  // Registers shared across the file
  // ---------------------------------------------------------------------------
  state_t             state;
  state_t             after_wait;
  logic [4:0]         step;
  logic [5:0]         grid_point;
  logic               second_pass;
  logic               burst_pending;
  logic [1:0]         loop_i;
  logic [3:0]         loop_l;
  logic               loop_c;
  logic               loop_part;
  logic               tail;
  logic               first_item;
  logic               previous_item_last;

  front_op_t          phase_op;
  front_op_t          table_op;
  front_op_t          select_op;
  back_op_t           multiply_op;
  sum_op_t            product_op;
  sum_op_t            accumulate_op;
  logic               upper_sum;
  logic               upper_last;
  dest_t              upper_dest;
  logic               sum_done;
  dest_t              sum_dest;
  logic               gain_done;
  logic [1:0]         set_stage;

  logic [7:0][15:0]   r16;
  logic signed [13:0] s_re;
  logic signed [13:0] s_im;
  logic               two_slot;
  logic [23:0]        n_value;
  logic [7:0][23:0]   weights;
  logic signed [13:0] w_re;
  logic signed [13:0] w_im;
  logic signed [47:0] acc;
  logic [28:0]        noise_gain;
  logic [24:0]        recip;
  logic               divide_done;

  logic [1:0]         last_index;
  logic [2:0]         dmrs_count;

  assign dmrs_count = solve_dmrs_count;
  assign last_index = solve_dmrs_count[1:0] - 2'd1;

  // ---------------------------------------------------------------------------
  // Burst copy
  // ---------------------------------------------------------------------------
  burst_t     copy;
  logic [5:0] copy_min_spacing;
  logic [3:0] copy_weak_ratio;
  logic       copy_clk;

  wc_clock_gate copy_gate (
    .clk         (clk),
    .enable      (burst_done),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy             <= burst_r;
    copy_min_spacing <= min_spacing;
    copy_weak_ratio  <= weak_ratio;
  end

  // ---------------------------------------------------------------------------
  // Normalisation
  // ---------------------------------------------------------------------------
  // Part k of the copy is lag k/2, real part for even k.
  logic [43:0] part_value;
  logic [27:0] magnitude;
  logic [4:0]  norm_shift;
  logic [16:0] shifted;
  logic        shifted_valid;
  logic        magnitude_clk;

  assign part_value = step[0] ? copy[step[2:1]][87:44] : copy[step[2:1]][43:0];

  wc_clock_gate magnitude_gate (
    .clk         (clk),
    .enable      (state == ST_SCAN),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  // Bits that differ from the sign, above the 16-bit range
  always_ff @(posedge magnitude_clk) begin
    if (step == 5'd0)
      magnitude <= part_value[42:15] ^ {28{part_value[43]}};
    else
      magnitude <= magnitude | (part_value[42:15] ^ {28{part_value[43]}});
  end

  function automatic logic [4:0] shift_for(input logic [27:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int b = 0; b < 28; b++)
      if (bits[b])
        result = 5'(b + 1);
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (state == ST_ENCODE)
      norm_shift <= shift_for(magnitude);
  end

  // The part is registered ahead of the shifter, so part k is shifted at
  // step k + 1. One extra low bit keeps the rounding bit after the shift.
  logic [43:0]        part_held;
  logic signed [44:0] extended;

  always_ff @(posedge clk)
    part_held <= part_value;

  assign extended = {part_held, 1'b0};

  always_ff @(posedge clk) begin
    shifted <= 17'(extended >>> norm_shift);
    if (rst)
      shifted_valid <= 1'b0;
    else
      shifted_valid <= state == ST_SHIFT && step != 5'd0 && !burst_done;
  end

  // Round half up, saturating only at the top
  logic [15:0] r16_new;
  logic        r16_rotate;
  logic        r16_clk;

  assign r16_new = (shifted[16:1] == 16'h7fff) ? 16'h7fff : shifted[16:1] + 16'(shifted[0]);

  wc_clock_gate r16_gate (
    .clk         (clk),
    .enable      (shifted_valid | r16_rotate),
    .test_enable (scan_en),
    .gated_clk   (r16_clk)
  );

  // Shift register: normalised parts enter at the top, the grid reads entry 0
  always_ff @(posedge r16_clk)
    r16 <= {shifted_valid ? r16_new : r16[0], r16[7:1]};

  // ---------------------------------------------------------------------------
  // Phase sources
  // ---------------------------------------------------------------------------
  function automatic logic [8:0] theta_of(input logic [5:0] g);
    return {{4{~g[5]}}, g[4:0]};
  endfunction

  logic [8:0] theta1;
  logic [8:0] theta2;
  logic [8:0] theta1_neg;
  logic [8:0] theta2_neg;
  logic [8:0] theta_delta;
  logic [4:0] position;

  assign theta1      = theta_of(grid_g1);
  assign theta2      = theta_of(grid_g2);
  assign theta1_neg  = 9'd0 - theta1;
  assign theta2_neg  = 9'd0 - theta2;
  assign theta_delta = theta2 - theta1;
  assign position    = {1'b0, solve_dmrs_pos[loop_i]};

  function automatic logic [4:0] lag_of(input logic [1:0] index);
    case (index)
      2'd0:    return 5'd4;
      2'd1:    return 5'd10;
      2'd2:    return 5'd14;
      default: return 5'd18;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  // A sum can be used as an operand six issue slots after its last product,
  // so the sequences below keep dependent operations at least that far apart.
  front_op_t  issue;
  logic       set_cluster;
  logic [8:0] issue_theta;
  logic [4:0] issue_factor;
  logic       issue_cos;

  assign set_cluster = step == 5'd2 || step == 5'd3 || step == 5'd7 || step == 5'd8;

  always_comb begin
    issue        = '0;
    issue_theta  = 9'd0;
    issue_factor = 5'd0;
    issue_cos    = 1'b0;

    case (state)
      // Grid: lag real part times cos, imaginary part times sin
      ST_GRID: begin
        issue.back.mac   = 1'b1;
        issue.back.first = step[2:0] == 3'd0;
        issue.back.last  = step[2:0] == 3'd7;
        issue.back.dest  = D_GRID;
        issue.a_source   = A_R16;
        issue.b_source   = B_TABLE;
        issue_theta      = theta_of(grid_point);
        issue_factor     = lag_of(step[2:1]);
        issue_cos        = ~step[0];
      end

      // Gram sum s over the DMRS positions
      ST_SUM: begin
        issue.back.mac   = 1'b1;
        issue.back.first = loop_i == 2'd0;
        issue.back.last  = loop_i == last_index;
        issue.back.dest  = loop_part ? D_S_IM : D_S_RE;
        issue.a_source   = A_ONE;
        issue.b_source   = B_TABLE;
        issue_theta      = theta_delta;
        issue_factor     = position;
        issue_cos        = ~loop_part;
      end

      // det = (N*1024)^2 - |s|^2
      ST_DET: begin
        issue.back.mac   = 1'b1;
        issue.back.first = step == 5'd0;
        issue.back.last  = step == 5'd2;
        issue.back.dest  = D_DET;
        case (step[1:0])
          2'd0: begin
            issue.a_source = A_SCALE;
            issue.b_source = B_SCALE;
          end
          2'd1: begin
            issue.a_source = A_S_RE_NEG;
            issue.b_source = B_S_RE;
          end
          default: begin
            issue.a_source = A_S_IM_NEG;
            issue.b_source = B_S_IM;
          end
        endcase
      end

      // Numerator part, then weight = rs12(numerator * recip, 34)
      ST_WEIGHT: begin
        issue_factor = position;
        case (step)
          5'd0: begin
            issue.back.mac   = 1'b1;
            issue.back.first = 1'b1;
            issue.back.dest  = D_N;
            issue.a_source   = A_SCALE;
            issue.b_source   = B_TABLE;
            issue_theta      = loop_c ? theta2_neg : theta1_neg;
            issue_cos        = ~loop_part;
          end
          5'd1: begin
            issue.back.mac  = 1'b1;
            issue.back.dest = D_N;
            issue.a_source  = A_S_RE;
            issue.b_source  = B_TABLE;
            issue.b_negate  = 1'b1;
            issue_theta     = loop_c ? theta1_neg : theta2_neg;
            issue_cos       = ~loop_part;
          end
          5'd2: begin
            issue.back.mac  = 1'b1;
            issue.back.last = 1'b1;
            issue.back.dest = D_N;
            issue.a_source  = A_S_IM;
            issue.b_source  = B_TABLE;
            issue.b_negate  = loop_c ^ loop_part;
            issue_theta     = loop_c ? theta1_neg : theta2_neg;
            issue_cos       = loop_part;
          end
          5'd8: begin
            issue.back.mac   = 1'b1;
            issue.back.first = 1'b1;
            issue.back.init  = INIT_RND34;
            issue.back.shift = SHIFT_25;
            issue.back.dest  = D_G;
            issue.a_source   = A_N_HI;
            issue.b_source   = B_R_HI;
          end
          5'd9: begin
            issue.back.mac   = 1'b1;
            issue.back.shift = SHIFT_12;
            issue.back.dest  = D_G;
            issue.a_source   = A_N_HI;
            issue.b_source   = B_R_LO;
          end
          5'd10: begin
            issue.back.mac   = 1'b1;
            issue.back.shift = SHIFT_13;
            issue.back.dest  = D_G;
            issue.a_source   = A_N_LO;
            issue.b_source   = B_R_HI;
          end
          5'd11: begin
            issue.back.mac  = 1'b1;
            issue.back.last = 1'b1;
            issue.back.dest = D_G;
            issue.a_source  = A_N_LO;
            issue.b_source  = B_R_LO;
          end
          default: ;
        endcase
      end

      // Phasor table entries, cos then sin
      ST_PHASOR: begin
        issue.phasor_re = ~loop_part;
        issue.phasor_im = loop_part;
        issue.zero      = loop_c & ~two_slot;
        issue_theta     = loop_c ? theta2 : theta1;
        issue_factor    = {1'b0, loop_l};
        issue_cos       = ~loop_part;
      end

      // Combined weight w_i at symbol l, and the squares of its rounded parts.
      // The square of w.im is issued one item late, when its sum has settled.
      ST_SET: begin
        issue.weight = {loop_i, set_cluster};
        issue.zero   = set_cluster & ~two_slot;
        issue_theta  = set_cluster ? theta2 : theta1;
        issue_factor = {1'b0, loop_l};
        case (step)
          5'd0, 5'd1, 5'd2, 5'd3: begin
            issue.back.mac   = ~tail;
            issue.back.first = step == 5'd0;
            issue.back.last  = step == 5'd3;
            issue.back.init  = INIT_RND10;
            issue.back.dest  = D_W_RE;
            issue.a_source   = step[0] ? A_G_IM : A_G_RE;
            issue.b_source   = B_TABLE;
            issue.b_negate   = step[0];
            issue_cos        = ~step[0];
          end
          5'd4: begin
            issue.back.mac    = ~first_item;
            issue.back.square = 1'b1;
            issue.back.last   = previous_item_last;
            issue.a_source    = A_W_IM;
            issue.b_source    = B_W_IM;
          end
          5'd5, 5'd6, 5'd7, 5'd8: begin
            issue.back.mac   = 1'b1;
            issue.back.first = step == 5'd5;
            issue.back.last  = step == 5'd8;
            issue.back.init  = INIT_RND10;
            issue.back.dest  = D_W_IM;
            issue.a_source   = step[0] ? A_G_IM : A_G_RE;
            issue.b_source   = B_TABLE;
            issue_cos        = step[0];
          end
          default: begin
            issue.back.mac    = 1'b1;
            issue.back.square = 1'b1;
            issue.back.first  = loop_i == 2'd0;
            issue.a_source    = A_W_RE;
            issue.b_source    = B_W_RE;
          end
        endcase
      end

      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic pipe_busy;
  logic grid_start;
  logic solve_start;
  logic norm_abort;

  assign grid_start  = state == ST_IDLE && !burst_done && burst_pending;
  assign solve_start = state == ST_IDLE && !burst_done && !burst_pending && solve_req;
  // A burst arriving while the copy is still being read restarts the search
  assign norm_abort  = burst_done && (state == ST_SCAN || state == ST_ENCODE || state == ST_SHIFT);

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= ST_IDLE;
      after_wait         <= ST_IDLE;
      step               <= 5'd0;
      grid_point         <= 6'd0;
      second_pass        <= 1'b0;
      burst_pending      <= 1'b0;
      loop_i             <= 2'd0;
      loop_l             <= 4'd0;
      loop_c             <= 1'b0;
      loop_part          <= 1'b0;
      tail               <= 1'b0;
      first_item         <= 1'b0;
      previous_item_last <= 1'b0;
      solve_done         <= 1'b0;
    end
    else begin
      solve_done <= 1'b0;

      if (burst_done)
        burst_pending <= 1'b1;
      else if (grid_start)
        burst_pending <= 1'b0;

      if (norm_abort) begin
        state <= ST_IDLE;
      end
      else begin
        case (state)
          ST_IDLE: begin
            step        <= 5'd0;
            second_pass <= 1'b0;
            loop_i      <= 2'd0;
            loop_part   <= 1'b0;
            if (grid_start)
              state <= ST_SCAN;
            else if (solve_start)
              state <= ST_SUM;
          end

          ST_SCAN: begin
            step <= step + 5'd1;
            if (step == 5'd7)
              state <= ST_ENCODE;
          end

          ST_ENCODE: begin
            step  <= 5'd0;
            state <= ST_SHIFT;
          end

          ST_SHIFT: begin
            step       <= step + 5'd1;
            grid_point <= 6'd0;
            if (step == 5'd8) begin
              step  <= 5'd0;
              state <= ST_GRID;
            end
          end

          ST_GRID: begin
            step <= {2'b00, step[2:0] + 3'd1};
            if (step[2:0] == 3'd7) begin
              grid_point <= grid_point + 6'd1;
              if (grid_point == 6'd63) begin
                state      <= ST_WAIT;
                after_wait <= second_pass ? ST_PEAK : ST_GRID;
              end
            end
          end

          ST_PEAK: begin
            step <= step + 5'd1;
            if (step == 5'd1)
              state <= ST_IDLE;
          end

          ST_SUM: begin
            loop_i <= loop_i + 2'd1;
            if (loop_i == last_index) begin
              loop_i    <= 2'd0;
              loop_part <= 1'b1;
              if (loop_part) begin
                state      <= ST_WAIT;
                after_wait <= ST_DET;
              end
            end
          end

          ST_DET: begin
            step <= step + 5'd1;
            if (step == 5'd2)
              state <= ST_DIVIDE;
          end

          ST_DIVIDE: begin
            step      <= 5'd0;
            loop_i    <= 2'd0;
            loop_c    <= 1'b0;
            loop_part <= 1'b0;
            if (divide_done)
              state <= ST_WEIGHT;
          end

          ST_WEIGHT: begin
            step <= step + 5'd1;
            if (step == 5'd11) begin
              step <= 5'd0;
              {loop_i, loop_c, loop_part} <= {loop_i, loop_c, loop_part} + 4'd1;
              if ({loop_i, loop_c, loop_part} == 4'd15) begin
                state      <= ST_WAIT;
                after_wait <= ST_PHASOR;
              end
            end
          end

          ST_PHASOR: begin
            loop_part <= ~loop_part;
            if (loop_part) begin
              loop_l <= loop_l + 4'd1;
              if (loop_l == 4'd13) begin
                loop_l <= 4'd0;
                loop_c <= ~loop_c;
                if (loop_c) begin
                  state      <= ST_WAIT;
                  after_wait <= ST_SET;
                end
              end
            end
          end

          ST_SET: begin
            step <= step + 5'd1;
            if (tail) begin
              if (step == 5'd4) begin
                state      <= ST_WAIT;
                after_wait <= ST_DONE;
              end
            end
            else if (step == 5'd9) begin
              step               <= 5'd0;
              first_item         <= 1'b0;
              previous_item_last <= loop_i == last_index;
              loop_i             <= loop_i + 2'd1;
              if (loop_i == last_index) begin
                loop_i <= 2'd0;
                loop_l <= loop_l + 4'd1;
                if (loop_l == 4'd13)
                  tail <= 1'b1;
              end
            end
          end

          ST_WAIT: begin
            step       <= 5'd0;
            loop_i     <= 2'd0;
            loop_l     <= 4'd0;
            loop_c     <= 1'b0;
            loop_part  <= 1'b0;
            tail       <= 1'b0;
            first_item <= 1'b1;
            if (!pipe_busy) begin
              state <= after_wait;
              if (after_wait == ST_GRID)
                second_pass <= 1'b1;
              if (after_wait == ST_DONE)
                solve_done <= 1'b1;
            end
          end

          default: begin
            state <= ST_IDLE;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase stage
  // ---------------------------------------------------------------------------
  logic [8:0] phase_theta;
  logic [4:0] phase_factor;
  logic       phase_cos;
  logic [8:0] phase;
  logic [8:0] product_phase;

  always_ff @(posedge clk) begin
    phase_theta  <= issue_theta;
    phase_factor <= issue_factor;
    phase_cos    <= issue_cos;
  end

  // cos(f) is read as sin(f + 128)
  assign product_phase = 9'(phase_theta * phase_factor);

  always_ff @(posedge clk)
    phase <= product_phase + {phase_cos, 7'd0};

  // ---------------------------------------------------------------------------
  // Table stage
  // ---------------------------------------------------------------------------
  logic [10:0] table_magnitude;
  logic        table_negative;

  wc_solver_sine sine (
    .clk       (clk),
    .phase     (phase),
    .magnitude (table_magnitude),
    .negative  (table_negative)
  );

  // ---------------------------------------------------------------------------
  // Operation pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_op      <= '0;
      table_op      <= '0;
      select_op     <= '0;
      multiply_op   <= '0;
      product_op    <= '0;
      accumulate_op <= '0;
      upper_sum     <= 1'b0;
      upper_last    <= 1'b0;
      upper_dest    <= D_GRID;
      sum_done      <= 1'b0;
      sum_dest      <= D_GRID;
      gain_done     <= 1'b0;
    end
    else begin
      phase_op      <= issue;
      table_op      <= phase_op;
      select_op     <= table_op;
      multiply_op   <= select_op.back;
      product_op    <= '{mac:    multiply_op.mac,
                         square: multiply_op.square,
                         first:  multiply_op.first,
                         last:   multiply_op.last,
                         init:   multiply_op.init,
                         dest:   multiply_op.dest};
      accumulate_op <= product_op;
      upper_sum     <= accumulate_op.mac && !accumulate_op.square;
      upper_last    <= accumulate_op.last;
      upper_dest    <= accumulate_op.dest;
      sum_done      <= upper_sum && upper_last;
      sum_dest      <= upper_dest;
      gain_done     <= accumulate_op.mac && accumulate_op.square && accumulate_op.last;
    end
  end

  assign pipe_busy = phase_op.back.mac | phase_op.phasor_re | phase_op.phasor_im
                   | table_op.back.mac | table_op.phasor_re | table_op.phasor_im
                   | select_op.back.mac | select_op.phasor_re | select_op.phasor_im
                   | multiply_op.mac | product_op.mac | accumulate_op.mac | upper_sum
                   | sum_done | gain_done | (set_stage != 2'd0);

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------
  logic signed [11:0] table_value;
  logic               table_sign;
  logic [23:0]        weight_word;
  logic signed [15:0] select_a;
  logic signed [13:0] select_b;
  logic signed [15:0] operand_a;
  logic signed [13:0] operand_b;
  logic [12:0]        scale;
  logic               operand_clk;

  assign table_sign  = table_negative ^ select_op.b_negate;
  assign table_value = select_op.zero  ? 12'sd0
                     : table_sign ? -$signed({1'b0, table_magnitude})
                     :               $signed({1'b0, table_magnitude});
  assign weight_word = weights[select_op.weight];
  assign scale       = {dmrs_count, 10'd0};
  assign r16_rotate  = select_op.back.mac && select_op.a_source == A_R16;

  always_comb begin
    case (select_op.a_source)
      A_R16:      select_a = r16[0];
      A_ONE:      select_a = 16'sd1;
      A_SCALE:    select_a = {3'b000, scale};
      A_S_RE:     select_a = 16'(s_re);
      A_S_IM:     select_a = 16'(s_im);
      A_S_RE_NEG: select_a = -16'(s_re);
      A_S_IM_NEG: select_a = -16'(s_im);
      A_N_HI:     select_a = 16'($signed(n_value[23:12]));
      A_N_LO:     select_a = {4'b0000, n_value[11:0]};
      A_G_RE:     select_a = 16'($signed(weight_word[11:0]));
      A_G_IM:     select_a = 16'($signed(weight_word[23:12]));
      A_W_RE:     select_a = 16'(w_re);
      default:    select_a = 16'(w_im);
    endcase

    case (select_op.b_source)
      B_TABLE: select_b = 14'(table_value);
      B_SCALE: select_b = {1'b0, scale};
      B_S_RE:  select_b = s_re;
      B_S_IM:  select_b = s_im;
      B_R_HI:  select_b = {2'b00, recip[24:13]};
      B_R_LO:  select_b = {1'b0, recip[12:0]};
      B_W_RE:  select_b = w_re;
      default: select_b = w_im;
    endcase
  end

  wc_clock_gate operand_gate (
    .clk         (clk),
    .enable      (select_op.back.mac),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
  end

  // ---------------------------------------------------------------------------
  // Multiply stage
  // ---------------------------------------------------------------------------
  // Two 16x7 halves, the low one on the unsigned low bits of operand_b
  logic signed [22:0] partial_high;
  logic signed [23:0] partial_low;
  logic [3:0]         shift_select;
  logic               partial_clk;

  wc_clock_gate partial_gate (
    .clk         (clk),
    .enable      (multiply_op.mac),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_high <= operand_a * $signed(operand_b[13:7]);
    partial_low  <= operand_a * $signed({1'b0, operand_b[6:0]});
    case (multiply_op.shift)
      SHIFT_0:  shift_select <= 4'b0001;
      SHIFT_12: shift_select <= 4'b0010;
      SHIFT_13: shift_select <= 4'b0100;
      default:  shift_select <= 4'b1000;
    endcase
  end

  // Product, scaled for the accumulator
  logic signed [29:0] product;
  logic signed [47:0] addend;
  logic               addend_clk;

  assign product = (30'(partial_high) <<< 7) + 30'(partial_low);

  wc_clock_gate addend_gate (
    .clk         (clk),
    .enable      (product_op.mac),
    .test_enable (scan_en),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= ({48{shift_select[0]}} & 48'(product))
            | ({48{shift_select[1]}} & (48'(product) <<< 12))
            | ({48{shift_select[2]}} & (48'(product) <<< 13))
            | ({48{shift_select[3]}} & (48'(product) <<< 25));
  end

  // Accumulator controls, decoded a stage ahead
  logic low_first;
  logic low_round10;
  logic high_first;
  logic high_round34;
  logic gain_first;

  always_ff @(posedge clk) begin
    low_first    <= product_op.first;
    low_round10  <= product_op.init == INIT_RND10;
    gain_first   <= product_op.first;
    high_first   <= accumulate_op.first;
    high_round34 <= accumulate_op.init == INIT_RND34;
  end

  // ---------------------------------------------------------------------------
  // Accumulate stage
  // ---------------------------------------------------------------------------
  // The 48-bit sum is split into 24-bit halves, the upper half adding one
  // cycle later with the carry of the lower. The lower half is delayed once
  // more so that acc shows both halves of the same sum.
  logic [23:0] acc_low;
  logic [23:0] acc_low_delayed;
  logic        acc_carry;
  logic [23:0] acc_high;
  logic [23:0] addend_high;
  logic [23:0] low_base;
  logic [23:0] high_base;
  logic        low_clk;
  logic        high_clk;
  logic        gain_clk;

  assign low_base  = low_first ? {14'd0, low_round10, 9'd0} : acc_low;
  assign high_base = high_first ? {14'd0, high_round34, 9'd0} : acc_high;

  wc_clock_gate low_gate (
    .clk         (clk),
    .enable      (accumulate_op.mac & ~accumulate_op.square),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    {acc_carry, acc_low} <= {1'b0, low_base} + {1'b0, addend[23:0]};
    addend_high          <= addend[47:24];
  end

  wc_clock_gate high_gate (
    .clk         (clk),
    .enable      (upper_sum),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    acc_high        <= high_base + addend_high + 24'(acc_carry);
    acc_low_delayed <= acc_low;
  end

  assign acc = $signed({acc_high, acc_low_delayed});

  wc_clock_gate gain_gate (
    .clk         (clk),
    .enable      (accumulate_op.mac & accumulate_op.square),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (gain_first)
      noise_gain <= addend[28:0];
    else
      noise_gain <= noise_gain + addend[28:0];
  end

  // ---------------------------------------------------------------------------
  // Results: Gram sum, determinant, numerator, rounded w
  // ---------------------------------------------------------------------------
  logic        det_ready;
  logic        two_try;
  logic        two_next;
  logic [24:0] det_square;
  logic [24:0] divisor;

  assign det_ready = sum_done && sum_dest == D_DET;
  assign two_try   = grid_two && dmrs_count >= 3'd2;
  assign two_next  = two_try && acc >= $signed({25'd0, dmrs_count, 20'd0});

  always_comb begin
    case (dmrs_count)
      3'd2:    det_square = 25'd4 << 20;
      3'd3:    det_square = 25'd9 << 20;
      3'd4:    det_square = 25'd16 << 20;
      default: det_square = 25'd1 << 20;
    endcase
  end

  assign divisor = two_next ? acc[24:0] : det_square;

  always_ff @(posedge clk) begin
    if (sum_done && sum_dest == D_S_RE)
      s_re <= acc[13:0];
    else if (det_ready && !two_next)
      s_re <= 14'sd0;

    if (sum_done && sum_dest == D_S_IM)
      s_im <= acc[13:0];
    else if (det_ready && !two_next)
      s_im <= 14'sd0;

    if (det_ready)
      two_slot <= two_next;

    if (sum_done && sum_dest == D_W_RE)
      w_re <= acc[23:10];

    if (sum_done && sum_dest == D_W_IM)
      w_im <= acc[23:10];
  end

  logic n_clk;

  wc_clock_gate n_gate (
    .clk         (clk),
    .enable      (sum_done && sum_dest == D_N),
    .test_enable (scan_en),
    .gated_clk   (n_clk)
  );

  always_ff @(posedge n_clk)
    n_value <= acc[23:0];

  wc_solver_divider divider (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (det_ready),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (recip)
  );

  // ---------------------------------------------------------------------------
  // Results: weights
  // ---------------------------------------------------------------------------
  // Weights finish in the order (i, c, part); weight_count follows them.
  logic [3:0]         weight_count;
  logic signed [11:0] weight_sat;
  logic signed [11:0] weight_part;
  logic signed [11:0] weight_re;
  logic               weight_keep;
  logic               weight_ready;
  logic               weight_write;
  logic               weights_clk;

  assign weight_ready = sum_done && sum_dest == D_G;
  assign weight_sat   = round_sat12(64'($signed(acc[47:34])), 0);
  assign weight_keep  = {1'b0, weight_count[3:2]} < dmrs_count && (!weight_count[1] || two_slot);
  assign weight_part  = weight_keep ? weight_sat : 12'sd0;
  assign weight_write = weight_ready && weight_count[0];

  always_ff @(posedge clk) begin
    if (solve_start)
      weight_count <= 4'd0;
    else if (weight_ready)
      weight_count <= weight_count + 4'd1;

    if (weight_ready && !weight_count[0])
      weight_re <= weight_part;
  end

  wc_clock_gate weights_gate (
    .clk         (clk),
    .enable      (weight_write),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  // Entry {i, c} holds G[c][i] once all eight have shifted in
  always_ff @(posedge weights_clk)
    weights <= {{weight_part, weight_re}, weights[7:1]};

  // ---------------------------------------------------------------------------
  // Results: phasors
  // ---------------------------------------------------------------------------
  logic [4:0]         phasor_count;
  logic signed [11:0] phasor_re;
  logic               phasor_write;

  assign phasor_write = select_op.phasor_im;

  always_ff @(posedge clk) begin
    if (solve_start)
      phasor_count <= 5'd0;
    else if (phasor_write)
      phasor_count <= phasor_count + 5'd1;

    if (select_op.phasor_re)
      phasor_re <= table_value;
  end

  // ---------------------------------------------------------------------------
  // Results: Wiener sets from the noise gain
  // ---------------------------------------------------------------------------
  logic [3:0]  set_l;
  logic [15:0] gain16;
  logic [15:0] set_thresh [3];
  logic [1:0]  set_value;
  logic        set_write;

  assign gain16    = (noise_gain[28:26] != 3'd0) ? 16'hffff : noise_gain[25:10];
  assign set_write = set_stage != 2'd0;

  always_comb begin
    for (int level = 0; level < 3; level++)
      set_thresh[level] = solve_thresh[set_stage[1]][level];
    set_value = 2'(gain16 > set_thresh[0]) + 2'(gain16 > set_thresh[1]) + 2'(gain16 > set_thresh[2]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      set_stage <= 2'd0;
    else if (gain_done)
      set_stage <= 2'd1;
    else if (set_stage == 2'd1)
      set_stage <= 2'd2;
    else
      set_stage <= 2'd0;

    if (solve_start)
      set_l <= 4'd0;
    else if (set_stage == 2'd2)
      set_l <= set_l + 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Buffer write port
  // ---------------------------------------------------------------------------
  logic        write_any;
  logic [5:0]  write_index;
  logic [23:0] write_data;
  logic        write_clk;

  assign write_any = weight_write | phasor_write | set_write;

  always_comb begin
    if (weight_write) begin
      write_index = {3'b000, weight_count[1], weight_count[3:2]};
      write_data  = {weight_part, weight_re};
    end
    else if (phasor_write) begin
      write_index = 6'd8 + {1'b0, phasor_count};
      write_data  = {table_value, phasor_re};
    end
    else begin
      write_index = (set_stage[1] ? 6'd50 : 6'd36) + {2'b00, set_l};
      write_data  = {22'd0, set_value};
    end
  end

  wc_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    buf_wr_buffer <= solve_buffer;
    buf_wr_index  <= write_index;
    buf_wr_data   <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      buf_wr_en <= 1'b0;
    else
      buf_wr_en <= write_any;
  end

  // ---------------------------------------------------------------------------
  // Peak search and grid result
  // ---------------------------------------------------------------------------
  // Registered copy of the first ST_PEAK cycle, to keep the step decode out
  // of the peak comparators
  logic peak_finish;

  always_ff @(posedge clk) begin
    if (rst)
      peak_finish <= 1'b0;
    else
      peak_finish <= state == ST_WAIT && !pipe_busy && after_wait == ST_PEAK;
  end

  wc_solver_peak peak (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .search_start     (grid_start),
    .min_spacing      (copy_min_spacing),
    .weak_ratio       (copy_weak_ratio),
    .pass_start       (state == ST_GRID && grid_point == 6'd0 && step == 5'd0),
    .second_pass      (second_pass),
    .score_valid      (sum_done && sum_dest == D_GRID),
    .score            (acc[31:0]),
    .finish           (peak_finish),
    .grid_g1          (grid_g1),
    .grid_g2          (grid_g2),
    .grid_two         (grid_two),
    .grid_burst_valid (grid_burst_valid)
  );

endmodule
