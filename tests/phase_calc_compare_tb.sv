// The grade's phase calculator against release 1.1's, cycle by cycle
module phase_calc_compare_tb;
  import coreg_pkg::*;

  localparam int CYCLES = 300000;

  logic clk = 1'b0;
  logic [31:0] u;
  logic [29:0] rate;
  logic [PHASE_BITS-1:0] phase_gold;
  logic [PHASE_BITS-1:0] phase_grade;
  int mismatches = 0;

  coreg_phase_calc_gold u_gold (.clk(clk), .u(u), .rate(rate), .phase(phase_gold));
  coreg_phase_calc u_grade (.clk(clk), .u(u), .rate(rate), .phase(phase_grade));

  // Random operands, with runs at the ends of both ranges
  function automatic logic [31:0] operand(input int cycle, input int bits);
    logic [31:0] value = $urandom;
    case (cycle % 8)
      1: value = '1;
      2: value = 32'(1) << (bits - 1);
      3: value = (32'(1) << (bits - 1)) - 1;
      4: value = value & 32'hff;
      5: value = ~(value & 32'hff);
      default: ;
    endcase
    return value;
  endfunction

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      u = operand(cycle, 32);
      rate = 30'(operand(cycle / 8, 30));
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      // Both pipelines hold five stages of operands from before the first cycle
      if (cycle >= 6 && phase_gold !== phase_grade) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("mismatch at cycle %0d: release 1.1 %h, grade %h", cycle, phase_gold, phase_grade);
        end
      end
    end
    if (mismatches == 0) begin
      $display("COMPARE PASS: %0d cycles", CYCLES);
    end else begin
      $error("COMPARE FAIL: %0d of %0d cycles differ", mismatches, CYCLES);
    end
    $finish;
  end
endmodule
