// Coefficient store: kernel row p sits in word p (taps 0, 1 and 4, 5) and
// word 256 + p (taps 2, 3 and 6, 7) of the two macros, so one beat reads the
// row on both ports of u_coef0 and on as many ports of u_coef1 as the kernel
// length needs. Port 0 of each macro also serves the table access, which only
// comes while the datapath is idle.
module coreg_coef_store
  import coreg_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_mode,

  input  logic                           rd_valid,
  input  logic [7:0]                     rd_row,

  input  logic                           acc_en,
  input  logic                           acc_write,
  input  logic [1:0]                     acc_target,
  input  logic [8:0]                     acc_addr,
  input  logic [31:0]                    acc_wdata,
  input  logic [3:0]                     acc_mask,
  output logic [31:0]                    acc_rdata0,
  output logic [31:0]                    acc_rdata1,

  output logic [TAPS-1:0][COEF_BITS-1:0] coefs
);

  // Ports of u_coef1 that the kernel reads
  localparam bit COEF1_P0_READ = TAPS > 4;
  localparam bit COEF1_P1_READ = TAPS > 6;

  logic        access0;
  logic        access1;
  logic [8:0]  addr0;
  logic [8:0]  addr1;
  logic [31:0] coef0_high;
  logic [31:0] coef1_high;

  assign access0 = acc_en & (acc_target == 2'd1);
  assign access1 = acc_en & (acc_target == 2'd2);
  assign addr0 = access0 ? acc_addr : {1'b0, rd_row};
  assign addr1 = access1 ? acc_addr : {1'b0, rd_row};

  coreg_sram_512x32 u_coef0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .p0_en(access0 | rd_valid),
    .p0_write(access0 & acc_write),
    .p0_mask(acc_mask),
    .p0_addr(addr0),
    .p0_wdata(acc_wdata),
    .p0_rdata(acc_rdata0),
    .p1_en(rd_valid),
    .p1_addr({1'b1, rd_row}),
    .p1_rdata(coef0_high)
  );

  coreg_sram_512x32 u_coef1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .p0_en(access1 | (rd_valid & COEF1_P0_READ)),
    .p0_write(access1 & acc_write),
    .p0_mask(acc_mask),
    .p0_addr(addr1),
    .p0_wdata(acc_wdata),
    .p0_rdata(acc_rdata1),
    .p1_en(rd_valid & COEF1_P1_READ),
    .p1_addr({1'b1, rd_row}),
    .p1_rdata(coef1_high)
  );

  // Row words in tap order, two taps a word
  logic [3:0][31:0] row;

  assign row = {coef1_high, acc_rdata1, coef0_high, acc_rdata0};

  // Coefficients captured in cycle 4
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      coefs[j] <= row[j/2][16*(j%2) +: COEF_BITS];
    end
  end

endmodule
