`timescale 1ns/1ps

// Scan shift through the eight chains of the coreg netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int FLUSH_BITS = 64;
  localparam int RANDOM_BITS = 1024;
  localparam int BITS = FLUSH_BITS + RANDOM_BITS;

  logic        core_clk;
  logic        cfg_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  // Shift mode, resets inactive, functional inputs idle
  coreg dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(16'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'h0),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(16'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the tester's period, in phase
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  int   length [CHAINS];
  logic pattern [CHAINS][BITS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   longest;
  int   failed;

  // Pattern of a chain: 0011 from a phase of its own, then a 16-bit LFSR
  // with a seed of its own, so that two chains crossed are told apart
  task automatic make_pattern(input int chain);
    logic [15:0] state;
    for (int i = 0; i < FLUSH_BITS; i++) begin
      pattern[chain][i] = ((i + chain) / 2) % 2 == 1;
    end
    state = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int i = FLUSH_BITS; i < BITS; i++) begin
      pattern[chain][i] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endtask

  initial begin
    scan_in = '0;
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $fatal(1, "scan shift");
      end
      longest = length[chain] > longest ? length[chain] : longest;
      make_pattern(chain);
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Bit n enters before edge n + 1 and reaches scan_out after edge n + length
    for (int edge_count = 0; edge_count < longest + BITS; edge_count++) begin
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count < BITS ? pattern[chain][edge_count] : 1'b0;
      end
      @(posedge core_clk);
      #(PERIOD_NS * 0.375);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_count + 1 - length[chain];
        if (bit_index >= 0 && bit_index < BITS && scan_out[chain] !== pattern[chain][bit_index]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = bit_index;
          end
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, %0d bits out as they went in", chain, length[chain], BITS);
      end else begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong, the first at bit %0d",
                 chain, length[chain], mismatches[chain], BITS, first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS: %0d bits a chain (%0d flush, %0d LFSR), all out in order", BITS, FLUSH_BITS, RANDOM_BITS);
      $finish;
    end
    $display("FAIL: %0d of %0d chains give back a wrong pattern", failed, CHAINS);
    $fatal(1, "scan shift");
  end

endmodule
