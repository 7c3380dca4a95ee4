// Stream ingest and sequencer. We run the engine in line periods of 256
// beats and a 16-cycle gap, each period being an input line or a flush line,
// and decide in the middle of every gap what the next period writes and
// reads. A tile start is held at the port until its set is committed, and
// every beat that produces output waits for room in the output FIFO.
// s_axis_tvalid and m_axis_tready arrive late in the cycle, so everything
// that a beat or an output pop changes is worked out for each of their
// values, and the two ports only select.
module coreg_ingest
  import coreg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bridge_rst_n,
  input  logic                 cfg_rst_n,

  input  logic [31:0]          s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tuser,

  input  tile_set_t            tile_set,
  input  logic                 commit_req,
  output logic                 commit_ack,
  input  logic                 table_pending,
  input  logic                 fifo_pop,

  input  logic                 deramp_sat_event,
  input  logic                 reramp_sat_event,
  input  logic                 clamp_event,
  input  logic [4:0]           sticky_clear,
  output logic [4:0]           sticky,

  output logic                 idle,
  output logic                 burst,
  output logic                 dp_enable,

  output logic                 wr_copy,
  output logic                 wr_beat,
  output logic                 wr_first,
  output logic [7:0]           wr_bin,
  output logic [LINE_BITS-1:0] wr_line,
  output logic [SLOT_BITS-1:0] wr_slot,
  output logic [31:0]          wr_data,

  output logic                 rd_copy,
  output logic                 rd_beat,
  output logic                 rd_first,
  output logic                 rd_last,
  output logic                 rd_tile_first,
  output logic [7:0]           rd_bin,
  output logic [LINE_BITS-1:0] rd_line,
  output logic [SLOT_BITS-1:0] rd_slot,
  output logic [LINE_BITS-1:0] rd_lines,
  output logic [LAG_BITS-1:0]  rd_lag
);

  typedef enum logic [1:0] {
    S_START,
    S_PLAN,
    S_BEATS
  } state_t;

  typedef enum logic [1:0] {
    NEXT_LINE,
    NEXT_FIRST,
    NEXT_FLUSH
  } next_t;

  localparam logic [7:0] LAST_BIN = 8'(BINS - 1);
  localparam logic [3:0] GAP_START = 4'(GAP - 1);
  localparam logic [3:0] PLAN_POINT = 4'(GAP / 2);
  // The datapath clock must run until the last line-buffer write has reached
  // its macro, 14 cycles after the beat
  localparam logic [3:0] DRAIN_START = 4'd15;
  localparam logic [4:0] CREDITS = 5'(FIFO_DEPTH);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  state_t state;
  next_t  next_period;

  // Running period
  logic                 period_flush;
  logic                 period_reads;
  logic                 flush_ready;
  logic [7:0]           bin;
  logic [SLOT_BITS-1:0] slot;
  logic [LINE_BITS-1:0] write_line;
  logic [LINE_BITS-1:0] read_line;
  logic [3:0]           gap_count;

  // Write context
  logic [LINE_BITS-1:0] write_lines;
  logic [LAG_BITS-1:0]  write_lag;
  logic                 write_last;

  // Flush periods still to run
  logic [LAG_BITS-1:0]  flush_count;
  logic                 flush_ends_burst;

  // Output credit and write drain
  logic [4:0]           credit;
  logic [4:0]           credit_next;
  logic [3:0]           drain_count;
  logic [3:0]           drain_next;

  // Beat qualifiers
  logic                 pending;
  logic                 transfer;
  logic                 discard;
  logic                 input_beat;
  logic                 beat;
  logic                 read_beat;
  logic [7:0]           beat_bin;
  logic                 period_done;
  logic                 ready_next;
  logic                 tlast_wrong;
  logic                 tuser_stray;
  logic                 framing;

  assign pending = commit_req ^ commit_ack;
  assign transfer = s_axis_tvalid & s_axis_tready;
  assign discard = transfer & (state == S_START);
  assign input_beat = transfer & (state == S_BEATS);
  assign beat = input_beat | flush_ready;
  assign read_beat = beat & period_reads;
  assign beat_bin = bin + 8'd1;

  // Both outcomes of s_axis_tvalid
  logic       beats_armed;
  logic       last_bin_next;
  logic [1:0] beat_if;
  logic [1:0] read_beat_if;
  logic [1:0] done_if;

  assign beats_armed = s_axis_tready & (state == S_BEATS);
  assign last_bin_next = beat_bin == LAST_BIN;
  assign beat_if = {beats_armed | flush_ready, flush_ready};
  assign read_beat_if = beat_if & {2{period_reads}};
  assign done_if = beat_if & {2{last_bin_next}};
  assign period_done = s_axis_tvalid ? done_if[1] : done_if[0];

  // The engine counts bins itself, so a wrong tlast or a stray tuser is only flagged
  assign tlast_wrong = s_axis_tlast != (beat_bin == LAST_BIN);
  assign tuser_stray = s_axis_tuser & ((beat_bin != 8'd0) | (write_line != '0));
  assign framing = input_beat & (tlast_wrong | tuser_stray);

  // Tile start
  logic tile_start;
  logic tile_start_armed;
  logic lag_drop;

  assign tile_start_armed = (state == S_START) & ~s_axis_tready & s_axis_tuser & pending & ~table_pending;
  assign tile_start = s_axis_tvalid & tile_start_armed;
  assign lag_drop = burst & (write_lag > tile_set.lag);

  // Period plan, taken in mid-gap so that the copies and the new line numbers
  // stay clear of the pipelines of both neighbouring beats
  logic                 plan;
  logic                 plan_input;
  logic [LINE_BITS-1:0] plan_line;
  logic                 read_continues;
  logic                 read_starts;

  assign plan = (state == S_PLAN) & (gap_count <= PLAN_POINT);
  assign plan_input = next_period != NEXT_FLUSH;
  assign plan_line = (next_period == NEXT_FIRST) ? '0 : write_line + 1'b1;
  assign read_continues = period_reads & (read_line != rd_lines - 1'b1);
  assign read_starts = plan_input & (plan_line == LINE_BITS'(write_lag));

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_START;
      next_period <= NEXT_FIRST;
      flush_count <= '0;
      flush_ends_burst <= 1'b0;
      burst <= 1'b0;
    end else begin
      case (state)
        S_START: begin
          if (tile_start) begin
            state <= S_PLAN;
            burst <= 1'b1;
            if (lag_drop) begin
              next_period <= NEXT_FLUSH;
              flush_count <= write_lag - tile_set.lag;
              flush_ends_burst <= 1'b0;
            end else begin
              next_period <= NEXT_FIRST;
            end
          end
        end

        S_PLAN: begin
          if (plan) begin
            state <= S_BEATS;
          end
        end

        S_BEATS: begin
          if (period_done) begin
            if (period_flush) begin
              flush_count <= flush_count - 1'b1;
              if (flush_count != 1) begin
                next_period <= NEXT_FLUSH;
                state <= S_PLAN;
              end else if (flush_ends_burst) begin
                burst <= 1'b0;
                state <= S_START;
              end else begin
                next_period <= NEXT_FIRST;
                state <= S_PLAN;
              end
            end else if (write_line != write_lines - 1'b1) begin
              next_period <= NEXT_LINE;
              state <= S_PLAN;
            end else if (write_last & (write_lag != '0)) begin
              next_period <= NEXT_FLUSH;
              flush_count <= write_lag;
              flush_ends_burst <= 1'b1;
              state <= S_PLAN;
            end else begin
              burst <= ~write_last;
              state <= S_START;
            end
          end
        end

        default: begin
          state <= S_START;
        end
      endcase
    end
  end

  // Write context and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lines <= LINE_BITS'(MIN_LINES);
      write_lag <= '0;
      write_last <= 1'b0;
      wr_copy <= 1'b0;
    end else begin
      wr_copy <= tile_start;
      if (tile_start) begin
        write_lines <= tile_set.lines;
        write_lag <= tile_set.lag;
        write_last <= tile_set.last;
      end
    end
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      commit_ack <= 1'b0;
    end else if (tile_start) begin
      commit_ack <= ~commit_ack;
    end
  end

  // Period setup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      period_flush <= 1'b0;
      period_reads <= 1'b0;
      write_line <= '0;
      read_line <= '0;
      rd_copy <= 1'b0;
    end else begin
      rd_copy <= plan & ~read_continues & read_starts;
      if (plan) begin
        slot <= (slot == LAST_SLOT) ? '0 : slot + 1'b1;
        period_flush <= ~plan_input;
        period_reads <= read_continues | read_starts;
        if (plan_input) begin
          write_line <= plan_line;
        end
        if (read_continues) begin
          read_line <= read_line + 1'b1;
        end else if (read_starts) begin
          read_line <= '0;
        end
      end
    end
  end

  // Read context, taken with the phase generator's copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_lines <= LINE_BITS'(MIN_LINES);
      rd_lag <= '0;
    end else if (rd_copy) begin
      rd_lines <= write_lines;
      rd_lag <= write_lag;
    end
  end

  // Gap, ready and flush steps
  logic [4:0] credit_if [2][2];
  logic       ready_if [2][2];

  for (genvar valid = 0; valid < 2; valid++) begin : g_valid
    for (genvar pop = 0; pop < 2; pop++) begin : g_pop
      assign credit_if[valid][pop] = credit + 5'(read_beat_if[valid]) - 5'(pop);
      assign ready_if[valid][pop] = (state == S_BEATS) & ~done_if[valid] & (gap_count == '0) &
                                    (~period_reads | (credit_if[valid][pop] < CREDITS));
    end
  end

  assign credit_next = s_axis_tvalid ? credit_if[1][fifo_pop] : credit_if[0][fifo_pop];
  assign ready_next = s_axis_tvalid ? ready_if[1][fifo_pop] : ready_if[0][fifo_pop];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
      s_axis_tready <= 1'b0;
      flush_ready <= 1'b0;
    end else begin
      if (period_done) begin
        gap_count <= GAP_START;
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
      end

      // Outside a tile, a sample without tuser gets one ready cycle and is dropped
      if (state == S_START) begin
        s_axis_tready <= ~s_axis_tready & s_axis_tvalid & ~s_axis_tuser;
      end else begin
        s_axis_tready <= ready_next & ~period_flush;
      end
      flush_ready <= ready_next & period_flush;
    end
  end

  // Beat outputs
  logic beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_beat <= 1'b0;
      rd_beat <= 1'b0;
      bin <= LAST_BIN;
      beat_first <= 1'b0;
      rd_last <= 1'b0;
      rd_tile_first <= 1'b0;
    end else begin
      wr_beat <= input_beat;
      rd_beat <= read_beat;
      if (beat) begin
        bin <= beat_bin;
        beat_first <= beat_bin == 8'd0;
        rd_last <= beat_bin == LAST_BIN;
        rd_tile_first <= (beat_bin == 8'd0) & (read_line == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= s_axis_tdata;
  end

  assign wr_first = beat_first;
  assign wr_bin = bin;
  assign wr_line = write_line;
  assign wr_slot = slot;
  assign rd_first = beat_first;
  assign rd_bin = bin;
  assign rd_line = read_line;
  assign rd_slot = slot;

  // Credit, drain and idle
  logic [3:0] drain_down;
  logic [1:0] idle_if [2];

  assign drain_down = (drain_count != '0) ? drain_count - 1'b1 : '0;
  assign drain_next = (s_axis_tvalid & beats_armed) ? DRAIN_START : drain_down;

  for (genvar pop = 0; pop < 2; pop++) begin : g_idle
    assign idle_if[0][pop] = ~burst & (credit_if[0][pop] == '0) & (drain_down == '0);
    assign idle_if[1][pop] = ~burst & ~tile_start_armed & ~beats_armed & (credit_if[1][pop] == '0) & (drain_down == '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      drain_count <= '0;
      idle <= 1'b1;
    end else begin
      credit <= credit_next;
      drain_count <= drain_next;
      idle <= s_axis_tvalid ? idle_if[1][fifo_pop] : idle_if[0][fifo_pop];
    end
  end

  assign dp_enable = ~idle | pending;

  // Sticky status. A clear pulse lasts two of our cycles and is applied in
  // the first only, so an event in the second is kept.
  logic [4:0] sticky_set;
  logic [4:0] clear_seen;
  logic [4:0] clear_now;

  assign sticky_set = {discard, framing, clamp_event, reramp_sat_event, deramp_sat_event};
  assign clear_now = sticky_clear & ~clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      clear_seen <= '0;
    end else begin
      clear_seen <= sticky_clear;
      if (!cfg_rst_n) begin
        sticky <= '0;
      end else begin
        sticky <= (sticky & ~clear_now) | sticky_set;
      end
    end
  end

endmodule
