// Two-stage reset synchronizer that asserts and releases on the clock edge.
// Both clocks run free, so an asserted port reset reaches the output after
// two edges. In scan the port drives the reset directly.
module coreg_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  // A kit mux, so that synthesis adds no consensus term through which the
  // raw port would reach the resets while scan_mode is 0
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_port_n),
    .S(scan_mode),
    .X(rst_n)
  );

endmodule
