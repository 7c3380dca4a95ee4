`timescale 1ns/1ps

// Line-buffer read to m_axis latency of the coreg RTL, for one tile
module latency_tb;

  localparam real PERIOD_NS = 12.0;
  localparam int BINS = 256;
  localparam int TABLE_WORDS = 1536;
  localparam int SEED_WORDS = 24;
  localparam int MAX_SAMPLES = 8192;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam logic [15:0] COMMIT_ADDR = 16'h000C;
  localparam logic [15:0] LINES_ADDR = 16'h0010;
  localparam logic [15:0] CTRL_ADDR = 16'h0014;
  localparam logic [15:0] SEED_ADDR = 16'h0020;
  localparam logic [15:0] PHASOR_ADDR = 16'h1000;
  localparam logic [15:0] COEF0_ADDR = 16'h2000;
  localparam logic [15:0] COEF1_ADDR = 16'h3000;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_arready;
  logic [7:0]  scan_out;

  coreg dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(16'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Line-buffer macro pins
  localparam int MACROS = coreg_pkg::LB_MACROS;
  logic       port0_read [MACROS];
  logic       port1_read [MACROS];
  logic [8:0] port0_addr [MACROS];
  logic [8:0] port1_addr [MACROS];

  assign port0_read[0] = dut.u_line_buffer.u_lb0.u_sram.csb0 === 1'b0 && dut.u_line_buffer.u_lb0.u_sram.web0 === 1'b1;
  assign port0_read[1] = dut.u_line_buffer.u_lb1.u_sram.csb0 === 1'b0 && dut.u_line_buffer.u_lb1.u_sram.web0 === 1'b1;
  assign port0_read[2] = dut.u_line_buffer.u_lb2.u_sram.csb0 === 1'b0 && dut.u_line_buffer.u_lb2.u_sram.web0 === 1'b1;
  assign port1_read[0] = dut.u_line_buffer.u_lb0.u_sram.csb1 === 1'b0;
  assign port1_read[1] = dut.u_line_buffer.u_lb1.u_sram.csb1 === 1'b0;
  assign port1_read[2] = dut.u_line_buffer.u_lb2.u_sram.csb1 === 1'b0;
  assign port0_addr[0] = dut.u_line_buffer.u_lb0.u_sram.addr0;
  assign port0_addr[1] = dut.u_line_buffer.u_lb1.u_sram.addr0;
  assign port0_addr[2] = dut.u_line_buffer.u_lb2.u_sram.addr0;
  assign port1_addr[0] = dut.u_line_buffer.u_lb0.u_sram.addr1;
  assign port1_addr[1] = dut.u_line_buffer.u_lb1.u_sram.addr1;
  assign port1_addr[2] = dut.u_line_buffer.u_lb2.u_sram.addr1;
  // u_lb3 (TAPS of 6 or more) and u_lb4 (TAPS of 8) stand in generate blocks
  if (MACROS > 3) begin : g_lb3
    assign port0_read[3] = dut.u_line_buffer.lb3.u_lb3.u_sram.csb0 === 1'b0 && dut.u_line_buffer.lb3.u_lb3.u_sram.web0 === 1'b1;
    assign port1_read[3] = dut.u_line_buffer.lb3.u_lb3.u_sram.csb1 === 1'b0;
    assign port0_addr[3] = dut.u_line_buffer.lb3.u_lb3.u_sram.addr0;
    assign port1_addr[3] = dut.u_line_buffer.lb3.u_lb3.u_sram.addr1;
  end
  if (MACROS > 4) begin : g_lb4
    assign port0_read[4] = dut.u_line_buffer.lb4.u_lb4.u_sram.csb0 === 1'b0 && dut.u_line_buffer.lb4.u_lb4.u_sram.web0 === 1'b1;
    assign port1_read[4] = dut.u_line_buffer.lb4.u_lb4.u_sram.csb1 === 1'b0;
    assign port0_addr[4] = dut.u_line_buffer.lb4.u_lb4.u_sram.addr0;
    assign port1_addr[4] = dut.u_line_buffer.lb4.u_lb4.u_sram.addr1;
  end

  // Case data
  logic [31:0] case_info [0:7];
  logic [31:0] case_tables [0:TABLE_WORDS-1];
  logic [31:0] case_sets [0:31];
  logic [31:0] case_input [0:MAX_SAMPLES-1];
  logic [31:0] case_expect [0:MAX_SAMPLES-1];
  int          sample_count;

  // Measurement
  int cycle;
  int last_read [BINS];
  int reads;
  int split_reads;
  int outputs;
  int wrong_samples;
  int shortest;
  int longest;
  int extra_stages;
  int limit;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Everything is sampled mid-cycle, so a read and an output in the same
  // cycle see the same count. Every macro that reads in a cycle reads the
  // same bin.
  always @(negedge core_clk) begin
    int bin;
    int latency;
    bin = -1;
    for (int k = 0; k < MACROS; k++) begin
      if (port0_read[k]) begin
        split_reads += bin >= 0 && bin != int'(port0_addr[k][7:0]);
        bin = int'(port0_addr[k][7:0]);
      end
      if (port1_read[k]) begin
        split_reads += bin >= 0 && bin != int'(port1_addr[k][7:0]);
        bin = int'(port1_addr[k][7:0]);
      end
    end
    if (bin >= 0) begin
      last_read[bin] = cycle;
      reads++;
    end

    // With extra_stages the sample is taken as reaching m_axis that many
    // cycles later, as it would through more output registers
    if (m_axis_tvalid === 1'b1) begin
      latency = cycle + extra_stages - last_read[outputs % BINS] + 1;
      shortest = latency < shortest ? latency : shortest;
      longest = latency > longest ? latency : longest;
      if (outputs >= sample_count || m_axis_tdata !== case_expect[outputs]
          || m_axis_tlast !== (outputs % BINS == BINS - 1) || m_axis_tuser !== (outputs == 0)) begin
        if (wrong_samples < 5) begin
          $display("output %0d: %h last %b user %b, expected %h", outputs, m_axis_tdata, m_axis_tlast,
                   m_axis_tuser, case_expect[outputs]);
        end
        wrong_samples++;
      end
      outputs++;
    end
  end

  task automatic off_edge();
    #(PERIOD_NS / 8.0);
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data);
    int cycles;
    off_edge();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) begin
        off_edge();
        s_axil_awvalid = s_axil_awvalid && s_axil_awready !== 1'b1;
        s_axil_wvalid = s_axil_wvalid && s_axil_wready !== 1'b1;
      end
      if (s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== 2'b00) begin
          $display("FAIL: write to %h answered %b", addr, s_axil_bresp);
          $fatal(1, "latency");
        end
        break;
      end
      if (++cycles > 100) begin
        $display("FAIL: write to %h not answered", addr);
        $fatal(1, "latency");
      end
    end
    off_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  function automatic logic [15:0] table_address(input int word);
    logic [15:0] base;
    case (word / 512)
      0: base = PHASOR_ADDR;
      1: base = COEF0_ADDR;
      default: base = COEF1_ADDR;
    endcase
    return base + 16'(4 * (word % 512));
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("FAIL: %0d of %0d samples out after %0d cycles", outputs, sample_count, WATCHDOG_CYCLES);
    $fatal(1, "latency");
  end

  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/fullscale";
    end
    if (!$value$plusargs("extra_stages=%d", extra_stages)) begin
      extra_stages = 0;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 12;
    end
    for (int i = 0; i < 8; i++) begin
      case_info[i] = 'x;
    end
    $readmemh({folder, "/info.hex"}, case_info);
    $readmemh({folder, "/tables.hex"}, case_tables);
    $readmemh({folder, "/sets.hex"}, case_sets);
    $readmemh({folder, "/input.hex"}, case_input);
    $readmemh({folder, "/expect.hex"}, case_expect);
    sample_count = int'(case_sets[0] & 32'h7FF) * BINS;
    if ($isunknown(case_info[0]) || case_info[0] < 1 || sample_count < BINS || sample_count > MAX_SAMPLES) begin
      $display("FAIL: case %s unreadable or too large", folder);
      $fatal(1, "latency");
    end

    cycle = 0;
    reads = 0;
    split_reads = 0;
    outputs = 0;
    wrong_samples = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int r = 0; r < BINS; r++) begin
      last_read[r] = -1000000;
    end
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    off_edge();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);

    // Tables and the first tile's set, then the tile
    for (int i = 0; i < TABLE_WORDS; i++) begin
      axil_write(table_address(i), case_tables[i]);
    end
    axil_write(LINES_ADDR, case_sets[0]);
    axil_write(CTRL_ADDR, case_sets[1] | 32'h100);
    for (int k = 0; k < SEED_WORDS; k++) begin
      axil_write(16'(SEED_ADDR + 4 * k), case_sets[2 + k]);
    end
    axil_write(COMMIT_ADDR, 32'h1);

    for (int n = 0; n < sample_count; n++) begin
      off_edge();
      s_axis_tdata = case_input[n];
      s_axis_tlast = n % BINS == BINS - 1;
      s_axis_tuser = n == 0;
      s_axis_tvalid = 1'b1;
      do begin
        @(posedge core_clk);
      end while (s_axis_tready !== 1'b1);
    end
    off_edge();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;

    while (outputs < sample_count) begin
      @(posedge core_clk);
    end
    repeat (4 * BINS) @(posedge core_clk);

    $display("%0d samples out, %0d read cycles at the line-buffer pins, latency %0d to %0d cycles",
             outputs, reads, shortest, longest);
    if (outputs != sample_count || wrong_samples != 0 || split_reads != 0) begin
      $display("FAIL: %0d samples of %0d, %0d wrong, %0d read cycles with two bins", outputs, sample_count,
               wrong_samples, split_reads);
      $fatal(1, "latency");
    end
    if (longest > limit) begin
      $display("FAIL: %0d cycles (%0d to %0d over %0d samples), above %0d", longest, shortest, longest, outputs,
               limit);
      $fatal(1, "latency");
    end
    $display("PASS: %0d cycles (%0d to %0d over %0d samples)", longest, shortest, longest, outputs);
    $finish;
  end

endmodule
