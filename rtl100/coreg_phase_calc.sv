// Phase k u^2 / 2 of one side, from U and Kt presented in cycle 0 to the
// rounded 11-bit phase in cycle 5. The square and the product are each cut
// by operand halves, with the partial products registered between the two
// stages, and only the bits that reach the phase are kept. The cross term
// of the square and the low half of the product are cut once more, by
// bytes, and their parts are added in the next stage's sum.
module coreg_phase_calc
  import coreg_pkg::*;
(
  input  logic                  clk,
  input  logic [31:0]           u,
  input  logic [29:0]           rate,
  output logic [PHASE_BITS-1:0] phase
);

  // Cycle 1: U and Kt registered
  logic [31:0] u_reg;
  logic [3:1][29:0] rate_pipe;

  always_ff @(posedge clk) begin
    u_reg <= u;
    rate_pipe <= {rate_pipe[2:1], rate};
  end

  // Cycle 1: square of the halves, U = Uh 2^16 + Ul, the cross term by
  // bytes of Ul
  logic signed [15:0] u_high;
  logic signed [16:0] u_low;
  logic signed [8:0] u_byte0;
  logic signed [8:0] u_byte1;
  logic [31:0] low_square;
  logic [29:0] square_high;
  logic signed [23:0] cross_low;
  logic signed [23:0] cross_high;
  logic [14:0] square_low;

  assign u_high = u_reg[31:16];
  assign u_low = {1'b0, u_reg[15:0]};
  assign u_byte0 = {1'b0, u_reg[7:0]};
  assign u_byte1 = {1'b0, u_reg[15:8]};
  assign low_square = 32'(u_low) * 32'(u_low);

  // Bits 16:0 of Ul^2 meet no other term and are dropped
  always_ff @(posedge clk) begin
    square_high <= 30'(u_high) * 30'(u_high);
    cross_low <= u_high * u_byte0;
    cross_high <= u_high * u_byte1;
    square_low <= 15'(low_square >> 17);
  end

  // Cycle 2: Q = U^2 bits 61:32, summed at a scale of 2^17
  logic [44:0] square_sum;
  logic [29:0] square_reg;

  assign square_sum = {square_high, 15'd0} + 45'(cross_low) + (45'(cross_high) << 8) + 45'(square_low);

  always_ff @(posedge clk) begin
    square_reg <= 30'(square_sum >> 15);
  end

  // Cycle 3: Kt by the halves of Q, modulo 2^43, the low half by bytes
  logic signed [29:0] rate_signed;
  logic signed [8:0] square_byte0;
  logic signed [7:0] square_byte1;
  logic signed [15:0] square_high_half;
  logic signed [38:0] low_part;
  logic signed [37:0] middle_part;
  logic [27:0] high_product;
  logic [34:0] low_part_reg;
  logic [34:0] middle_part_reg;
  logic [27:0] high_product_reg;

  assign rate_signed = rate_pipe[3];
  assign square_byte0 = {1'b0, square_reg[7:0]};
  assign square_byte1 = {1'b0, square_reg[14:8]};
  assign square_high_half = {1'b0, square_reg[29:15]};
  assign low_part = rate_signed * square_byte0;
  assign middle_part = rate_signed * square_byte1;
  assign high_product = 28'(rate_signed) * 28'(square_high_half);

  // Both parts at a scale of 2^8. Bits 7:0 of the low part meet no other
  // term and are dropped.
  always_ff @(posedge clk) begin
    low_part_reg <= 35'(low_part >>> 8);
    middle_part_reg <= 35'(middle_part);
    high_product_reg <= high_product;
  end

  // Cycle 4: bits 42:15 of the low product, round at bit 31, keep bits 42:32
  logic [34:0] low_sum;
  logic [27:0] phase_sum;

  assign low_sum = low_part_reg + middle_part_reg;
  assign phase_sum = 28'(low_sum >> 7) + high_product_reg + 28'(1 << 16);

  always_ff @(posedge clk) begin
    phase <= PHASE_BITS'(phase_sum >> 17);
  end

endmodule
