`timescale 1ns/1ps

// Control outputs of the coreg netlist after the shortest resets, from an unknown start
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 12.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] LINES_ADDR = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4352_0106;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        s_axis_tready;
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
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [7:0]  scan_out;

  // Functional mode with the scan ports at 0 and both streams idle
  coreg dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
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
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // cfg_clk rises with every other core_clk edge
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Watched outputs
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp"};

  logic [1:0] values [OUTPUTS];
  assign values[0] = {1'b0, s_axis_tready};
  assign values[1] = {1'b0, m_axis_tvalid};
  assign values[2] = {1'b0, m_axis_tlast};
  assign values[3] = {1'b0, m_axis_tuser};
  assign values[4] = {1'b0, s_axil_awready};
  assign values[5] = {1'b0, s_axil_wready};
  assign values[6] = {1'b0, s_axil_bvalid};
  assign values[7] = {1'b0, s_axil_arready};
  assign values[8] = {1'b0, s_axil_rvalid};
  assign values[9] = s_axil_bresp;
  assign values[10] = s_axil_rresp;

  bit  watching;
  int  samples;
  int  unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int  errors;
  string unknown_names;

  // Each half of a core_clk cycle, away from the edges
  always begin
    #(CORE_PERIOD_NS / 4.0);
    if (watching) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
    #(CORE_PERIOD_NS / 4.0);
  end

  task automatic off_edge();
    #(CORE_PERIOD_NS / 8.0);
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    off_edge();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    data = 'x;
    resp = 'x;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arready === 1'b1) begin
        off_edge();
        s_axil_arvalid = 1'b0;
      end
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
      if (++cycles > 50) begin
        break;
      end
    end
    off_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int cycles;
    off_edge();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    cycles = 0;
    resp = 'x;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) begin
        off_edge();
        s_axil_awvalid = s_axil_awvalid && s_axil_awready !== 1'b1;
        s_axil_wvalid = s_axil_wvalid && s_axil_wready !== 1'b1;
      end
      if (s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        break;
      end
      if (++cycles > 50) begin
        break;
      end
    end
    off_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    errors = 0;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end

    // Each reset for exactly four cycles of its own clock
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        off_edge();
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        off_edge();
        cfg_rst_n = 1'b1;
      end
    join
    watching = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    // One read and one write, unless the netlist has no register file
    if (!$test$plusargs("idle")) begin
      axil_read(ID_ADDR, data, resp);
      if (data !== ID_VALUE || resp !== 2'b00) begin
        $display("read of ID returned %h response %b, expected %h OKAY", data, resp, ID_VALUE);
        errors++;
      end
      axil_write(LINES_ADDR, 32'd16, resp);
      if (resp !== 2'b00) begin
        $display("write of LINES answered %b, expected OKAY", resp);
        errors++;
      end
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown in %0d of %0d samples, the first at %0.1f ns", NAMES[i], unknown[i], samples,
                 first_unknown[i]);
        unknown_names = {unknown_names, unknown_names == "" ? "" : ", ", NAMES[i]};
      end
    end
    if (unknown_names != "") begin
      $display("FAIL: X on %s in %0d samples after the resets", unknown_names, samples);
      $fatal(1, "control outputs unknown");
    end
    if (errors != 0) begin
      $display("FAIL: no X in %0d samples, but the register bus answered wrongly", samples);
      $fatal(1, "control outputs unknown");
    end
    $display("PASS: no X on the %0d control outputs in %0d samples after the resets", OUTPUTS, samples);
    $finish;
  end

endmodule
