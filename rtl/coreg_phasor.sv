// Phasor lookup for the deramp phase on port 0 and the reramp phase on port 1.
// The macro holds the first quadrant, addressed by the low nine phase bits,
// and the two top bits, delayed to meet the read data, select how the word
// is unfolded. Port 0 also serves the table access, which only comes while
// the datapath is idle, so it never meets a deramp read.
module coreg_phasor
  import coreg_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_mode,

  input  logic [PHASE_BITS-1:0] wr_phase,
  input  logic                  wr_phase_valid,
  input  logic [PHASE_BITS-1:0] rd_phase,
  input  logic                  rd_phase_valid,

  input  logic                  acc_en,
  input  logic                  acc_write,
  input  logic [8:0]            acc_addr,
  input  logic [31:0]           acc_wdata,
  input  logic [3:0]            acc_mask,
  output logic [31:0]           acc_rdata,

  output logic signed [15:0]    deramp_cos,
  output logic signed [15:0]    deramp_sin,
  output logic signed [15:0]    reramp_cos,
  output logic signed [15:0]    reramp_sin
);

  // Returns {sin, cos} of a table word {S, C} turned by a quadrant
  function automatic logic [31:0] unfold(input logic [1:0] quadrant, input logic [31:0] word);
    logic [15:0] cosine;
    logic [15:0] sine;
    cosine = word[15:0];
    sine = word[31:16];
    case (quadrant)
      2'd0: unfold = {sine, cosine};
      2'd1: unfold = {cosine, -sine};
      2'd2: unfold = {-sine, -cosine};
      default: unfold = {-cosine, sine};
    endcase
  endfunction

  logic [8:0]  p0_addr;
  logic [31:0] deramp_word;
  logic [31:0] reramp_word;

  assign p0_addr = acc_en ? acc_addr : wr_phase[8:0];

  coreg_sram_512x32 u_phasor (
    .clk(clk),
    .scan_mode(scan_mode),
    .p0_en(acc_en | wr_phase_valid),
    .p0_write(acc_en & acc_write),
    .p0_mask(acc_mask),
    .p0_addr(p0_addr),
    .p0_wdata(acc_wdata),
    .p0_rdata(deramp_word),
    .p1_en(rd_phase_valid),
    .p1_addr(rd_phase[8:0]),
    .p1_rdata(reramp_word)
  );

  assign acc_rdata = deramp_word;

  // Quadrants delayed to cycle 8
  logic [1:0] deramp_quadrant [6:8];
  logic [1:0] reramp_quadrant [6:8];

  always_ff @(posedge clk) begin
    deramp_quadrant[6] <= wr_phase[10:9];
    deramp_quadrant[7] <= deramp_quadrant[6];
    deramp_quadrant[8] <= deramp_quadrant[7];
    reramp_quadrant[6] <= rd_phase[10:9];
    reramp_quadrant[7] <= reramp_quadrant[6];
    reramp_quadrant[8] <= reramp_quadrant[7];
  end

  // Unfold in cycle 8
  always_ff @(posedge clk) begin
    {deramp_sin, deramp_cos} <= unfold(deramp_quadrant[8], deramp_word);
    {reramp_sin, reramp_cos} <= unfold(reramp_quadrant[8], reramp_word);
  end

endmodule
