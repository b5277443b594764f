module tb;
  logic clk = 0;
  logic [15:0] a, b; logic [11:0] c, d;
  logic signed [28:0] re0, im0, re1, im1, re2, im2, re3, im3, re4, im4, re5, im5, re6, im6, re7, im7;
  study_split4 u0 (.*, .re(re0), .im(im0));
  study_whole4 u1 (.*, .re(re1), .im(im1));
  study_split3 u2 (.*, .re(re2), .im(im2));
  study_whole3 u3 (.*, .re(re3), .im(im3));
  study_whole3_swap u4 (.*, .re(re4), .im(im4));
  study_whole3_recoded u5 (.*, .re(re5), .im(im5));
  study_whole3_csa u6 (.*, .re(re6), .im(im6));
  study_whole3_cs u7 (.*, .re(re7), .im(im7));
  always #1 clk = ~clk;
  longint exp_re [$], exp_im [$];
  int errors = 0;
  initial begin
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      a = $urandom; b = $urandom; c = $urandom; d = $urandom;
      if (n % 7 == 0) begin a = 16'h8000; b = 16'h8000; c = 12'h800; d = 12'h800; end
      exp_re.push_back(longint'(signed'(a)) * longint'(signed'(c)) - longint'(signed'(b)) * longint'(signed'(d)));
      exp_im.push_back(longint'(signed'(a)) * longint'(signed'(d)) + longint'(signed'(b)) * longint'(signed'(c)));
      if (n >= 3) begin
        longint r, i;
        r = exp_re.pop_front(); i = exp_im.pop_front();
        if (re0 != r || re1 != r || re2 != r || re3 != r || re4 != r || re5 != r || re6 != r || re7 != r ||
            im0 != i || im1 != i || im2 != i || im3 != i || im4 != i || im5 != i || im6 != i || im7 != i) begin
          errors++;
          if (errors < 5) $display("mismatch n=%0d exp %0d %0d got %0d %0d %0d %0d %0d %0d / %0d %0d %0d %0d %0d %0d", n, r, i, re0, re1, re2, re3, re4, re5, im0, im1, im2, im3, im4, im5);
        end
      end
    end
    $display("STUDY FORMS %s, %0d mismatches", errors ? "FAIL" : "PASS", errors);
    $finish;
  end
endmodule
