--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -176,7 +176,7 @@
     end
   end
 
-  // error counters, a clearing write wins over an event
+  // error counters, an event in the clearing cycle counts after the clear
   always_ff @(posedge clk) begin
     if (rst) begin
       for (int index = 0; index < 7; index++) begin
@@ -185,7 +185,7 @@
     end else begin
       for (int index = 0; index < 7; index++) begin
         if (err_clear[index]) begin
-          err_count[index] <= 16'd0;
+          err_count[index] <= {15'd0, err_event[index]};
         end else if (err_event[index] && err_count[index] != 16'hffff) begin
           err_count[index] <= err_count[index] + 16'd1;
         end
