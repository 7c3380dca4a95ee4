// Core end of the table access bridge. A request is pending while the
// register file's request toggle differs from our acknowledge toggle. When the
// engine is idle we issue one access cycle to the addressed macro, wait for
// its read data and toggle the acknowledge with the data; otherwise we
// acknowledge at once with the error bit set and touch no macro.
module coreg_table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle,

  input  logic        tab_req,
  input  logic        tab_write,
  input  logic [1:0]  tab_target,
  input  logic [8:0]  tab_addr,
  input  logic [31:0] tab_wdata,
  input  logic [3:0]  tab_mask,
  output logic        tab_ack,
  output logic        tab_error,
  output logic [31:0] tab_rdata,
  output logic        table_pending,

  output logic        acc_en,
  output logic        acc_write,
  output logic [1:0]  acc_target,
  output logic [8:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_mask,
  input  logic [31:0] phasor_rdata,
  input  logic [31:0] coef0_rdata,
  input  logic [31:0] coef1_rdata
);

  logic        busy;
  logic [1:0]  wait_count;
  logic        start;
  logic        refuse;
  logic        done;
  logic [31:0] read_data;

  assign table_pending = tab_req ^ tab_ack;

  // The request fields hold still while the request is pending
  assign acc_write = tab_write;
  assign acc_target = tab_target;
  assign acc_addr = tab_addr;
  assign acc_wdata = tab_wdata;
  assign acc_mask = tab_mask;

  assign start = table_pending & ~busy & idle;
  assign refuse = table_pending & ~busy & ~idle;

  // Read data is valid three cycles after the access cycle
  assign done = busy & (wait_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      wait_count <= 2'd0;
      acc_en <= 1'b0;
      tab_ack <= 1'b0;
    end else begin
      acc_en <= start;
      if (start) begin
        busy <= 1'b1;
        wait_count <= 2'd0;
      end else if (busy) begin
        wait_count <= wait_count + 2'd1;
      end
      if (done) begin
        busy <= 1'b0;
      end
      if (done || refuse) begin
        tab_ack <= ~tab_ack;
      end
    end
  end

  always_comb begin
    case (tab_target)
      2'd0: read_data = phasor_rdata;
      2'd1: read_data = coef0_rdata;
      2'd2: read_data = coef1_rdata;
      default: read_data = '0;
    endcase
  end

  // Response, taken with the acknowledge
  always_ff @(posedge clk) begin
    if (refuse) begin
      tab_error <= 1'b1;
      tab_rdata <= '0;
    end else if (done) begin
      tab_error <= 1'b0;
      tab_rdata <= read_data;
    end
  end

endmodule
