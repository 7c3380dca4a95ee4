Release 1.1 testbench: ID reads 0x43520206, and writes to ID and STATUS answer SLVERR and change nothing

--- a/tb/coreg_tb.sv
+++ b/tb/coreg_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [15:0] COEF0_ADDR = 16'h2000;
   localparam logic [15:0] COEF1_ADDR = 16'h3000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4352_0106;
+  localparam logic [31:0] ID_VALUE = 32'h4352_0206;
 
   // STATUS bits
   localparam logic [31:0] IDLE = 32'h1;
@@ -584,12 +584,12 @@
   endtask
 
   task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
-                              input logic [1:0] expect_resp);
+                              input logic [1:0] expect_resp, input string label = "");
     logic [1:0] resp;
     axil_write(addr, data, strb, resp);
     if (resp !== expect_resp) begin
-      fail($sformatf("write of %h strobes %b to %h answered %0d, expected %0d",
-                     data, strb, addr, resp, expect_resp));
+      fail($sformatf("%swrite of %h strobes %b to %h answered %0d, expected %0d",
+                     label == "" ? "" : {label, ": "}, data, strb, addr, resp, expect_resp));
     end
   endtask
 
@@ -598,16 +598,360 @@
   endtask
 
   task automatic read_expect(input logic [15:0] addr, input logic [31:0] expect_data,
-                             input logic [1:0] expect_resp);
+                             input logic [1:0] expect_resp, input string label = "");
     logic [31:0] data;
     logic [1:0]  resp;
     axil_read(addr, data, resp);
     if (resp !== expect_resp || data !== expect_data) begin
-      fail($sformatf("read of %h returned %h response %0d, expected %h response %0d",
-                     addr, data, resp, expect_data, expect_resp));
+      fail($sformatf("%sread of %h returned %h response %0d, expected %h response %0d",
+                     label == "" ? "" : {label, ": "}, addr, data, resp, expect_data, expect_resp));
     end
   endtask
 
