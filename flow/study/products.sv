// =============================================================================
// products.sv : one complex tap product in four forms
// =============================================================================

// Operands: sample a + jb (16 bits each), weight c + jd (12 bits each).
// Every form registers its operands, one product stage and the two terms
// re = ac - bd and im = ad + bc, so all four have the lane's two-cycle depth.

// -----------------------------------------------------------------------------
// Release 1.0 form: four 12x16 products, each as two registered 12x8 halves
// -----------------------------------------------------------------------------
module study_split4 (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  logic [15:0] sample [2];
  logic [11:0] weight [2];
  logic signed [19:0] partial [2][2][2];

  function automatic logic signed [19:0] product_high(input logic [11:0] w, input logic [7:0] s);
    return 20'(signed'(w)) * 20'(signed'(s));
  endfunction

  function automatic logic signed [19:0] product_low(input logic [11:0] w, input logic [7:0] s);
    return 20'(signed'(w)) * 20'(signed'({1'b0, s}));
  endfunction

  always_ff @(posedge clk) begin
    sample[0] <= a;
    sample[1] <= b;
    weight[0] <= c;
    weight[1] <= d;
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 2; s++) begin
        partial[w][s][1] <= product_high(weight[w], sample[s][15:8]);
        partial[w][s][0] <= product_low(weight[w], sample[s][7:0]);
      end
    re <= (29'(partial[0][0][1]) <<< 8) + 29'(partial[0][0][0]) - (29'(partial[1][1][1]) <<< 8) - 29'(partial[1][1][0]);
    im <= (29'(partial[0][1][1]) <<< 8) + 29'(partial[0][1][0]) + (29'(partial[1][0][1]) <<< 8) + 29'(partial[1][0][0]);
  end
endmodule

// -----------------------------------------------------------------------------
// Four whole 12x16 products in one stage
// -----------------------------------------------------------------------------
module study_whole4 (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  logic signed [15:0] sample [2];
  logic signed [11:0] weight [2];
  logic signed [27:0] product [2][2];

  always_ff @(posedge clk) begin
    sample[0] <= a;
    sample[1] <= b;
    weight[0] <= c;
    weight[1] <= d;
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 2; s++)
        product[w][s] <= 28'(weight[w]) * 28'(sample[s]);
    re <= 29'(product[0][0]) - 29'(product[1][1]);
    im <= 29'(product[0][1]) + 29'(product[1][0]);
  end
endmodule

// -----------------------------------------------------------------------------
// Three products, k1 = c(a+b), k2 = a(d-c), k3 = b(c+d), as split halves
// -----------------------------------------------------------------------------
// re = k1 - k3 and im = k1 + k2. The terms are exact in 29 bits, so the
// partial sums can wrap there.
module study_split3 (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  logic signed [15:0] sample_a, sample_b;
  logic signed [16:0] sample_sum;
  logic signed [11:0] weight_c;
  logic signed [12:0] weight_difference, weight_sum;
  logic signed [21:0] k1_high, k2_high, k3_high;
  logic signed [20:0] k1_low, k2_low, k3_low;

  always_ff @(posedge clk) begin
    sample_a          <= a;
    sample_b          <= b;
    sample_sum        <= 17'(signed'(a)) + 17'(signed'(b));
    weight_c          <= c;
    weight_difference <= 13'(signed'(d)) - 13'(signed'(c));
    weight_sum        <= 13'(signed'(c)) + 13'(signed'(d));

    k1_high <= 22'(weight_c) * 22'(signed'(sample_sum[16:8]));
    k1_low  <= 21'(weight_c) * 21'(signed'({1'b0, sample_sum[7:0]}));
    k2_high <= 22'(weight_difference) * 22'(signed'(sample_a[15:8]));
    k2_low  <= 21'(weight_difference) * 21'(signed'({1'b0, sample_a[7:0]}));
    k3_high <= 22'(weight_sum) * 22'(signed'(sample_b[15:8]));
    k3_low  <= 21'(weight_sum) * 21'(signed'({1'b0, sample_b[7:0]}));

    re <= (29'(k1_high) <<< 8) + 29'(k1_low) - (29'(k3_high) <<< 8) - 29'(k3_low);
    im <= (29'(k1_high) <<< 8) + 29'(k1_low) + (29'(k2_high) <<< 8) + 29'(k2_low);
  end
endmodule

// -----------------------------------------------------------------------------
// Three whole products in one stage
// -----------------------------------------------------------------------------
module study_whole3 (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  logic signed [15:0] sample_a, sample_b;
  logic signed [16:0] sample_sum;
  logic signed [11:0] weight_c;
  logic signed [12:0] weight_difference, weight_sum;
  logic signed [28:0] k1, k2, k3;

  always_ff @(posedge clk) begin
    sample_a          <= a;
    sample_b          <= b;
    sample_sum        <= 17'(signed'(a)) + 17'(signed'(b));
    weight_c          <= c;
    weight_difference <= 13'(signed'(d)) - 13'(signed'(c));
    weight_sum        <= 13'(signed'(c)) + 13'(signed'(d));

    k1 <= 29'(weight_c) * 29'(sample_sum);
    k2 <= 29'(weight_difference) * 29'(sample_a);
    k3 <= 29'(weight_sum) * 29'(sample_b);

    re <= k1 - k3;
    im <= k1 + k2;
  end
