// One four-input NAND, which the qualified list bars
module top (input core_clk, input [3:0] a, output y);
  sky130_fd_sc_hd__nand4_1 bad (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(y));
endmodule
