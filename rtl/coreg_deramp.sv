// Deramp: each input sample is multiplied by the conjugate of the phasor at
// its write phase, rounded and saturated to 16 bits, and written into the line
// buffer. The phasor arrives nine cycles after the beat, so the sample, bin
// and slot are delayed to meet it. The phasor is split into a signed high and
// an unsigned low byte, so the partial products and their sum fall in
// separate cycles.
module coreg_deramp
  import coreg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     wr_beat,
  input  logic [7:0]               wr_bin,
  input  logic [$clog2(SLOTS)-1:0] wr_slot,
  input  logic [31:0]              wr_data,
  input  logic signed [15:0]       phasor_cos,
  input  logic signed [15:0]       phasor_sin,

  output logic                     lb_write,
  output logic [$clog2(SLOTS)-1:0] lb_write_slot,
  output logic [7:0]               lb_write_bin,
  output logic [31:0]              lb_write_data,
  output logic                     sat_event
);


  // Beat valid, delayed to cycle 12
  logic [12:1] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= {beat[11:1], wr_beat};
    end
  end

  // Sample delayed to cycle 9, slot and bin to cycle 12
  complex_t                 sample [1:9];
  logic [SLOT_BITS+7:0]     address [1:12];

  always_ff @(posedge clk) begin
    sample[1] <= wr_data;
    address[1] <= {wr_slot, wr_bin};
    for (int k = 2; k <= 9; k++) begin
      sample[k] <= sample[k-1];
    end
    for (int k = 2; k <= 12; k++) begin
      address[k] <= address[k-1];
    end
  end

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
  logic signed [23:0] re_cos_high;
  logic signed [23:0] re_cos_low;
  logic signed [23:0] re_sin_high;
  logic signed [23:0] re_sin_low;
  logic signed [23:0] im_cos_high;
  logic signed [23:0] im_cos_low;
  logic signed [23:0] im_sin_high;
  logic signed [23:0] im_sin_low;

  always_ff @(posedge clk) begin
    re_cos_high <= sample[9].re * cos_high;
    re_cos_low <= sample[9].re * cos_low;
    re_sin_high <= sample[9].re * sin_high;
    re_sin_low <= sample[9].re * sin_low;
    im_cos_high <= sample[9].im * cos_high;
    im_cos_low <= sample[9].im * cos_low;
    im_sin_high <= sample[9].im * sin_high;
    im_sin_low <= sample[9].im * sin_low;
  end

  // Sums with the rounding constant in cycle 10
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 19'((((34'(re_cos_high) + 34'(im_sin_high)) <<< 8)
                   + 34'(re_cos_low) + 34'(im_sin_low) + 34'sd16384) >>> 15);
    sum_im <= 19'((((34'(im_cos_high) - 34'(re_sin_high)) <<< 8)
                   + 34'(im_cos_low) - 34'(re_sin_low) + 34'sd16384) >>> 15);
  end

  // Saturation in cycle 11
  logic        over_re;
  logic        over_im;
  logic [15:0] out_re;
  logic [15:0] out_im;

  assign over_re = (sum_re[18:15] != 4'b0000) && (sum_re[18:15] != 4'b1111);
  assign over_im = (sum_im[18:15] != 4'b0000) && (sum_im[18:15] != 4'b1111);
  assign out_re = over_re ? {sum_re[18], {15{~sum_re[18]}}} : sum_re[15:0];
  assign out_im = over_im ? {sum_im[18], {15{~sum_im[18]}}} : sum_im[15:0];

  // Line-buffer write request, valid in cycle 12
  always_ff @(posedge clk) begin
    lb_write_data <= {out_im, out_re};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= beat[11] & (over_re | over_im);
    end
  end

  assign lb_write = beat[12];
  assign lb_write_slot = address[12][SLOT_BITS+7:8];
  assign lb_write_bin = address[12][7:0];

endmodule
