package coreg_pkg;

  // Kernel length, 4 to 8 in even steps
  localparam int TAPS = 6;

  // Line buffer
  localparam int SLOTS = TAPS + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LB_MACROS = SLOTS / 2;
  localparam int READS = TAPS + 1;
  localparam int BINS = 256;
  localparam int GAP = 16;

  // Output FIFO
  localparam int FIFO_DEPTH = 16;

  // Register set of one tile
  localparam int SEED_BITS = 40;
  localparam int LINE_BITS = 11;
  localparam int LAG_BITS = 4;
  localparam int MIN_LINES = 16;

  // Phase and offset
  localparam int PHASE_BITS = 11;
  localparam int COEF_BITS = 12;
  localparam int KERNEL_BITS = 20;

  typedef logic signed [15:0] sample_t;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } complex_t;

  // Seeds of one polynomial: value, first, second and third difference
  typedef logic signed [SEED_BITS-1:0] seed_t;
  typedef seed_t [3:0] poly_t;

  typedef struct packed {
    logic [LINE_BITS-1:0] lines;
    logic [LAG_BITS-1:0] lag;
    logic last;
    poly_t rate;
    poly_t ref_time;
    poly_t offset;
  } tile_set_t;

endpackage
