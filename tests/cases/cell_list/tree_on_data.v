// A clock-tree-only buffer on a data net
module top (input core_clk, input d, output y);
  sky130_fd_sc_hd__clkbuf_16 strong (.A(d), .X(y));
endmodule
