// Output stage: the reramp result is rounded and saturated to 16 bits and
// written into a FIFO of FIFO_DEPTH samples whose head register drives
// m_axis. The head is one of the entries, and the others sit in a register
// array behind it. The ingest's credit keeps the samples in flight and in the
// FIFO within the depth, so there is no full check here.
module coreg_output
  import coreg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rd_beat,
  input  logic               rd_last,
  input  logic               rd_tile_first,
  input  logic signed [36:0] reramp_re,
  input  logic signed [36:0] reramp_im,

  output logic [31:0]        m_axis_tdata,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic               m_axis_tlast,
  output logic               m_axis_tuser,

  output logic               fifo_pop,
  output logic               sat_event
);

  localparam int STORE_DEPTH = FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  typedef struct packed {
    logic        user;
    logic        last;
    logic [31:0] data;
  } entry_t;

  // Beat valid, delayed to cycle 11
  logic [11:1] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= {beat[10:1], rd_beat};
    end
  end

  // Line and tile marks, delayed to cycle 11
  logic [1:0] marks [1:11];

  always_ff @(posedge clk) begin
    marks[1] <= {rd_tile_first, rd_last};
    for (int k = 2; k <= 11; k++) begin
      marks[k] <= marks[k-1];
    end
  end

  // Rounding and saturation in cycle 11
  logic signed [21:0] scaled_re;
  logic signed [21:0] scaled_im;
  logic               over_re;
  logic               over_im;
  logic [15:0]        out_re;
  logic [15:0]        out_im;
  entry_t             incoming;

  assign scaled_re = 22'((reramp_re + 37'sd16384) >>> 15);
  assign scaled_im = 22'((reramp_im + 37'sd16384) >>> 15);
  assign over_re = (scaled_re[21:15] != 7'h00) && (scaled_re[21:15] != 7'h7F);
  assign over_im = (scaled_im[21:15] != 7'h00) && (scaled_im[21:15] != 7'h7F);
  assign out_re = over_re ? {scaled_re[21], {15{~scaled_re[21]}}} : scaled_re[15:0];
  assign out_im = over_im ? {scaled_im[21], {15{~scaled_im[21]}}} : scaled_im[15:0];
  assign incoming = {marks[11], out_im, out_re};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= beat[11] & (over_re | over_im);
    end
  end

  // FIFO control
  logic                    push;
  logic                    store_empty;
  logic                    head_load;
  logic                    store_read;
  logic                    store_write;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  entry_t                  store [STORE_DEPTH];

  assign push = beat[11];
  assign fifo_pop = m_axis_tvalid & m_axis_tready;
  assign store_empty = count == '0;
  assign head_load = ~m_axis_tvalid | fifo_pop;
  assign store_read = head_load & ~store_empty;
  assign store_write = push & ~(head_load & store_empty);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    next = (pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_load) begin
        m_axis_tvalid <= push | ~store_empty;
      end
      if (store_read) begin
        read_pointer <= next(read_pointer);
      end
      if (store_write) begin
        write_pointer <= next(write_pointer);
      end
      if (store_write && !store_read) begin
        count <= count + 1'b1;
      end else if (store_read && !store_write) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store read, as a select that cannot run past the last entry
  entry_t oldest;

  always_comb begin
    oldest = '0;
    for (int k = 0; k < STORE_DEPTH; k++) begin
      if (read_pointer == POINTER_BITS'(k)) begin
        oldest = store[k];
      end
    end
  end

  // FIFO data
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= incoming;
    end
    if (store_read) begin
      m_axis_tdata <= oldest.data;
    end else if (head_load && push) begin
      m_axis_tdata <= incoming.data;
    end
  end

  // Head flags, with a reset so that no control output is unknown after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (store_read) begin
      m_axis_tuser <= oldest.user;
      m_axis_tlast <= oldest.last;
    end else if (head_load && push) begin
      m_axis_tuser <= incoming.user;
      m_axis_tlast <= incoming.last;
    end
  end

endmodule
