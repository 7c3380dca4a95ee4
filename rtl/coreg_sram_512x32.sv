// One 512x32 macro with port 0 read-write and port 1 read-only. Requests are
// registered here, at the macro pins, and read data is captured beside the
// macro, so a read presented in cycle t returns its word in cycle t+3.
module coreg_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_csb;
  logic        p0_web;
  logic [3:0]  p0_wmask;
  logic [8:0]  p0_addr_q;
  logic [31:0] p0_din;
  logic [31:0] p0_dout;
  logic        p1_csb;
  logic [8:0]  p1_addr_q;
  logic [31:0] p1_dout;

  // Pin registers
  always_ff @(posedge clk) begin
    p0_csb <= ~p0_en;
    p0_web <= ~p0_write;
    p0_wmask <= p0_mask;
    p0_addr_q <= p0_addr;
    p0_din <= p0_wdata;
    p1_csb <= ~p1_en;
    p1_addr_q <= p1_addr;
  end

  // Scan shift must never write or read the array
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(p0_csb | scan_mode),
    .web0(p0_web),
    .wmask0(p0_wmask),
    .addr0(p0_addr_q),
    .din0(p0_din),
    .dout0(p0_dout),
    .clk1(clk),
    .csb1(p1_csb | scan_mode),
    .addr1(p1_addr_q),
    .dout1(p1_dout)
  );

  // Read data capture
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
    p1_rdata <= p1_dout;
  end

endmodule
