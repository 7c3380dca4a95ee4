// Reramp: the kernel result times the phasor at the output phase, left
// unrounded for the output stage. The phasor is split into a signed high and
// an unsigned low byte, so the cycle of the partial products and the cycle of
// their sum each hold about half of a 20 by 16 multiply.
module coreg_reramp
  import coreg_pkg::*;
(
  input  logic                          clk,
  input  logic signed [KERNEL_BITS-1:0] kernel_re,
  input  logic signed [KERNEL_BITS-1:0] kernel_im,
  input  logic signed [15:0]            phasor_cos,
  input  logic signed [15:0]            phasor_sin,
  output logic signed [36:0]            reramp_re,
  output logic signed [36:0]            reramp_im
);

  localparam int HALF_BITS = KERNEL_BITS + 8;

  // Phasor halves
  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] sin_low;

  assign cos_high = phasor_cos[15:8];
  assign cos_low = {1'b0, phasor_cos[7:0]};
  assign sin_high = phasor_sin[15:8];
  assign sin_low = {1'b0, phasor_sin[7:0]};

  // Partial products in cycle 9
  logic signed [HALF_BITS-1:0] re_cos_high;
  logic signed [HALF_BITS-1:0] re_cos_low;
  logic signed [HALF_BITS-1:0] re_sin_high;
  logic signed [HALF_BITS-1:0] re_sin_low;
  logic signed [HALF_BITS-1:0] im_cos_high;
  logic signed [HALF_BITS-1:0] im_cos_low;
  logic signed [HALF_BITS-1:0] im_sin_high;
  logic signed [HALF_BITS-1:0] im_sin_low;

  always_ff @(posedge clk) begin
    re_cos_high <= kernel_re * cos_high;
    re_cos_low <= kernel_re * cos_low;
    re_sin_high <= kernel_re * sin_high;
    re_sin_low <= kernel_re * sin_low;
    im_cos_high <= kernel_im * cos_high;
    im_cos_low <= kernel_im * cos_low;
    im_sin_high <= kernel_im * sin_high;
    im_sin_low <= kernel_im * sin_low;
  end

  // Sums in cycle 10
  always_ff @(posedge clk) begin
    reramp_re <= ((37'(re_cos_high) - 37'(im_sin_high)) <<< 8) + 37'(re_cos_low) - 37'(im_sin_low);
    reramp_im <= ((37'(re_sin_high) + 37'(im_cos_high)) <<< 8) + 37'(re_sin_low) + 37'(im_cos_low);
  end

endmodule
