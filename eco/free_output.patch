Release 1.6: the freed-pointer output stage of release 1.2.1 loads whenever it is taken or empty.

Reason: the bench at 1.000 ns (make bench-periods) freed a pointer 6 cycles after its last
decrement on the RTL and both netlists of releases 1.2 and 1.2.1, against the limit of 5, and the
latency run's directed burst (eco/free_output_tb.patch) shows the lost output slot at every
period: with free_ready high and the FIFO empty, a pointer that the merge offers in the cycle in
which the register is taken waits a cycle in the FIFO behind an empty register.

The change is one term, take_bypass = !rst && merge_valid && FIFO empty && free_ready. It is ORed
into the register's bypass load and free_out_valid's next state, and it masks the push that
advances fifo_wr and the count in the free_ready branch. The FIFO's data write stays on the old
push term. The layout change that matches it is eco/free_output.tcl.

--- a/rtl/refcount.sv
+++ b/rtl/refcount.sv
@@ -330,6 +330,7 @@
   logic        fifo_pop;
   logic        fifo_nonempty;
   logic        idle_pop;
+  logic        take_bypass;
 
   always_comb begin
     merge_valid = 1'b0;
@@ -354,13 +355,21 @@
   assign fifo_pop = out_load && fifo_nonempty;
   assign idle_pop = !free_out_valid && fifo_nonempty;
 
+  // The output register also loads from the merge when it is taken with the FIFO empty, so that no
+  // pointer waits a cycle in the FIFO behind a register that goes empty. The FIFO's data write stays
+  // on fifo_push, since the slot at fifo_wr is free whenever the merge offers a pointer; the pointer
+  // and the count advance only for a pointer that stays in the FIFO. The term carries the reset's
+  // inverse, as the register's reset comes ahead of it, and free_ready, which arrives late, enters it
+  // last.
+  assign take_bypass = !rst && merge_valid && !fifo_nonempty && free_ready;
+
   always_ff @(posedge clk) begin
     if (fifo_push) begin
       fifo_data[fifo_wr] <= merge_ptr;
     end
     if (fifo_pop) begin
       free_ptr <= fifo_data[fifo_rd];
-    end else if (bypass) begin
+    end else if (bypass || take_bypass) begin
       free_ptr <= merge_ptr;
     end
   end
@@ -373,13 +382,13 @@
       merge_turn <= 2'd0;
       free_out_valid <= 1'b0;
     end else begin
-      if (fifo_push) begin
+      if (fifo_push && !take_bypass) begin
         fifo_wr <= fifo_wr + 3'd1;
       end
       // free_ready arrives late, so it only selects between two prepared values
       if (free_ready) begin
         fifo_rd <= fifo_rd + {2'd0, fifo_nonempty};
-        fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_nonempty};
+        fifo_count <= fifo_count + {3'd0, fifo_push && !take_bypass} - {3'd0, fifo_nonempty};
       end else begin
         fifo_rd <= fifo_rd + {2'd0, idle_pop};
         fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, idle_pop};
@@ -388,7 +397,7 @@
         merge_turn <= merge_bank + 2'd1;
       end
       if (out_load) begin
-        free_out_valid <= fifo_count != 4'd0 || bypass;
+        free_out_valid <= fifo_count != 4'd0 || bypass || take_bypass;
       end
     end
   end
@@ -428,6 +437,15 @@
   fifo_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
     !(fifo_push && fifo_count == 4'd8 && !fifo_pop));
 
+  // a pointer in the FIFO or the merge reaches the output register at the next edge once the
+  // register is taken or empty
+  no_output_bubble: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
+    (free_ready || !free_out_valid) && (fifo_nonempty || merge_valid) |=> free_out_valid);
+
+  // the FIFO holds pointers only behind a full output register
+  fifo_behind_output: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
+    fifo_nonempty |-> free_out_valid);
+
   err_pending_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
     err_pending < 6'd60);
 