endmodule

// -----------------------------------------------------------------------------
// Three whole products, the weight as the second operand
// -----------------------------------------------------------------------------
module study_whole3_swap (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  logic signed [15:0] sample_a, sample_b;
  logic signed [16:0] sample_sum;
  logic signed [11:0] weight_c;
  logic signed [12:0] weight_difference, weight_sum;
  logic signed [28:0] k1, k2, k3;

  always_ff @(posedge clk) begin
    sample_a          <= a;
    sample_b          <= b;
    sample_sum        <= 17'(signed'(a)) + 17'(signed'(b));
    weight_c          <= c;
    weight_difference <= 13'(signed'(d)) - 13'(signed'(c));
    weight_sum        <= 13'(signed'(c)) + 13'(signed'(d));

    k1 <= 29'(sample_sum) * 29'(weight_c);
    k2 <= 29'(sample_a) * 29'(weight_difference);
    k3 <= 29'(sample_b) * 29'(weight_sum);

    re <= k1 - k3;
    im <= k1 + k2;
  end
endmodule

// -----------------------------------------------------------------------------
// Three whole products, weights Booth-recoded ahead of their registers
// -----------------------------------------------------------------------------
// Each radix-4 digit is held as negate, one and two. A digit's row is the
// sample, doubled or zeroed, inverted when negative, and the negate bit is
// added at the row's lowest position.
module study_whole3_recoded (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  typedef struct packed {
    logic negate;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t [6:0] recode(input logic signed [12:0] weight);
    digit_t [6:0] digits;
    logic [14:0]  bits;
    bits = {weight[12], weight, 1'b0};
    for (int i = 0; i < 7; i++) begin
      digits[i].negate = bits[2*i+2];
      digits[i].one    = bits[2*i+1] ^ bits[2*i];
      digits[i].two    = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
    end
    return digits;
  endfunction

  function automatic logic [28:0] recoded_product(input logic signed [16:0] sample, input digit_t [6:0] digits);
    logic [28:0] sum;
    logic [18:0] row;
    sum = '0;
    for (int i = 0; i < 7; i++) begin
      row = digits[i].two ? 19'(sample) << 1 : digits[i].one ? 19'(sample) : 19'd0;
      row = row ^ {19{digits[i].negate}};
      sum = sum + (29'(signed'(row)) << (2 * i)) + (29'(digits[i].negate) << (2 * i));
    end
    return sum;
  endfunction

  logic signed [15:0] sample_a, sample_b;
  logic signed [16:0] sample_sum;
  digit_t [6:0]       weight_c, weight_difference, weight_sum;
  logic signed [28:0] k1, k2, k3;

  always_ff @(posedge clk) begin
    sample_a          <= a;
    sample_b          <= b;
    sample_sum        <= 17'(signed'(a)) + 17'(signed'(b));
    weight_c          <= recode(13'(signed'(c)));
    weight_difference <= recode(13'(signed'(d)) - 13'(signed'(c)));
    weight_sum        <= recode(13'(signed'(c)) + 13'(signed'(d)));

    k1 <= recoded_product(sample_sum, weight_c);
    k2 <= recoded_product(17'(sample_a), weight_difference);
    k3 <= recoded_product(17'(sample_b), weight_sum);

    re <= k1 - k3;
    im <= k1 + k2;
  end
endmodule

// -----------------------------------------------------------------------------
// Three whole products, Booth rows reduced by an explicit carry-save tree
// -----------------------------------------------------------------------------
module study_whole3_csa (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  function automatic logic [1:0][28:0] compress(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Radix-4 digit i of the weight scales the sample by -2 to 2. A negative
  // row is inverted, and its +1 goes into a vector of its own.
  function automatic logic [28:0] booth_product(input logic signed [16:0] sample, input logic signed [12:0] weight);
    logic [14:0]       bits;
    logic [18:0]       magnitude;
    logic [7:0][28:0]  operand;
    logic [1:0][28:0]  s1, s2, s3, s4, s5, s6;
    bits = {weight[12], weight, 1'b0};
    operand[7] = '0;
    for (int i = 0; i < 7; i++) begin
      magnitude = (bits[2*i+1] ^ bits[2*i]) ? 19'(sample) : (bits[2*i+2] ^ bits[2*i+1]) ? 19'(sample) << 1 : 19'd0;
      operand[i] = (29'(signed'(magnitude)) ^ {29{bits[2*i+2]}}) << (2 * i);
      operand[7][2*i] = bits[2*i+2];
    end
    s1 = compress(operand[0], operand[1], operand[2]);
    s2 = compress(operand[3], operand[4], operand[5]);
    s3 = compress(s1[0], s1[1], s2[0]);
    s4 = compress(s2[1], operand[6], operand[7]);
    s5 = compress(s3[0], s3[1], s4[0]);
    s6 = compress(s5[0], s5[1], s4[1]);
    return s6[0] + s6[1];
  endfunction

  logic signed [15:0] sample_a, sample_b;
  logic signed [16:0] sample_sum;
  logic signed [11:0] weight_c;
  logic signed [12:0] weight_difference, weight_sum;
  logic signed [28:0] k1, k2, k3;

  always_ff @(posedge clk) begin
    sample_a          <= a;
    sample_b          <= b;
    sample_sum        <= 17'(signed'(a)) + 17'(signed'(b));
    weight_c          <= c;
    weight_difference <= 13'(signed'(d)) - 13'(signed'(c));
    weight_sum        <= 13'(signed'(c)) + 13'(signed'(d));

    k1 <= booth_product(sample_sum, 13'(weight_c));
    k2 <= booth_product(17'(sample_a), weight_difference);
    k3 <= booth_product(17'(sample_b), weight_sum);

    re <= k1 - k3;
    im <= k1 + k2;
  end
endmodule

// -----------------------------------------------------------------------------
// Three products kept in carry-save form, added in the term stage
// -----------------------------------------------------------------------------
module study_whole3_cs (
  input  logic               clk,
  input  logic [15:0]        a, b,
  input  logic [11:0]        c, d,
  output logic signed [28:0] re, im
);
  function automatic logic [1:0][28:0] compress(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [1:0][28:0] booth_rows(input logic signed [16:0] sample, input logic signed [12:0] weight);
    logic [14:0]       bits;
    logic [18:0]       magnitude;
    logic [7:0][28:0]  operand;
    logic [1:0][28:0]  s1, s2, s3, s4, s5;
    bits = {weight[12], weight, 1'b0};
    operand[7] = '0;
    for (int i = 0; i < 7; i++) begin
      magnitude = (bits[2*i+1] ^ bits[2*i]) ? 19'(sample) : (bits[2*i+2] ^ bits[2*i+1]) ? 19'(sample) << 1 : 19'd0;
      operand[i] = (29'(signed'(magnitude)) ^ {29{bits[2*i+2]}}) << (2 * i);
      operand[7][2*i] = bits[2*i+2];
    end
    s1 = compress(operand[0], operand[1], operand[2]);
    s2 = compress(operand[3], operand[4], operand[5]);
    s3 = compress(s1[0], s1[1], s2[0]);
    s4 = compress(s2[1], operand[6], operand[7]);
    s5 = compress(s3[0], s3[1], s4[0]);
    return compress(s5[0], s5[1], s4[1]);
  endfunction

  logic signed [15:0] sample_a, sample_b;
  logic signed [16:0] sample_sum;
  logic signed [11:0] weight_c;
  logic signed [12:0] weight_difference, weight_sum;
  logic [1:0][28:0]   k1, k2, k3;

  always_ff @(posedge clk) begin
    sample_a          <= a;
    sample_b          <= b;
    sample_sum        <= 17'(signed'(a)) + 17'(signed'(b));
    weight_c          <= c;
    weight_difference <= 13'(signed'(d)) - 13'(signed'(c));
    weight_sum        <= 13'(signed'(c)) + 13'(signed'(d));

    k1 <= booth_rows(sample_sum, 13'(weight_c));
    k2 <= booth_rows(17'(sample_a), weight_difference);
    k3 <= booth_rows(17'(sample_b), weight_sum);

    re <= k1[0] + k1[1] - k3[0] - k3[1];
    im <= k1[0] + k1[1] + k2[0] + k2[1];
  end
endmodule
