// Register file and AXI4-Lite slave. We serve one access at a time, a write
// before a read when both are complete in the same cycle. A table access is
// handed to the core over the request and acknowledge toggles and answered
// when the acknowledge returns. The tile set is clocked only on its writes.
module coreg_regs
  import coreg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output tile_set_t   tile_set,
  output logic        commit_req,
  input  logic        commit_ack,
  input  logic        idle,
  input  logic        burst,
  input  logic [4:0]  sticky,
  output logic [4:0]  sticky_clear,

  output logic        tab_req,
  output logic        tab_write,
  output logic [1:0]  tab_target,
  output logic [8:0]  tab_addr,
  output logic [31:0] tab_wdata,
  output logic [3:0]  tab_mask,
  input  logic        tab_ack,
  input  logic        tab_error,
  input  logic [31:0] tab_rdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE_ACCEPT,
    S_READ_ACCEPT,
    S_EXECUTE,
    S_TABLE
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h4352, 8'h01, 8'(TAPS)};
  localparam logic [LINE_BITS-1:0] LINES_FLOOR = LINE_BITS'(MIN_LINES);

  // Word addresses
  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] STATUS_WORD = 14'h0001;
  localparam logic [13:0] STICKY_WORD = 14'h0002;
  localparam logic [13:0] COMMIT_WORD = 14'h0003;
  localparam logic [13:0] LINES_WORD = 14'h0004;
  localparam logic [13:0] CTRL_WORD = 14'h0005;

  state_t state;

  // Access held for execution and for the table request
  logic [15:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        is_write;

  // Tile set
  logic [LINE_BITS-1:0] lines;
  logic [LAG_BITS-1:0]  lag;
  logic                 last;
  poly_t [2:0]          seeds;

  logic pending;

  assign pending = commit_req ^ commit_ack;

  // Decode
  logic       id_hit;
  logic       status_hit;
  logic       sticky_hit;
  logic       commit_hit;
  logic       lines_hit;
  logic       ctrl_hit;
  logic       seed_hit;
  logic       set_hit;
  logic       table_hit;
  logic       known;
  logic [1:0] seed_poly;
  logic [1:0] seed_index;
  logic       seed_high;
  logic [SEED_BITS-1:0] seed_value;
  logic [31:0] seed_word;

  assign id_hit = address == ID_WORD;
  assign status_hit = address == STATUS_WORD;
  assign sticky_hit = address == STICKY_WORD;
  assign commit_hit = address == COMMIT_WORD;
  assign lines_hit = address == LINES_WORD;
  assign ctrl_hit = address == CTRL_WORD;
  assign seed_hit = (address[15:7] == '0) & (address[6:5] != 2'd0);
  assign set_hit = lines_hit | ctrl_hit | seed_hit;
  assign table_hit = (address[15:14] == 2'd0) & (address[13:12] != 2'd0) & ~address[11];
  assign known = id_hit | status_hit | sticky_hit | commit_hit | set_hit | table_hit;

  // Seed i of polynomial P: low word at 0x20 + 0x20 P + 8 i, high byte next
  assign seed_poly = address[6:5];  // 1 K, 2 T, 3 D
  assign seed_index = address[4:3];
  assign seed_high = address[2];

  always_comb begin
    case (seed_poly)
      2'd1: seed_value = seeds[0][seed_index];
      2'd2: seed_value = seeds[1][seed_index];
      2'd3: seed_value = seeds[2][seed_index];
      default: seed_value = '0;
    endcase
  end

  assign seed_word = seed_high ? 32'(seed_value[39:32]) : seed_value[31:0];

  // Byte strobes
  logic [31:0] strobe_mask;

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  // Execution
  logic execute;
  logic register_write;
  logic set_write;
  logic set_refused;
  logic commit_refused;
  logic table_refused;
  logic table_request;
  logic table_abort;
  logic table_done;

  assign execute = state == S_EXECUTE;
  assign register_write = execute & is_write & ~table_hit;
  assign set_write = register_write & set_hit & ~pending;
  assign set_refused = is_write & set_hit & pending;
  assign commit_refused = is_write & commit_hit & core_in_reset;
  assign table_refused = core_in_reset | ~idle;
  assign table_request = execute & table_hit & ~table_refused;
  assign table_abort = (state == S_TABLE) & core_in_reset;
  assign table_done = (state == S_TABLE) & ~core_in_reset & (tab_ack == tab_req);

  // Register read
  logic [31:0] read_value;

  always_comb begin
    if (id_hit) begin
      read_value = ID_VALUE;
    end else if (status_hit) begin
      read_value = {28'd0, core_in_reset, pending, burst, idle & ~core_in_reset};
    end else if (sticky_hit) begin
      read_value = {27'd0, sticky};
    end else if (commit_hit) begin
      read_value = {31'd0, pending};
    end else if (lines_hit) begin
      read_value = 32'(lines);
    end else if (ctrl_hit) begin
      read_value = {23'd0, last, 4'd0, lag};
    end else if (seed_hit) begin
      read_value = seed_word;
    end else begin
      read_value = '0;
    end
  end

  // Access sequence
  logic take_write;
  logic take_read;

  assign take_write = s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;
  assign take_read = s_axil_arvalid & ~s_axil_rvalid & ~take_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      is_write <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (take_write) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= S_WRITE_ACCEPT;
          end else if (take_read) begin
            s_axil_arready <= 1'b1;
            state <= S_READ_ACCEPT;
          end
        end

        S_WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          is_write <= 1'b1;
          state <= S_EXECUTE;
        end

        S_READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          is_write <= 1'b0;
          state <= S_EXECUTE;
        end

        S_EXECUTE: begin
          state <= table_request ? S_TABLE : S_IDLE;
        end

        S_TABLE: begin
          if (table_abort | table_done) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Both valids were seen before the ready, so the transfer happens now
  always_ff @(posedge clk) begin
    if (state == S_WRITE_ACCEPT) begin
      address <= s_axil_awaddr[15:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end else if (state == S_READ_ACCEPT) begin
      address <= s_axil_araddr[15:2];
    end
  end

  // Responses
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (execute & ~table_request) begin
      respond = 1'b1;
      if (table_hit) begin
        respond_error = 1'b1;
      end else begin
        respond_error = ~known | set_refused | commit_refused;
        respond_data = read_value;
      end
    end
    if (table_abort) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end
    if (table_done) begin
      respond = 1'b1;
      respond_error = tab_error;
      respond_data = tab_error ? '0 : tab_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (s_axil_bvalid & s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rvalid & s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
      if (respond & is_write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= respond_error ? SLVERR : OKAY;
      end
      if (respond & ~is_write) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= respond_error ? SLVERR : OKAY;
        s_axil_rdata <= respond_error ? '0 : respond_data;
      end
    end
  end

  // Commit, sticky clear and the table request
  logic commit_write;

  assign commit_write = register_write & commit_hit & write_strobe[0] & write_data[0] & ~pending & ~core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_clear <= '0;
    end else if (register_write & sticky_hit & write_strobe[0]) begin
      sticky_clear <= write_data[4:0];
    end else begin
      sticky_clear <= '0;
    end
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      commit_req <= 1'b0;
      tab_req <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_req <= ~commit_req;
      end
      if (table_request) begin
        tab_req <= ~tab_req;
      end
    end
  end

  assign tab_write = is_write;
  assign tab_target = address[13:12] - 2'd1;
  assign tab_addr = address[10:2];
  assign tab_wdata = write_data;
  assign tab_mask = write_strobe;

  // Tile set, behind its own clock gate
  logic set_clk;

  coreg_clock_gate u_gate_set (
    .clk(clk),
    .enable(set_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(set_clk)
  );

  logic [LINE_BITS-1:0] lines_merged;
  logic [LAG_BITS-1:0]  lag_merged;
  logic                 last_merged;
  logic [31:0]          seed_merged;

  assign lines_merged = (lines & ~strobe_mask[LINE_BITS-1:0]) | (write_data[LINE_BITS-1:0] & strobe_mask[LINE_BITS-1:0]);
  assign lag_merged = write_strobe[0] ? write_data[LAG_BITS-1:0] : lag;
  assign last_merged = write_strobe[1] ? write_data[8] : last;
  assign seed_merged = (seed_word & ~strobe_mask) | (write_data & strobe_mask);

  // The gate passes an edge only for a write to the set, so the address
  // alone selects the register
  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines <= LINES_FLOOR;
      lag <= '0;
      last <= 1'b0;
      seeds <= '0;
    end else begin
      if (lines_hit) begin
        lines <= (lines_merged < LINES_FLOOR) ? LINES_FLOOR : lines_merged;
      end
      if (ctrl_hit) begin
        lag <= lag_merged;
        last <= last_merged;
      end
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 4; i++) begin
          if (seed_hit & (seed_poly == 2'(p + 1)) & (seed_index == 2'(i))) begin
            if (seed_high) begin
              seeds[p][i][39:32] <= seed_merged[7:0];
            end else begin
              seeds[p][i][31:0] <= seed_merged;
            end
          end
        end
      end
    end
  end

  assign tile_set.lines = lines;
  assign tile_set.lag = lag;
  assign tile_set.last = last;
  assign tile_set.rate = seeds[0];
  assign tile_set.ref_time = seeds[1];
  assign tile_set.offset = seeds[2];

endmodule
