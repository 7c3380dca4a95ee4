Release 1.1 register file: a write to ID or STATUS answers SLVERR, and ID's version reads 0x02

--- a/rtl/coreg_regs.sv
+++ b/rtl/coreg_regs.sv
@@ -58,7 +58,7 @@
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = {16'h4352, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4352, 8'h02, 8'(TAPS)};
   localparam logic [LINE_BITS-1:0] LINES_FLOOR = LINE_BITS'(MIN_LINES);
 
   // Word addresses
@@ -145,6 +145,7 @@
   logic set_refused;
   logic commit_refused;
   logic table_refused;
+  logic readonly_refused;
   logic table_request;
   logic table_abort;
   logic table_done;
@@ -154,6 +155,7 @@
   assign set_write = register_write & set_hit & ~pending;
   assign set_refused = is_write & set_hit & pending;
   assign commit_refused = is_write & commit_hit & core_in_reset;
+  assign readonly_refused = is_write & (id_hit | status_hit);
   assign table_refused = core_in_reset | ~idle;
   assign table_request = execute & table_hit & ~table_refused;
   assign table_abort = (state == S_TABLE) & core_in_reset;
@@ -264,7 +266,7 @@
       if (table_hit) begin
         respond_error = 1'b1;
       end else begin
-        respond_error = ~known | set_refused | commit_refused;
+        respond_error = ~known | set_refused | commit_refused | readonly_refused;
         respond_data = read_value;
       end
     end
