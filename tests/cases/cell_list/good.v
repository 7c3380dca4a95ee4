// Qualified cells only, with a clock-tree buffer on the clock
module leaf (input clk, input d, output q);
  sky130_fd_sc_hd__dfxtp_1 reg0 (.CLK(clk), .D(d), .Q(q));
endmodule

module top (input core_clk, input cfg_clk, input enable, input d, output q, output [1:0] r);
  wire root;
  wire gated;
  wire data;
  sky130_fd_sc_hd__clkbuf_16 clkbuf_0_core_clk (.A(core_clk), .X(root));
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(root), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sky130_fd_sc_hd__nand2_1 logic0 (.A(d), .B(enable), .Y(data));
  leaf u_leaf (.clk(gated), .d(data), .q(q));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (.clk0(root), .dout0(r));
endmodule
