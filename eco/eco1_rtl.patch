--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -39,6 +39,7 @@
   logic [31:0] read_value;
   logic [15:0] missed_base;
   logic [16:0] missed_sum;
+  logic        keep_log;
 
   // byte lanes are not decoded
   assign word_address = paddr[11:2];
@@ -58,9 +59,12 @@
     end
   end
 
-  // error log: a clear in the cycle of a delivery acts first
+  // error log: a clear in the cycle of a delivery acts first. A logged
+  // uncorrectable event (ERR_LOG[31] and [16]) is kept until a clear or a
+  // reset of pclk; every event delivered meanwhile is counted, not logged.
+  assign keep_log = log_valid_q & log_info_q[12] & ~clear_log;
   assign missed_base = clear_log ? 16'd0 : missed_q;
-  assign missed_sum = {1'b0, missed_base} + {1'b0, event_missed};
+  assign missed_sum = {1'b0, missed_base} + {1'b0, event_missed} + {16'd0, event_valid & keep_log};
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
@@ -68,7 +72,7 @@
       log_info_q <= '0;
       missed_q <= '0;
     end else begin
-      if (event_deliver && event_valid) begin
+      if (event_deliver && event_valid && !keep_log) begin
         log_valid_q <= 1'b1;
         log_info_q <= event_info;
       end else if (clear_log) begin