+  // Write to ID or STATUS. It must answer SLVERR and leave both registers
+  // as they were.
+  task automatic read_only_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                                 input logic [31:0] expect_status, input string when,
+                                 input int address_delay = 0, input int data_delay = 0);
+    logic [1:0] resp;
+    string      name;
+    string      order;
+    string      label;
+    name = "ID";
+    if (addr[2]) begin
+      name = "STATUS";
+    end
+    order = "with AW and W together";
+    if (address_delay > data_delay) begin
+      order = "with AW late";
+    end else if (address_delay < data_delay) begin
+      order = "with W late";
+    end
+    label = $sformatf("%s write to %h strobes %b %s %s", name, addr, strb, order, when);
+    axil_write(addr, data, strb, resp, address_delay, data_delay);
+    if (resp !== SLVERR) begin
+      fail($sformatf("%s answered %0d, expected SLVERR", label, resp));
+    end
+    read_expect(ID_ADDR, ID_VALUE, OKAY, label);
+    read_expect(STATUS_ADDR, expect_status, OKAY, label);
+  endtask
+
+  // Write whose response is held with BREADY low for hold cycles. A second
+  // write waits on AW and W meanwhile and must not be accepted before the
+  // release.
+  task automatic write_held(input logic [15:0] addr, input logic [31:0] data, input int hold,
+                            input logic [15:0] next_addr, input logic [31:0] next_data,
+                            output logic [1:0] resp, output logic [1:0] next_resp);
+    bit    address_done;
+    bit    data_done;
+    bit    accepted;
+    int    cycles;
+    string label;
+    label = $sformatf("write to %h with BREADY low", addr);
+    off_edge();
+    s_axil_awaddr = addr;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b0;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    cycles = 0;
+    resp = 2'bxx;
+    next_resp = 2'bxx;
+
+    // First write
+    forever begin
+      @(posedge cfg_clk);
+      if (s_axil_bvalid === 1'b1) begin
+        if (!(address_done && data_done)) begin
+          fail($sformatf("%s: response before its address and data", label));
+        end
+        resp = s_axil_bresp;
+        break;
+      end
+      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        address_done = 1'b1;
+      end
+      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+        data_done = 1'b1;
+      end
+      cycles++;
+      if (cycles > AXIL_TIMEOUT) begin
+        fail($sformatf("%s: not answered", label));
+        break;
+      end
+      off_edge();
+      s_axil_awvalid = !address_done;
+      s_axil_wvalid = !data_done;
+    end
+
+    // Response held, second write presented
+    off_edge();
+    s_axil_awaddr = next_addr;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = next_data;
+    s_axil_wvalid = 1'b1;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    accepted = 1'b0;
+    for (int k = 1; k <= hold; k++) begin
+      @(posedge cfg_clk);
+      if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== resp) begin
+        fail($sformatf("%s: BVALID %b BRESP %0d after %0d cycles held, expected 1 and %0d",
+                       label, s_axil_bvalid, s_axil_bresp, k, resp));
+      end
+      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)) begin
+        if (!accepted) begin
+          fail($sformatf("%s: write to %h accepted %0d cycles into the hold", label, next_addr, k));
+        end
+        accepted = 1'b1;
+        address_done = address_done || s_axil_awready === 1'b1;
+        data_done = data_done || s_axil_wready === 1'b1;
+      end
+      off_edge();
+      s_axil_awvalid = !address_done;
+      s_axil_wvalid = !data_done;
+    end
+
+    // Release, then the second write
+    s_axil_bready = 1'b1;
+    cycles = 0;
+    forever begin
+      @(posedge cfg_clk);
+      if (s_axil_bvalid === 1'b1 && cycles > 0) begin
+        if (!(address_done && data_done)) begin
+          fail($sformatf("%s: response to %h before its address and data", label, next_addr));
+        end
+        next_resp = s_axil_bresp;
+        break;
+      end
+      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        address_done = 1'b1;
+      end
+      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+        data_done = 1'b1;
+      end
+      cycles++;
+      if (cycles > AXIL_TIMEOUT) begin
+        fail($sformatf("%s: write to %h not answered after the release", label, next_addr));
+        break;
+      end
+      off_edge();
+      s_axil_awvalid = !address_done;
+      s_axil_wvalid = !data_done;
+    end
+    off_edge();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b0;
+  endtask
+
+  // Write left with its response waiting: returns once BVALID is up, with
+  // BREADY still low
+  task automatic write_unready(input logic [15:0] addr, input logic [31:0] data, input string label,
+                               output logic [1:0] resp);
+    bit address_done;
+    bit data_done;
+    int cycles;
+    off_edge();
+    s_axil_awaddr = addr;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b0;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    cycles = 0;
+    resp = 2'bxx;
+    forever begin
+      @(posedge cfg_clk);
+      if (s_axil_bvalid === 1'b1) begin
+        if (!(address_done && data_done)) begin
+          fail($sformatf("%s: response before its address and data", label));
+        end
+        resp = s_axil_bresp;
+        break;
+      end
+      address_done = address_done || (s_axil_awvalid && s_axil_awready === 1'b1);
+      data_done = data_done || (s_axil_wvalid && s_axil_wready === 1'b1);
+      cycles++;
+      if (cycles > AXIL_TIMEOUT) begin
+        fail($sformatf("%s: write to %h not answered", label, addr));
+        break;
+      end
+      off_edge();
+      s_axil_awvalid = !address_done;
+      s_axil_wvalid = !data_done;
+    end
+    off_edge();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+  endtask
+
+  task automatic expect_response_held(input logic [1:0] resp, input int cycles, input string label);
+    for (int k = 1; k <= cycles; k++) begin
+      @(posedge cfg_clk);
+      if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== resp) begin
+        fail($sformatf("%s: BVALID %b BRESP %0d after %0d cycles, expected 1 and %0d",
+                       label, s_axil_bvalid, s_axil_bresp, k, resp));
+      end
+    end
+  endtask
+
+  task automatic take_response(input logic [1:0] resp, input string label);
+    off_edge();
+    s_axil_bready = 1'b1;
+    @(posedge cfg_clk);
+    if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== resp) begin
+      fail($sformatf("%s: BVALID %b BRESP %0d when taken, expected 1 and %0d",
+                     label, s_axil_bvalid, s_axil_bresp, resp));
+    end
+    off_edge();
+    s_axil_bready = 1'b0;
+    @(posedge cfg_clk);
+    if (s_axil_bvalid !== 1'b0) begin
+      fail($sformatf("%s: BVALID still high after the response was taken", label));
+    end
+  endtask
+
+  // Read left with its response waiting: returns once RVALID is up, with
+  // RREADY still low
+  task automatic read_unready(input logic [15:0] addr, input string label,
+                              output logic [31:0] data, output logic [1:0] resp);
+    bit address_done;
+    int cycles;
+    off_edge();
+    s_axil_araddr = addr;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    address_done = 1'b0;
+    cycles = 0;
+    data = 'x;
+    resp = 2'bxx;
+    forever begin
+      @(posedge cfg_clk);
+      if (s_axil_rvalid === 1'b1) begin
+        if (!address_done) begin
+          fail($sformatf("%s: data before its address", label));
+        end
+        data = s_axil_rdata;
+        resp = s_axil_rresp;
+        break;
+      end
+      address_done = address_done || (s_axil_arvalid && s_axil_arready === 1'b1);
+      cycles++;
+      if (cycles > AXIL_TIMEOUT) begin
+        fail($sformatf("%s: read of %h not answered", label, addr));
+        break;
+      end
+      off_edge();
+      s_axil_arvalid = !address_done;
+    end
+    off_edge();
+    s_axil_arvalid = 1'b0;
+  endtask
+
+  task automatic expect_read_held(input logic [31:0] data, input logic [1:0] resp, input int cycles,
+                                  input string label);
+    for (int k = 1; k <= cycles; k++) begin
+      @(posedge cfg_clk);
+      if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== resp || s_axil_rdata !== data) begin
+        fail($sformatf("%s: RVALID %b RRESP %0d RDATA %h after %0d cycles, expected 1, %0d and %h",
+                       label, s_axil_rvalid, s_axil_rresp, s_axil_rdata, k, resp, data));
+      end
+    end
+  endtask
+
+  // Read whose response is held with RREADY low for hold cycles. A second
+  // read waits on AR meanwhile and must not be accepted before the release.
+  task automatic read_held(input logic [15:0] addr, input int hold, input logic [15:0] next_addr,
+                           output logic [31:0] data, output logic [1:0] resp,
+                           output logic [31:0] next_data, output logic [1:0] next_resp);
+    bit    address_done;
+    int    cycles;
+    string label;
+    label = $sformatf("read of %h with RREADY low", addr);
+    off_edge();
+    s_axil_araddr = addr;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    address_done = 1'b0;
+    cycles = 0;
+    data = 'x;
+    resp = 2'bxx;
+    next_data = 'x;
+    next_resp = 2'bxx;
+
+    // First read
+    forever begin
+      @(posedge cfg_clk);
+      if (s_axil_rvalid === 1'b1) begin
+        if (!address_done) begin
+          fail($sformatf("%s: data before its address", label));
+        end
+        data = s_axil_rdata;
+        resp = s_axil_rresp;
+        break;
+      end
+      address_done = address_done || (s_axil_arvalid && s_axil_arready === 1'b1);
+      cycles++;
+      if (cycles > AXIL_TIMEOUT) begin
+        fail($sformatf("%s: not answered", label));
+        break;
+      end
+      off_edge();
+      s_axil_arvalid = !address_done;
+    end
+
+    // Response held, second read presented
+    off_edge();
+    s_axil_araddr = next_addr;
+    s_axil_arvalid = 1'b1;
+    address_done = 1'b0;
+    for (int k = 1; k <= hold; k++) begin
+      @(posedge cfg_clk);
+      if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== resp || s_axil_rdata !== data) begin
+        fail($sformatf("%s: RVALID %b RRESP %0d RDATA %h after %0d cycles held, expected 1, %0d and %h",
+                       label, s_axil_rvalid, s_axil_rresp, s_axil_rdata, k, resp, data));
+      end
+      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+        fail($sformatf("%s: read of %h accepted %0d cycles into the hold", label, next_addr, k));
+        address_done = 1'b1;
+      end
+      off_edge();
+      s_axil_arvalid = !address_done;
+    end
+
+    // Release, then the second read
+    s_axil_rready = 1'b1;
+    cycles = 0;
+    forever begin
+      @(posedge cfg_clk);
+      if (s_axil_rvalid === 1'b1 && cycles > 0) begin
+        if (!address_done) begin
+          fail($sformatf("%s: data of %h before its address", label, next_addr));
+        end
+        next_data = s_axil_rdata;
+        next_resp = s_axil_rresp;
+        break;
+      end
+      address_done = address_done || (s_axil_arvalid && s_axil_arready === 1'b1);
+      cycles++;
+      if (cycles > AXIL_TIMEOUT) begin
+        fail($sformatf("%s: read of %h not answered after the release", label, next_addr));
+        break;
+      end
+      off_edge();
+      s_axil_arvalid = !address_done;
+    end
+    off_edge();
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b0;
+  endtask
+
   task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
     logic [1:0] resp;
     axil_read(addr, data, resp);
@@ -1097,6 +1441,7 @@
 
         // Table accesses while the engine runs
         write_expect(table_address(7), ~case_tables[7], 4'hF, SLVERR);
+        write_expect(table_address(8), ~case_tables[8], 4'b0000, SLVERR, "table write without strobes mid-burst");
         read_expect(table_address(512 + 3), 32'h0, SLVERR);
         write_expect(table_address(1024 + 300), ~case_tables[1024 + 300], 4'hF, SLVERR);
         read_reg(STATUS_ADDR, status);
@@ -1198,6 +1543,10 @@
     int          writes_before;
     int          line_end;
     logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [1:0]  read_resp;
+    string       label;
     load_case("tiles3");
     load_tables();
     idle_access_at_core_reset(40);
@@ -1240,8 +1589,15 @@
         read_expect(STATUS_ADDR, CORE_RESET, OKAY);
         read_expect(table_address(6), 32'h0, SLVERR);
         write_expect(COMMIT_ADDR, 32'h1, 4'hF, SLVERR);
+        write_expect(COMMIT_ADDR, 32'h1, 4'b0000, SLVERR, "COMMIT write without strobes in core reset");
+        write_expect(COMMIT_ADDR, 32'h0, 4'hF, SLVERR, "COMMIT write of 0 in core reset");
+        write_expect(table_address(6), ~case_tables[6], 4'b0000, SLVERR, "table write without strobes in core reset");
         read_expect(COMMIT_ADDR, 32'h0, OKAY);
         read_expect(STATUS_ADDR, CORE_RESET, OKAY);
+        read_only_write(ID_ADDR, ~ID_VALUE, 4'hF, CORE_RESET, "in core reset");
+        read_only_write(16'h0001, ~ID_VALUE, 4'b0000, CORE_RESET, "in core reset", 0, 2);
+        read_only_write(STATUS_ADDR, 32'h0, 4'b0001, CORE_RESET, "in core reset", 2, 0);
+        read_only_write(16'h0006, ~CORE_RESET, 4'hF, CORE_RESET, "in core reset");
 
         // Release, with a table write in the first cycle after it
         @(posedge cfg_clk);
@@ -1276,9 +1632,69 @@
     // Writes refused at the two resets never landed
     read_expect(table_address(5), case_tables[5], OKAY);
     read_expect(table_address(40), case_tables[40], OKAY);
+
+    // Write response held across an idle core reset
+    label = "table write response held across a core reset";
+    write_unready(table_address(77), ~case_tables[77], label, resp);
+    if (resp !== OKAY) begin
+      fail($sformatf("%s: answered %0d, expected OKAY", label, resp));
+    end
+    fork
+      expect_response_held(resp, 24, label);
+      begin
+        off_edge();
+        core_rst_n = 1'b0;
+        repeat (3) @(posedge cfg_clk);
+        read_expect(STATUS_ADDR, CORE_RESET, OKAY, label);
+        @(posedge cfg_clk);
+        off_edge();
+        core_rst_n = 1'b1;
+        repeat (4) @(posedge cfg_clk);
+        read_expect(STATUS_ADDR, IDLE, OKAY, label);
+      end
+    join
+    take_response(resp, label);
+    read_expect(table_address(77), ~case_tables[77], OKAY, label);
+    write_reg(table_address(77), case_tables[77]);
+
+    // COMMIT write and STATUS read in the same cycle
+    @(posedge cfg_clk);
+    fork
+      axil_write(COMMIT_ADDR, 32'h1, 4'hF, resp);
+      axil_read(STATUS_ADDR, data, read_resp);
+    join
+    if (resp !== OKAY || read_resp !== OKAY || data !== (IDLE | PENDING)) begin
+      fail($sformatf("COMMIT write beside a STATUS read answered %0d, and the read %h response %0d, expected OKAY and %h OKAY",
+                     resp, data, read_resp, IDLE | PENDING));
+    end
+
+    // Idle core reset with the set still pending. CORE_RESET changes at the
+    // second core_clk edge after each edge of core_rst_n, so each read is
+    // issued just after that edge, the earliest point with a fixed value.
+    label = "idle core reset with PENDING set";
+    read_expect(COMMIT_ADDR, 32'h1, OKAY, {label, ", before the reset"});
+    off_edge();
+    core_rst_n = 1'b0;
+    repeat (2) @(posedge core_clk);
+    read_expect(STATUS_ADDR, CORE_RESET, OKAY, {label, ", second core_clk edge after the fall"});
+    read_expect(COMMIT_ADDR, 32'h0, OKAY, {label, ", during the reset"});
+    @(posedge cfg_clk);
+    off_edge();
+    core_rst_n = 1'b1;
+    repeat (2) @(posedge core_clk);
+    read_expect(STATUS_ADDR, IDLE, OKAY, {label, ", second core_clk edge after the rise"});
+    read_expect(COMMIT_ADDR, 32'h0, OKAY, {label, ", after the reset"});
+    repeat (20) @(posedge cfg_clk);
+    read_expect(STATUS_ADDR, IDLE, OKAY, {label, ", 20 cycles after the reset"});
+    commit();
+    read_expect(STATUS_ADDR, IDLE | PENDING, OKAY, {label, ", after a new COMMIT"});
   endtask
 
   task automatic test_cfg_reset();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          dropped;
+    string       label;
     load_case("tiles3");
     load_tables();
     read_expect(table_address(1), case_tables[1], OKAY);
@@ -1299,12 +1715,23 @@
         read_expect(STICKY_ADDR, DISCARD | case_info[3], OKAY);
         read_expect(table_address(9), 32'h0, SLVERR);
 
+        // Write response still waiting when the reset comes
+        label = "table write response held into a cfg reset";
+        write_unready(table_address(9), ~case_tables[9], label, resp);
+        if (resp !== SLVERR) begin
+          fail($sformatf("%s: answered %0d, expected SLVERR", label, resp));
+        end
+        expect_response_held(resp, 2, label);
+
         // Register domain reset mid-tile
         @(posedge cfg_clk);
         #(period_ns / 4.0);
         cfg_rst_n = 1'b0;
         $display("[%0t] cfg reset at input sample %0d", $time, src_index);
         repeat (6) @(posedge cfg_clk);
+        if (s_axil_bvalid !== 1'b0) begin
+          fail($sformatf("%s: BVALID still high at the end of the reset", label));
+        end
         #(period_ns / 4.0);
         cfg_rst_n = 1'b1;
 
@@ -1318,6 +1745,9 @@
         for (int k = 0; k < SEED_WORDS; k++) begin
           read_expect(16'(SEED_ADDR + 4 * k), 32'h0, OKAY);
         end
+        if (s_axil_bvalid !== 1'b0) begin
+          fail($sformatf("%s: BVALID high again after the reset, with BREADY still low", label));
+        end
 
         // The next tile waits for a new commit
         if (src_index > tile_first[2]) begin
@@ -1329,6 +1759,39 @@
     join
     finish_burst(case_info[3]);
     check_tables();
+
+    // Read response still waiting when a reset comes
+    label = "TILE_LINES read response held into a cfg reset";
+    write_reg(LINES_ADDR, 32'h123);
+    read_unready(LINES_ADDR, label, data, resp);
+    if (resp !== OKAY || data !== 32'h123) begin
+      fail($sformatf("%s: answered %h response %0d, expected 00000123 OKAY", label, data, resp));
+    end
+    expect_read_held(data, resp, 2, label);
+
+    // Reset of the minimum length. The cycle in which it drops the response
+    // is not specified, so RVALID must be low by the last edge and stay low
+    // once it has dropped.
+    @(posedge cfg_clk);
+    #(period_ns / 4.0);
+    cfg_rst_n = 1'b0;
+    dropped = 1'b0;
+    for (int k = 1; k <= 4; k++) begin
+      @(posedge cfg_clk);
+      if (dropped && s_axil_rvalid !== 1'b0) begin
+        fail($sformatf("%s: RVALID %b again %0d cycles into the reset", label, s_axil_rvalid, k));
+      end
+      dropped = dropped || s_axil_rvalid === 1'b0;
+    end
+    if (s_axil_rvalid !== 1'b0) begin
+      fail($sformatf("%s: RVALID still high at the end of the reset", label));
+    end
+    #(period_ns / 4.0);
+    cfg_rst_n = 1'b1;
+
+    // New read in the first cycle after the reset, answered with no stale
+    // response before it
+    read_expect(LINES_ADDR, 32'd16, OKAY, {label, ", read in the first cycle after the reset"});
   endtask
 
   task automatic test_commit();
@@ -1352,6 +1815,13 @@
         commit();
         commit_cycle[1] = axil_last_accept_cycle;
 
+        // Writes to ID and STATUS while tile 1 waits
+        read_only_write(ID_ADDR, ~ID_VALUE, 4'hF, BURST | PENDING, "while PENDING mid-burst");
+        read_only_write(16'h0003, ~ID_VALUE, 4'b1000, BURST | PENDING, "while PENDING mid-burst", 0, 2);
+        read_only_write(STATUS_ADDR, ~(BURST | PENDING), 4'hF, BURST | PENDING, "while PENDING mid-burst", 2, 0);
+        read_only_write(16'h0005, 32'h0, 4'b0000, BURST | PENDING, "while PENDING mid-burst");
+        read_expect(COMMIT_ADDR, 32'h1, OKAY, "COMMIT after writes to ID and STATUS while PENDING mid-burst");
+
         // Tile 2 start presented before the commit
         wait_not_pending();
         write_set(2);
@@ -1453,14 +1923,18 @@
     logic [1:0]  resp;
     logic [31:0] read_data;
     logic [1:0]  read_resp;
-    logic [15:0] unmapped [0:13];
+    logic [1:0]  next_resp;
+    logic [15:0] unmapped [0:15];
+    logic [3:0]  strobes [0:5];
+    logic [15:0] address;
     logic [31:0] set_value;
     int          writes_before;
 
-    // ID and reset values
-    read_expect(ID_ADDR, ID_VALUE, OKAY);
-    read_expect(16'h0002, ID_VALUE, OKAY);
-    read_expect(STATUS_ADDR, IDLE, OKAY);
+    // ID and reset values, at every address of ID and STATUS
+    for (int k = 0; k < 4; k++) begin
+      read_expect(16'(ID_ADDR + k), ID_VALUE, OKAY, "ID");
+      read_expect(16'(STATUS_ADDR + k), IDLE, OKAY, "STATUS after reset");
+    end
     read_expect(STICKY_ADDR, 32'h0, OKAY);
     read_expect(COMMIT_ADDR, 32'h0, OKAY);
     read_expect(LINES_ADDR, 32'd16, OKAY);
@@ -1469,11 +1943,93 @@
       read_expect(16'(SEED_ADDR + 4 * k), 32'h0, OKAY);
     end
 
-    // Read-only registers keep their values
-    axil_write(ID_ADDR, 32'hFFFF_FFFF, 4'hF, resp);
-    axil_write(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, resp);
-    read_expect(ID_ADDR, ID_VALUE, OKAY);
-    read_expect(STATUS_ADDR, IDLE, OKAY);
+    // Writes to ID and STATUS. Every address of both meets every strobe
+    // pattern, and each of them meets all three channel orders.
+    write_reg(LINES_ADDR, 32'h123);
+    write_reg(CTRL_ADDR, 32'h105);
+    write_reg(SEED_ADDR, 32'hA5A5_5A5A);
+    strobes = '{4'b1111, 4'b0000, 4'b0001, 4'b1000, 4'b0110, 4'b1001};
+    for (int a = 0; a < 8; a++) begin
+      address = 16'(ID_ADDR + a);
+      foreach (strobes[k]) begin
+        case ((a + k) % 3)
+          0: read_only_write(address, a < 4 ? ~ID_VALUE : ~IDLE, strobes[k], IDLE, "while idle");
+          1: read_only_write(address, a < 4 ? ~ID_VALUE : ~IDLE, strobes[k], IDLE, "while idle", 0, 2);
+          default: read_only_write(address, a < 4 ? ~ID_VALUE : ~IDLE, strobes[k], IDLE, "while idle", 3, 0);
+        endcase
+      end
+    end
+    read_expect(STICKY_ADDR, 32'h0, OKAY, "STICKY after writes to ID and STATUS");
+    read_expect(COMMIT_ADDR, 32'h0, OKAY, "COMMIT after writes to ID and STATUS");
+    read_expect(LINES_ADDR, 32'h123, OKAY, "TILE_LINES after writes to ID and STATUS");
+    read_expect(CTRL_ADDR, 32'h105, OKAY, "TILE_CTRL after writes to ID and STATUS");
+    read_expect(SEED_ADDR, 32'hA5A5_5A5A, OKAY, "SEED_K0_LO after writes to ID and STATUS");
+
+    // Held write response, with a read served and a second write kept out
+    // until BREADY rises
+    fork
+      write_held(ID_ADDR, ~ID_VALUE, 20, LINES_ADDR, 32'h99, resp, next_resp);
+      begin
+        wait (s_axil_bvalid === 1'b1);
+        read_expect(LINES_ADDR, 32'h123, OKAY, "TILE_LINES read while an ID write response is held");
+        read_expect(ID_ADDR, ID_VALUE, OKAY, "ID read while an ID write response is held");
+        if (s_axil_bvalid !== 1'b1) begin
+          fail("reads while an ID write response is held were not answered before its release");
+        end
+      end
+    join
+    if (resp !== SLVERR || next_resp !== OKAY) begin
+      fail($sformatf("held ID write answered %0d and the write after it %0d, expected SLVERR then OKAY",
+                     resp, next_resp));
+    end
+    read_expect(LINES_ADDR, 32'h99, OKAY, "TILE_LINES written after a held ID write response");
+    fork
+      write_held(16'h0006, ~IDLE, 8, CTRL_ADDR, 32'h3, resp, next_resp);
+      begin
+        wait (s_axil_bvalid === 1'b1);
+        read_expect(STATUS_ADDR, IDLE, OKAY, "STATUS read while a STATUS write response is held");
+        if (s_axil_bvalid !== 1'b1) begin
+          fail("read while a STATUS write response is held was not answered before its release");
+        end
+      end
+    join
+    if (resp !== SLVERR || next_resp !== OKAY) begin
+      fail($sformatf("held STATUS write answered %0d and the write after it %0d, expected SLVERR then OKAY",
+                     resp, next_resp));
+    end
+    read_expect(CTRL_ADDR, 32'h3, OKAY, "TILE_CTRL written after a held STATUS write response");
+
+    // Held read response, with a write served and a second read kept out
+    // until RREADY rises. The write changes the register being read, so
+    // RDATA must not follow it.
+    fork
+      read_held(LINES_ADDR, 20, LINES_ADDR, read_data, read_resp, data, resp);
+      begin
+        wait (s_axil_rvalid === 1'b1);
+        write_expect(LINES_ADDR, 32'h2A, 4'hF, OKAY, "TILE_LINES write while a TILE_LINES read response is held");
+        if (s_axil_rvalid !== 1'b1 || s_axil_rready !== 1'b0) begin
+          fail("TILE_LINES write while a TILE_LINES read response is held was not answered before the release");
+        end
+      end
+    join
+    if (read_resp !== OKAY || read_data !== 32'h99 || resp !== OKAY || data !== 32'h2A) begin
+      fail($sformatf("held TILE_LINES read returned %h response %0d and the read after it %h response %0d, expected 99 then 2A, both OKAY",
+                     read_data, read_resp, data, resp));
+    end
+    fork
+      read_held(16'h0018, 12, CTRL_ADDR, read_data, read_resp, data, resp);
+      begin
+        wait (s_axil_rvalid === 1'b1);
+        write_expect(CTRL_ADDR, 32'h5, 4'hF, OKAY, "TILE_CTRL write while an unmapped read response is held");
+        if (s_axil_rvalid !== 1'b1 || s_axil_rready !== 1'b0) begin
+          fail("TILE_CTRL write while an unmapped read response is held was not answered before the release");
+        end
+      end
+    join
+    if (read_resp !== SLVERR || read_data !== 32'h0 || resp !== OKAY || data !== 32'h5) begin
+      fail($sformatf("held unmapped read returned %h response %0d and the TILE_CTRL read after it %h response %0d, expected 0 SLVERR then 5 OKAY",
+                     read_data, read_resp, data, resp));
+    end
 
     // Reserved bits read 0
     write_reg(LINES_ADDR, 32'hFFFF_FFFF);
@@ -1519,6 +2075,14 @@
     write_reg(LINES_ADDR, 32'd17);
     read_expect(LINES_ADDR, 32'd17, OKAY);
 
+    // The floor applies after the bytes merge, so 256 written a byte at a
+    // time from 16 ends as 0x110
+    write_reg(LINES_ADDR, 32'd16);
+    write_expect(LINES_ADDR, 32'h0000_0000, 4'b0001, OKAY, "TILE_LINES a byte at a time, byte 0");
+    read_expect(LINES_ADDR, 32'd16, OKAY, "TILE_LINES a byte at a time, byte 0");
+    write_expect(LINES_ADDR, 32'h0000_0100, 4'b0010, OKAY, "TILE_LINES a byte at a time, byte 1");
+    read_expect(LINES_ADDR, 32'h110, OKAY, "TILE_LINES a byte at a time, byte 1");
+
     // Byte strobes
     write_reg(SEED_ADDR, 32'hFFFF_FFFF);
     write_expect(SEED_ADDR, 32'h1234_5678, 4'b0101, OKAY);
@@ -1558,8 +2122,8 @@
     write_reg(table_address(0), 32'h0000_0001);
     write_reg(table_address(512), 32'h0000_0002);
     write_reg(table_address(1024), 32'h0000_0003);
-    unmapped = '{16'h0018, 16'h001C, 16'h0080, 16'h0090, 16'h0094, 16'h0100, 16'h0FFC,
-                 16'h1800, 16'h2800, 16'h3800, 16'h4000, 16'h4010, 16'h8014, 16'hFFFC};
+    unmapped = '{16'h0018, 16'h001B, 16'h001C, 16'h0080, 16'h0082, 16'h0090, 16'h0094, 16'h0100,
+                 16'h0FFC, 16'h1800, 16'h2800, 16'h3800, 16'h4000, 16'h4010, 16'h8014, 16'hFFFC};
     foreach (unmapped[i]) begin
       read_expect(unmapped[i], 32'h0, SLVERR);
       write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
@@ -1599,6 +2163,42 @@
     if (read_resp !== OKAY || read_data !== 32'h0BAD_F00D) begin
       fail($sformatf("table read beside a write returned %h response %0d, expected the written 0BADF00D", read_data, read_resp));
     end
+    @(posedge cfg_clk);
+    fork
+      axil_write(ID_ADDR, ~ID_VALUE, 4'hF, resp);
+      axil_read(ID_ADDR, read_data, read_resp);
+    join
+    if (resp !== SLVERR || read_resp !== OKAY || read_data !== ID_VALUE) begin
+      fail($sformatf("ID write answered %0d and the read beside it %h response %0d, expected SLVERR and %h OKAY",
+                     resp, read_data, read_resp, ID_VALUE));
+    end
+    @(posedge cfg_clk);
+    fork
+      axil_write(16'h0003, 32'h0, 4'b0000, resp);
+      axil_read(16'h0003, read_data, read_resp);
+    join
+    if (resp !== SLVERR || read_resp !== OKAY || read_data !== ID_VALUE) begin
+      fail($sformatf("ID write at 0003 answered %0d and the read beside it %h response %0d, expected SLVERR and %h OKAY",
+                     resp, read_data, read_resp, ID_VALUE));
+    end
+    @(posedge cfg_clk);
+    fork
+      axil_write(STATUS_ADDR, ~IDLE, 4'hF, resp);
+      axil_read(STATUS_ADDR, read_data, read_resp);
+    join
+    if (resp !== SLVERR || read_resp !== OKAY || read_data !== IDLE) begin
+      fail($sformatf("STATUS write answered %0d and the read beside it %h response %0d, expected SLVERR and %h OKAY",
+                     resp, read_data, read_resp, IDLE));
+    end
+    @(posedge cfg_clk);
+    fork
+      axil_write(16'h0005, 32'h0, 4'b0001, resp);
+      axil_read(16'h0005, read_data, read_resp);
+    join
+    if (resp !== SLVERR || read_resp !== OKAY || read_data !== IDLE) begin
+      fail($sformatf("STATUS write at 0005 answered %0d and the read beside it %h response %0d, expected SLVERR and %h OKAY",
+                     resp, read_data, read_resp, IDLE));
+    end
 
     // Tile set locked while PENDING
     load_case("fullscale");
@@ -1606,6 +2206,11 @@
     commit();
     read_expect(COMMIT_ADDR, 32'h1, OKAY);
     read_expect(STATUS_ADDR, IDLE | PENDING, OKAY);
+    read_only_write(ID_ADDR, ~ID_VALUE, 4'hF, IDLE | PENDING, "while PENDING");
+    read_only_write(16'h0002, ~ID_VALUE, 4'b0000, IDLE | PENDING, "while PENDING", 2, 0);
+    read_only_write(STATUS_ADDR, 32'h0, 4'b0001, IDLE | PENDING, "while PENDING", 0, 2);
+    read_only_write(16'h0007, ~(IDLE | PENDING), 4'hF, IDLE | PENDING, "while PENDING");
+    read_expect(COMMIT_ADDR, 32'h1, OKAY, "COMMIT after writes to ID and STATUS while PENDING");
     write_expect(LINES_ADDR, 32'd20, 4'hF, SLVERR);
     read_expect(LINES_ADDR, case_sets[0] & 32'h7FF, OKAY);
     write_expect(CTRL_ADDR, 32'h3, 4'hF, SLVERR);
@@ -1615,6 +2220,12 @@
       write_expect(16'(SEED_ADDR + 4 * k), ~set_value, 4'hF, SLVERR);
       read_expect(16'(SEED_ADDR + 4 * k), set_value, OKAY);
     end
+    write_expect(LINES_ADDR, 32'd20, 4'b0000, SLVERR, "TILE_LINES write without strobes while PENDING");
+    write_expect(CTRL_ADDR, 32'h0, 4'b0000, SLVERR, "TILE_CTRL write of 0 without strobes while PENDING");
+    write_expect(16'(SEED_ADDR + 4), 32'h0, 4'b0000, SLVERR, "SEED_K0_HI write of 0 without strobes while PENDING");
+    read_expect(LINES_ADDR, case_sets[0] & 32'h7FF, OKAY, "TILE_LINES after writes without strobes while PENDING");
+    read_expect(CTRL_ADDR, case_sets[1] & 32'h10F, OKAY, "TILE_CTRL after writes without strobes while PENDING");
+    read_expect(16'(SEED_ADDR + 4), case_sets[3] & 32'hFF, OKAY, "SEED_K0_HI after writes without strobes while PENDING");
 
     // COMMIT while pending has no effect
     commit();
@@ -1648,6 +2259,14 @@
     read_expect(COMMIT_ADDR, 32'h0, OKAY);
     read_expect(table_address(1024 + 256 + 44), case_tables[1024 + 256 + 44] ^ 32'hF000_F000, OKAY);
 
+    // STICKY clears the bits written 1 under a strobe
+    write_expect(STICKY_ADDR, 32'hFFFF_FFFF, 4'b0000, OKAY, "STICKY W1C without strobes");
+    read_expect(STICKY_ADDR, case_info[3], OKAY, "STICKY W1C without strobes");
+    write_expect(STICKY_ADDR, 32'h0, 4'hF, OKAY, "STICKY W1C of zeros");
+    read_expect(STICKY_ADDR, case_info[3], OKAY, "STICKY W1C of zeros");
+    write_expect(16'h000A, DERAMP_SAT, 4'b0001, OKAY, "STICKY W1C of DERAMP_SAT at 000A");
+    read_expect(STICKY_ADDR, case_info[3] & ~DERAMP_SAT, OKAY, "STICKY W1C of DERAMP_SAT at 000A");
+
     // Sticky event meeting a clear
     write_reg(STICKY_ADDR, 32'hFFFF_FFFF);
     sticky_clear_race();
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -8,7 +8,7 @@
   localparam int IDLE_CYCLES = 64;
   localparam logic [15:0] ID_ADDR = 16'h0000;
   localparam logic [15:0] LINES_ADDR = 16'h0010;
-  localparam logic [31:0] ID_VALUE = 32'h4352_0106;
+  localparam logic [31:0] ID_VALUE = 32'h4352_0206;
 
   logic        core_clk;
   logic        cfg_clk;
