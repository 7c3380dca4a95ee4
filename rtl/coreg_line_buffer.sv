// Line buffer of SLOTS lines in SLOTS / 2 macros, with slot 2k at words 0-255
// of macro k and slot 2k+1 at words 256-511. A read beat reads every slot
// except the one that its period writes. The macro holding the write slot
// reads its other slot on port 1 and keeps port 0 for the writes, and each
// other macro reads one slot on each port. Writes trail the reads of their
// beat by eleven cycles, and the line gap lets the last write of a period
// reach its macro before the first read of the next period.
module coreg_line_buffer
  import coreg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  input  logic                     rd_beat,
  input  logic [7:0]               rd_bin,
  input  logic [$clog2(SLOTS)-1:0] rd_slot,

  input  logic                     lb_write,
  input  logic [$clog2(SLOTS)-1:0] lb_write_slot,
  input  logic [7:0]               lb_write_bin,
  input  logic [31:0]              lb_write_data,

  output complex_t [SLOTS-1:0]     slot_data
);


  // Read request in cycle 1
  logic                 read_beat;
  logic [7:0]           read_bin;
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat <= 1'b0;
    end else begin
      read_beat <= rd_beat;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= rd_bin;
    read_slot <= rd_slot;
  end

  // Port requests and read data by macro
  logic [LB_MACROS-1:0]       p0_en;
  logic [LB_MACROS-1:0]       p0_write;
  logic [LB_MACROS-1:0][8:0]  p0_addr;
  logic [LB_MACROS-1:0][8:0]  p1_addr;
  logic [LB_MACROS-1:0][31:0] p0_rdata;
  logic [LB_MACROS-1:0][31:0] p1_rdata;

  // Port 1 serves the even slot, in cycle 1 and delayed to cycle 4
  logic [LB_MACROS-1:0] even_on_p1;
  logic [LB_MACROS-1:0] even_on_p1_delay [2:4];

  for (genvar k = 0; k < LB_MACROS; k++) begin : gen_port
    localparam logic [SLOT_BITS-2:0] MACRO = (SLOT_BITS - 1)'(k);

    logic writes;
    logic holds_read_slot;

    assign writes = lb_write & (lb_write_slot[SLOT_BITS-1:1] == MACRO);
    assign holds_read_slot = read_slot[SLOT_BITS-1:1] == MACRO;
    assign even_on_p1[k] = holds_read_slot & read_slot[0];

    assign p0_en[k] = writes | (read_beat & ~holds_read_slot);
    assign p0_write[k] = writes;
    assign p0_addr[k] = writes ? {lb_write_slot[0], lb_write_bin} : {1'b0, read_bin};
    assign p1_addr[k] = {~even_on_p1[k], read_bin};

    assign slot_data[2*k] = even_on_p1_delay[4][k] ? p1_rdata[k] : p0_rdata[k];
    assign slot_data[2*k+1] = p1_rdata[k];
  end

  always_ff @(posedge clk) begin
    even_on_p1_delay[2] <= even_on_p1;
    even_on_p1_delay[3] <= even_on_p1_delay[2];
    even_on_p1_delay[4] <= even_on_p1_delay[3];
  end

  // Macros u_lb0 to u_lb2 are always present. u_lb3 (TAPS of 6 or more) and
  // u_lb4 (TAPS of 8) sit in the generate blocks lb3 and lb4.
  coreg_sram_512x32 u_lb0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .p0_en(p0_en[0]),
    .p0_write(p0_write[0]),
    .p0_mask(4'hF),
    .p0_addr(p0_addr[0]),
    .p0_wdata(lb_write_data),
    .p0_rdata(p0_rdata[0]),
    .p1_en(read_beat),
    .p1_addr(p1_addr[0]),
    .p1_rdata(p1_rdata[0])
  );

  coreg_sram_512x32 u_lb1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .p0_en(p0_en[1]),
    .p0_write(p0_write[1]),
    .p0_mask(4'hF),
    .p0_addr(p0_addr[1]),
    .p0_wdata(lb_write_data),
    .p0_rdata(p0_rdata[1]),
    .p1_en(read_beat),
    .p1_addr(p1_addr[1]),
    .p1_rdata(p1_rdata[1])
  );

  coreg_sram_512x32 u_lb2 (
    .clk(clk),
    .scan_mode(scan_mode),
    .p0_en(p0_en[2]),
    .p0_write(p0_write[2]),
    .p0_mask(4'hF),
    .p0_addr(p0_addr[2]),
    .p0_wdata(lb_write_data),
    .p0_rdata(p0_rdata[2]),
    .p1_en(read_beat),
    .p1_addr(p1_addr[2]),
    .p1_rdata(p1_rdata[2])
  );

  if (LB_MACROS > 3) begin : lb3
    coreg_sram_512x32 u_lb3 (
      .clk(clk),
      .scan_mode(scan_mode),
      .p0_en(p0_en[3]),
      .p0_write(p0_write[3]),
      .p0_mask(4'hF),
      .p0_addr(p0_addr[3]),
      .p0_wdata(lb_write_data),
      .p0_rdata(p0_rdata[3]),
      .p1_en(read_beat),
      .p1_addr(p1_addr[3]),
      .p1_rdata(p1_rdata[3])
    );
  end

  if (LB_MACROS > 4) begin : lb4
    coreg_sram_512x32 u_lb4 (
      .clk(clk),
      .scan_mode(scan_mode),
      .p0_en(p0_en[4]),
      .p0_write(p0_write[4]),
      .p0_mask(4'hF),
      .p0_addr(p0_addr[4]),
      .p0_wdata(lb_write_data),
      .p0_rdata(p0_rdata[4]),
      .p1_en(read_beat),
      .p1_addr(p1_addr[4]),
      .p1_rdata(p1_rdata[4])
    );
  end

endmodule
