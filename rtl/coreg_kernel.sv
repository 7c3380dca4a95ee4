// Kernel: the sum over the taps of sample times coefficient, for the real and
// the imaginary part, rounded to 20 bits. Each coefficient is split into a
// signed high and an unsigned low half. The half products are registered,
// then merged in pairs of taps, then the pairs are summed and the result is
// rounded, one step a cycle.
module coreg_kernel
  import coreg_pkg::*;
(
  input  logic                            clk,
  input  complex_t [TAPS-1:0]             taps,
  input  logic [TAPS-1:0][COEF_BITS-1:0]  coefs,
  output logic signed [KERNEL_BITS-1:0]   kernel_re,
  output logic signed [KERNEL_BITS-1:0]   kernel_im
);

  localparam int LOW_BITS = COEF_BITS / 2;
  localparam int HALF_BITS = 16 + LOW_BITS;
  localparam int PRODUCT_BITS = 16 + COEF_BITS;
  localparam int PAIRS = TAPS / 2;
  localparam int PAIR_BITS = PRODUCT_BITS + 1;
  localparam int SUM_BITS = PRODUCT_BITS + 3;

  // Half products in cycle 5
  logic signed [HALF_BITS-1:0] re_high [TAPS];
  logic signed [HALF_BITS-1:0] re_low [TAPS];
  logic signed [HALF_BITS-1:0] im_high [TAPS];
  logic signed [HALF_BITS-1:0] im_low [TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      re_high[j] <= taps[j].re * $signed(coefs[j][COEF_BITS-1:LOW_BITS]);
      re_low[j] <= taps[j].re * $signed({1'b0, coefs[j][LOW_BITS-1:0]});
      im_high[j] <= taps[j].im * $signed(coefs[j][COEF_BITS-1:LOW_BITS]);
      im_low[j] <= taps[j].im * $signed({1'b0, coefs[j][LOW_BITS-1:0]});
    end
  end

  // Products completed and added in pairs of taps in cycle 6
  logic signed [PAIR_BITS-1:0] pair_re [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_im [PAIRS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_re[i] <= (PAIR_BITS'(re_high[2*i]) <<< LOW_BITS) + PAIR_BITS'(re_low[2*i])
                  + (PAIR_BITS'(re_high[2*i+1]) <<< LOW_BITS) + PAIR_BITS'(re_low[2*i+1]);
      pair_im[i] <= (PAIR_BITS'(im_high[2*i]) <<< LOW_BITS) + PAIR_BITS'(im_low[2*i])
                  + (PAIR_BITS'(im_high[2*i+1]) <<< LOW_BITS) + PAIR_BITS'(im_low[2*i+1]);
    end
  end

  // Sum of the pairs in cycle 7
  logic signed [SUM_BITS-1:0] total_re;
  logic signed [SUM_BITS-1:0] total_im;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int i = 0; i < PAIRS; i++) begin
      total_re = total_re + SUM_BITS'(pair_re[i]);
      total_im = total_im + SUM_BITS'(pair_im[i]);
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // Rounding off the Q1.10 fraction in cycle 8
  always_ff @(posedge clk) begin
    kernel_re <= KERNEL_BITS'((sum_re + SUM_BITS'(512)) >>> 10);
    kernel_im <= KERNEL_BITS'((sum_im + SUM_BITS'(512)) >>> 10);
  end

endmodule
