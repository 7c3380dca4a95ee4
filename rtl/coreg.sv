// TOPS burst deramp, azimuth resample and reramp engine. Slave SLC samples
// enter on s_axis, are deramped and written into an eight-line buffer, and
// every range bin is resampled in azimuth by a six-tap kernel and reramped
// at its new position before it leaves on m_axis. Firmware loads the
// polynomials and tables over s_axil in the cfg_clk domain.
module coreg (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // SLC input
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Resampled output
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // Register access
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

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import coreg_pkg::*;

  // Resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic bridge_rst_n;

  coreg_reset_sync u_core_rst (
    .clk(core_clk),
    .rst_port_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_sync_n)
  );

  coreg_reset_sync u_cfg_rst (
    .clk(cfg_clk),
    .rst_port_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n(cfg_rst_sync_n)
  );

  // The table bridge and the commit handshake reset with either domain
  assign bridge_rst_n = core_rst_sync_n & cfg_rst_sync_n;

  // Register file outputs
  tile_set_t   tile_set;
  logic        commit_req;
  logic        commit_ack;
  logic [4:0]  sticky;
  logic [4:0]  sticky_clear;
  logic        tab_req;
  logic        tab_write;
  logic [1:0]  tab_target;
  logic [8:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic [3:0]  tab_mask;
  logic        tab_ack;
  logic        tab_error;
  logic [31:0] tab_rdata;

  // Ingest outputs
  logic        idle;
  logic        burst;
  logic        dp_enable;
  logic        wr_copy;
  logic        wr_beat;
  logic        wr_first;
  logic [7:0]  wr_bin;
  logic [LINE_BITS-1:0] wr_line;
  logic [SLOT_BITS-1:0] wr_slot;
  logic [31:0] wr_data;
  logic        rd_copy;
  logic        rd_beat;
  logic        rd_first;
  logic        rd_last;
  logic        rd_tile_first;
  logic [7:0]  rd_bin;
  logic [LINE_BITS-1:0] rd_line;
  logic [SLOT_BITS-1:0] rd_slot;
  logic [LINE_BITS-1:0] rd_lines;
  logic [LAG_BITS-1:0]  rd_lag;

  // Phase generator outputs
  logic [PHASE_BITS-1:0] wr_phase;
  logic        wr_phase_valid;
  logic [PHASE_BITS-1:0] rd_phase;
  logic        rd_phase_valid;
  logic        rd_valid;
  logic        rd_sel;
  logic [7:0]  rd_row;
  logic [TAPS-1:0] rd_tap_valid;
  logic        clamp_event;

  // Table access inside the core
  logic        table_pending;
  logic        acc_en;
  logic        acc_write;
  logic [1:0]  acc_target;
  logic [8:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_mask;
  logic [31:0] phasor_acc_rdata;
  logic [31:0] coef0_acc_rdata;
  logic [31:0] coef1_acc_rdata;

  // Datapath
  logic signed [15:0] deramp_cos;
  logic signed [15:0] deramp_sin;
  logic signed [15:0] reramp_cos;
  logic signed [15:0] reramp_sin;
  logic        deramp_sat_event;
  logic        reramp_sat_event;
  logic        lb_write;
  logic [SLOT_BITS-1:0] lb_write_slot;
  logic [7:0]  lb_write_bin;
  logic [31:0] lb_write_data;
  complex_t [SLOTS-1:0] slot_data;
  complex_t [TAPS-1:0]  taps;
  logic [TAPS-1:0][COEF_BITS-1:0] coefs;
  logic signed [KERNEL_BITS-1:0] kernel_re;
  logic signed [KERNEL_BITS-1:0] kernel_im;
  logic signed [36:0] reramp_re;
  logic signed [36:0] reramp_im;
  logic        fifo_pop;

  // Clock gates
  logic dp_clk;
  logic table_clk;
  logic table_enable;

  assign table_enable = dp_enable | table_pending;

  coreg_clock_gate u_gate_dp (
    .clk(core_clk),
    .enable(dp_enable),
    .test_enable(scan_en),
    .gated_clk(dp_clk)
  );

  coreg_clock_gate u_gate_table (
    .clk(core_clk),
    .enable(table_enable),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  coreg_regs u_regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .bridge_rst_n(bridge_rst_n),
    .core_in_reset(~core_rst_sync_n),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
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
    .tile_set(tile_set),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .idle(idle),
    .burst(burst),
    .sticky(sticky),
    .sticky_clear(sticky_clear),
    .tab_req(tab_req),
    .tab_write(tab_write),
    .tab_target(tab_target),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_mask(tab_mask),
    .tab_ack(tab_ack),
    .tab_error(tab_error),
    .tab_rdata(tab_rdata)
  );

  coreg_ingest u_ingest (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bridge_rst_n(bridge_rst_n),
    .cfg_rst_n(cfg_rst_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .tile_set(tile_set),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .table_pending(table_pending),
    .fifo_pop(fifo_pop),
    .deramp_sat_event(deramp_sat_event),
    .reramp_sat_event(reramp_sat_event),
    .clamp_event(clamp_event),
    .sticky_clear(sticky_clear),
    .sticky(sticky),
    .idle(idle),
    .burst(burst),
    .dp_enable(dp_enable),
    .wr_copy(wr_copy),
    .wr_beat(wr_beat),
    .wr_first(wr_first),
    .wr_bin(wr_bin),
    .wr_line(wr_line),
    .wr_slot(wr_slot),
    .wr_data(wr_data),
    .rd_copy(rd_copy),
    .rd_beat(rd_beat),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_tile_first(rd_tile_first),
    .rd_bin(rd_bin),
    .rd_line(rd_line),
    .rd_slot(rd_slot),
    .rd_lines(rd_lines),
    .rd_lag(rd_lag)
  );

  coreg_phase_gen u_phase_gen (
    .clk(dp_clk),
    .rst_n(core_rst_sync_n),
    .tile_set(tile_set),
    .wr_copy(wr_copy),
    .rd_copy(rd_copy),
    .wr_beat(wr_beat),
    .wr_first(wr_first),
    .wr_line(wr_line),
    .rd_beat(rd_beat),
    .rd_first(rd_first),
    .rd_line(rd_line),
    .rd_lines(rd_lines),
    .rd_lag(rd_lag),
    .wr_phase(wr_phase),
    .wr_phase_valid(wr_phase_valid),
    .rd_phase(rd_phase),
    .rd_phase_valid(rd_phase_valid),
    .rd_valid(rd_valid),
    .rd_sel(rd_sel),
    .rd_row(rd_row),
    .rd_tap_valid(rd_tap_valid),
    .clamp_event(clamp_event)
  );

  coreg_table_port u_table_port (
    .clk(table_clk),
    .rst_n(bridge_rst_n),
    .idle(idle),
    .tab_req(tab_req),
    .tab_write(tab_write),
    .tab_target(tab_target),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_mask(tab_mask),
    .tab_ack(tab_ack),
    .tab_error(tab_error),
    .tab_rdata(tab_rdata),
    .table_pending(table_pending),
    .acc_en(acc_en),
    .acc_write(acc_write),
    .acc_target(acc_target),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_mask(acc_mask),
    .phasor_rdata(phasor_acc_rdata),
    .coef0_rdata(coef0_acc_rdata),
    .coef1_rdata(coef1_acc_rdata)
  );

  coreg_phasor u_phasor_lookup (
    .clk(table_clk),
    .scan_mode(scan_mode),
    .wr_phase(wr_phase),
    .wr_phase_valid(wr_phase_valid),
    .rd_phase(rd_phase),
    .rd_phase_valid(rd_phase_valid),
    .acc_en(acc_en & (acc_target == 2'd0)),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_mask(acc_mask),
    .acc_rdata(phasor_acc_rdata),
    .deramp_cos(deramp_cos),
    .deramp_sin(deramp_sin),
    .reramp_cos(reramp_cos),
    .reramp_sin(reramp_sin)
  );

  coreg_deramp u_deramp (
    .clk(dp_clk),
    .rst_n(core_rst_sync_n),
    .wr_beat(wr_beat),
    .wr_bin(wr_bin),
    .wr_slot(wr_slot),
    .wr_data(wr_data),
    .phasor_cos(deramp_cos),
    .phasor_sin(deramp_sin),
    .lb_write(lb_write),
    .lb_write_slot(lb_write_slot),
    .lb_write_bin(lb_write_bin),
    .lb_write_data(lb_write_data),
    .sat_event(deramp_sat_event)
  );

  coreg_line_buffer u_line_buffer (
    .clk(dp_clk),
    .rst_n(core_rst_sync_n),
    .scan_mode(scan_mode),
    .rd_beat(rd_beat),
    .rd_bin(rd_bin),
    .rd_slot(rd_slot),
    .lb_write(lb_write),
    .lb_write_slot(lb_write_slot),
    .lb_write_bin(lb_write_bin),
    .lb_write_data(lb_write_data),
    .slot_data(slot_data)
  );

  coreg_rotator u_rotator (
    .clk(dp_clk),
    .rd_slot(rd_slot),
    .rd_sel(rd_sel),
    .rd_tap_valid(rd_tap_valid),
    .slot_data(slot_data),
    .taps(taps)
  );

  coreg_coef_store u_coef_store (
    .clk(table_clk),
    .scan_mode(scan_mode),
    .rd_valid(rd_valid),
    .rd_row(rd_row),
    .acc_en(acc_en & (acc_target != 2'd0)),
    .acc_write(acc_write),
    .acc_target(acc_target),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_mask(acc_mask),
    .acc_rdata0(coef0_acc_rdata),
    .acc_rdata1(coef1_acc_rdata),
    .coefs(coefs)
  );

  coreg_kernel u_kernel (
    .clk(dp_clk),
    .taps(taps),
    .coefs(coefs),
    .kernel_re(kernel_re),
    .kernel_im(kernel_im)
  );

  coreg_reramp u_reramp (
    .clk(dp_clk),
    .kernel_re(kernel_re),
    .kernel_im(kernel_im),
    .phasor_cos(reramp_cos),
    .phasor_sin(reramp_sin),
    .reramp_re(reramp_re),
    .reramp_im(reramp_im)
  );

  coreg_output u_output (
    .clk(dp_clk),
    .rst_n(core_rst_sync_n),
    .rd_beat(rd_beat),
    .rd_last(rd_last),
    .rd_tile_first(rd_tile_first),
    .reramp_re(reramp_re),
    .reramp_im(reramp_im),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .fifo_pop(fifo_pop),
    .sat_event(reramp_sat_event)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
