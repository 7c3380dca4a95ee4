// Phase and offset generator. Each side evaluates its polynomials by forward
// differences on every beat and turns k and t_ref into the deramp or reramp
// phase five cycles later. The read side also places the kernel window from
// the offset, which gives the rotator select, the kernel row and the tap
// validity one cycle after the beat.
module coreg_phase_gen
  import coreg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  tile_set_t             tile_set,
  input  logic                  wr_copy,
  input  logic                  rd_copy,
  input  logic                  wr_beat,
  input  logic                  wr_first,
  input  logic [LINE_BITS-1:0]  wr_line,
  input  logic                  rd_beat,
  input  logic                  rd_first,
  input  logic [LINE_BITS-1:0]  rd_line,
  input  logic [LINE_BITS-1:0]  rd_lines,
  input  logic [LAG_BITS-1:0]   rd_lag,
  output logic [PHASE_BITS-1:0] wr_phase,
  output logic                  wr_phase_valid,
  output logic [PHASE_BITS-1:0] rd_phase,
  output logic                  rd_phase_valid,
  output logic                  rd_valid,
  output logic                  rd_sel,
  output logic [7:0]            rd_row,
  output logic [TAPS-1:0]       rd_tap_valid,
  output logic                  clamp_event
);

  // T above bit 35 never reaches U and is not kept
  localparam int TIME_BITS = 36;

  // Write and read contexts
  poly_t write_rate;
  logic [3:0][TIME_BITS-1:0] write_time;
  poly_t write_offset;
  poly_t read_rate;
  logic [3:0][TIME_BITS-1:0] read_time;
  poly_t read_offset;

  always_ff @(posedge clk) begin
    if (wr_copy) begin
      write_rate <= tile_set.rate;
      for (int i = 0; i < 4; i++) begin
        write_time[i] <= tile_set.ref_time[i][TIME_BITS-1:0];
      end
      write_offset <= tile_set.offset;
    end
    if (rd_copy) begin
      read_rate <= write_rate;
      read_time <= write_time;
      read_offset <= write_offset;
    end
  end

  // Write side: Kt = K >>> 10 and T >>> 4
  logic [SEED_BITS-1:10] write_rate_value;
  logic [TIME_BITS-1:4] write_time_value;
  logic [31:0] write_u;

  coreg_poly_eval #(
    .WIDTH(SEED_BITS),
    .LOW(10)
  ) u_write_rate (
    .clk(clk),
    .seeds(write_rate),
    .beat(wr_beat),
    .first(wr_first),
    .value(write_rate_value)
  );

  coreg_poly_eval #(
    .WIDTH(TIME_BITS),
    .LOW(4)
  ) u_write_time (
    .clk(clk),
    .seeds(write_time),
    .beat(wr_beat),
    .first(wr_first),
    .value(write_time_value)
  );

  assign write_u = 32'({wr_line, 20'd0}) - write_time_value;

  coreg_phase_calc u_write_phase (
    .clk(clk),
    .u(write_u),
    .rate(write_rate_value),
    .phase(wr_phase)
  );

  // Read side: Kt, T >>> 4 and D >>> 12
  logic [SEED_BITS-1:10] read_rate_value;
  logic [TIME_BITS-1:4] read_time_value;
  logic [SEED_BITS-1:12] read_offset_value;
  logic [31:0] read_u;

  coreg_poly_eval #(
    .WIDTH(SEED_BITS),
    .LOW(10)
  ) u_read_rate (
    .clk(clk),
    .seeds(read_rate),
    .beat(rd_beat),
    .first(rd_first),
    .value(read_rate_value)
  );

  coreg_poly_eval #(
    .WIDTH(TIME_BITS),
    .LOW(4)
  ) u_read_time (
    .clk(clk),
    .seeds(read_time),
    .beat(rd_beat),
    .first(rd_first),
    .value(read_time_value)
  );

  coreg_poly_eval #(
    .WIDTH(SEED_BITS),
    .LOW(12)
  ) u_read_offset (
    .clk(clk),
    .seeds(read_offset),
    .beat(rd_beat),
    .first(rd_first),
    .value(read_offset_value)
  );

  assign read_u = 32'({rd_line, 20'd0}) + 32'($signed(read_offset_value)) - read_time_value;

  coreg_phase_calc u_read_phase (
    .clk(clk),
    .u(read_u),
    .rate(read_rate_value),
    .phase(rd_phase)
  );

  // Kernel window, lo = L - TAPS/2 - 2
  logic signed [7:0] offset_floor;
  logic signed [9:0] window_position;
  logic below;
  logic above;
  logic select;
  logic [7:0] row;

  assign offset_floor = read_offset_value[39:32];
  assign window_position = 10'(offset_floor) - 10'(rd_lag) + 10'(TAPS / 2 + 2);
  assign below = window_position < 10'sd0;
  assign above = window_position > 10'sd1;
  assign select = !below && (above || window_position[0]);

  always_comb begin
    if (below) begin
      row = 8'd0;
    end else if (above) begin
      row = 8'd255;
    end else begin
      row = read_offset_value[31:24];
    end
  end

  // Line k of the TAPS + 1 read is inside the tile when
  // TAPS + 1 <= m + L + k < N + TAPS + 1
  logic [LINE_BITS:0] line_reach;
  logic [LINE_BITS:0] reach_limit;
  logic [TAPS:0] line_inside;

  assign line_reach = (LINE_BITS + 1)'(rd_line) + (LINE_BITS + 1)'(rd_lag);
  assign reach_limit = (LINE_BITS + 1)'(rd_lines) + (LINE_BITS + 1)'(TAPS + 1);

  for (genvar k = 0; k <= TAPS; k++) begin : g_inside
    logic [LINE_BITS:0] reach;

    assign reach = line_reach + (LINE_BITS + 1)'(k);
    assign line_inside[k] = (reach >= (LINE_BITS + 1)'(TAPS + 1)) && (reach < reach_limit);
  end

  // Select, row and taps in cycle 1
  always_ff @(posedge clk) begin
    rd_sel <= select;
    rd_row <= row;
    rd_tap_valid <= select ? line_inside[TAPS:1] : line_inside[TAPS-1:0];
  end

  // Valid bits
  logic [4:0] write_pipe;
  logic [4:0] read_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe <= '0;
      read_pipe <= '0;
      clamp_event <= 1'b0;
    end else begin
      write_pipe <= {write_pipe[3:0], wr_beat};
      read_pipe <= {read_pipe[3:0], rd_beat};
      clamp_event <= rd_beat && (below || above);
    end
  end

  assign wr_phase_valid = write_pipe[4];
  assign rd_valid = read_pipe[0];
  assign rd_phase_valid = read_pipe[4];

endmodule
