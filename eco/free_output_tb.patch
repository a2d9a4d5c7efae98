--- a/tb/perham_repl_tb.sv
+++ b/tb/perham_repl_tb.sv
@@ -496,6 +496,9 @@
     transmit_q.push_back(t);
   endfunction
 
+  // edge of each pointer's last transfer at the free port
+  int free_taken_edge[POINTERS];
+
   function automatic void take_free(int p);
     int latency;
     if (!free_due[p]) begin
@@ -505,6 +508,7 @@
     end
     free_due[p] = 0;
     free_due_total--;
+    free_taken_edge[p] = cyc;
     if (latency_checks && free_due_edge[p] >= 0) begin
       latency = (cyc - 1) - free_due_edge[p];
       if (latency > worst_free_latency) worst_free_latency = latency;
@@ -1236,6 +1240,173 @@
     latency_checks = 0;
     $display("FIGURE first_copy_latency_cycles %0d", worst_copy_latency);
     $display("FIGURE free_latency_cycles %0d", worst_free_latency);
+    free_output_stage();
+  endtask
+
+  // The freed-pointer output stage, driven on fixed core edges in one count bank of the design with
+  // free_ready held high. Each phase takes words of the bank that no other packet uses, so its first
+  // decrement finds the bank idle and its held word clean.
+  localparam int COUNT_LANES = COUNT_GROUP / COUNT_BANKS;
+  localparam int FREE_BANK = COUNT_BANKS - 1;
+  int free_word_next = 0;
+
+  // the first pointer of a free word of FREE_BANK, whose first `lanes` pointers each get a
+  // single-segment packet of `list`
+  function automatic int free_word_take(int lanes, int list);
+    int first;
+    bit clear;
+    for (; free_word_next < POINTERS / COUNT_LANES; free_word_next++) begin
+      first = free_word_next * COUNT_LANES;
+      clear = count_bank(first) == FREE_BANK;
+      for (int lane = 0; lane < COUNT_LANES; lane++)
+        if (owned[first + lane] || free_due[first + lane]) clear = 0;
+      if (clear) begin
+        free_word_next++;
+        for (int lane = 0; lane < lanes; lane++) begin
+          owned[first + lane] = 1;
+          owned_total++;
+          free_taken_edge[first + lane] = -1;
+          desc_q.push_back(make_desc(first + lane, 1, list, 0, 64, random_meta()));
+        end
+        return first;
+      end
+    end
+    fail($sformatf("bench: no free word in bank %0d", FREE_BANK));
+    return 0;
+  endfunction
+
+  // four pointers of one-copy packets, whole words of the bank
+  task automatic free_burst_take(output int burst[$]);
+    int first;
+    burst.delete();
+    for (int word = 0; word < 4 / COUNT_LANES; word++) begin
+      first = free_word_take(COUNT_LANES, 0);
+      for (int lane = 0; lane < COUNT_LANES; lane++) burst.push_back(first + lane);
+    end
+  endtask
+
+  // The copies leave with their decrements held. The bench drops those decrements and drives them
+  // itself from a falling edge, so that the block takes them on planned edges at any period.
+  task automatic free_decrements_hold(int expected);
+    int waited;
+    dec_enable = 0;
+    waited = 0;
+    while (desc_q.size() > 0 || desc_valid || pending_total() > 0 || transmit_q.size() > 0) begin
+      @(negedge core_clk);
+      if (++waited > 300) begin
+        fail("bench: copies of the freed-pointer case still due after 300 cycles");
+        break;
+      end
+    end
+    if (dec_q.size() != expected)
+      fail($sformatf("bench: %0d decrements held for the freed-pointer case, expected %0d", dec_q.size(),
+                     expected));
+    dec_q.delete();
+    repeat (32) @(negedge core_clk);
+    dec_enable = 1;
+  endtask
+
+  // decrements in successive cycles, the first transferred on `first_edge`
+  task automatic free_decrements_drive(int pointers[$], output int first_edge);
+    @(negedge core_clk);
+    first_edge = cyc + 2;
+    foreach (pointers[k]) dec_q.push_back(pointers[k]);
+  endtask
+
+  // cycles from a pointer's last decrement to free_valid, -1 if it never reached the port
+  function automatic int free_latency(int p, int planned_edge);
+    if (free_due_edge[p] != planned_edge)
+      fail($sformatf("bench: last decrement of pointer %0d on edge %0d, planned for edge %0d", p,
+                     free_due_edge[p], planned_edge));
+    if (free_taken_edge[p] < 0) return -1;
+    return free_taken_edge[p] - 1 - free_due_edge[p];
+  endfunction
+
+  task automatic free_output_stage();
+    int burst[$];
+    int pattern[$];
+    int again[$];
+    int first_edge;
+    int again_edge;
+    int fall_edge;
+    int latency;
+    int worst;
+    int latencies[4];
+
+    latency_checks = 0;
+    free_ready_pct = 100;
+    drain(300, "before the freed-pointer case");
+
+    // Burst: the pointers leave the bank's free stage in successive cycles, so the merge offers one
+    // in each cycle in which the register is taken with the FIFO empty. Every pointer must reach
+    // the port in cycle 4 after its last decrement, one in each cycle.
+    free_burst_take(burst);
+    free_decrements_hold(4);
+    free_decrements_drive(burst, first_edge);
+    drain(300, "freed-pointer burst");
+    worst = 0;
+    foreach (burst[k]) begin
+      latency = free_latency(burst[k], first_edge + k);
+      if (latency > worst) worst = latency;
+      if (latency < 0)
+        fail($sformatf("free burst in bank %0d: pointer %0d never at the port after its last decrement on edge %0d, expected cycle 4",
+                       FREE_BANK, burst[k], free_due_edge[burst[k]]));
+      else if (latency != 4)
+        fail($sformatf("free burst in bank %0d: pointer %0d at the port %0d cycles after its last decrement (decrement on edge %0d, free_valid from edge %0d), expected exactly 4",
+                       FREE_BANK, burst[k], latency, free_due_edge[burst[k]], free_taken_edge[burst[k]] - 1));
+      else if (k > 0 && free_taken_edge[burst[k]] != free_taken_edge[burst[k - 1]] + 1)
+        fail($sformatf("free burst in bank %0d: pointer %0d taken on edge %0d and pointer %0d before it on edge %0d, expected successive edges",
+                       FREE_BANK, burst[k], free_taken_edge[burst[k]], burst[k - 1], free_taken_edge[burst[k - 1]]));
+    end
+    $display("FIGURE free_burst_latency_cycles %0d", worst);
+
+    // A decrement that leaves its count at 1 keeps the held word dirty, so the next miss writes it
+    // back and the two pointers behind it leave the bank's free stage two cycles and then one cycle
+    // after the first. The count's second decrement comes later. None may take more than 5 cycles.
+    pattern.push_back(free_word_take(1, 1));
+    pattern.push_back(free_word_take(1, 0));
+    pattern.push_back(free_word_take(2, 0));
+    pattern.push_back(pattern[2] + 1);
+    free_decrements_hold(5);
+    free_decrements_drive(pattern, first_edge);
+    repeat (16) @(negedge core_clk);
+    again.push_back(pattern[0]);
+    free_decrements_drive(again, again_edge);
+    drain(300, "freed-pointer pattern");
+    foreach (pattern[k]) begin
+      latency = free_latency(pattern[k], k == 0 ? again_edge : first_edge + k);
+      latencies[k] = latency;
+      if (latency < 0 || latency > 5)
+        fail($sformatf("free pattern in bank %0d: pointer %0d at the port %0d cycles after its last decrement (decrement on edge %0d, free_valid from edge %0d), limit 5",
+                       FREE_BANK, pattern[k], latency, free_due_edge[pattern[k]], free_taken_edge[pattern[k]] - 1));
+    end
+    $display("free pattern in bank %0d: pointers %0d, %0d and %0d at the port %0d, %0d and %0d cycles after their last decrements",
+             FREE_BANK, pattern[1], pattern[2], pattern[3], latencies[1], latencies[2], latencies[3]);
+
+    // A burst again, with a core reset whose first cycle is the one in which the first pointer is
+    // taken from the register, the second is offered and the FIFO is empty. The synchronized reset
+    // rises on the second edge after the fall. No pointer may leave during the reset.
+    free_burst_take(burst);
+    free_decrements_hold(4);
+    free_decrements_drive(burst, first_edge);
+    repeat (4) @(negedge core_clk);
+    for (int k = 0; k < 3; k++) void'(free_latency(burst[k], first_edge + k));
+    fall_edge = cyc;
+    fork
+      core_reset_pulse(RESET_MIN_NS);
+      begin
+        do begin
+          @(negedge core_clk);
+          if (cyc >= fall_edge + 2 && free_valid !== 1'b0)
+            fail($sformatf("free reset in bank %0d: free_valid high after edge %0d, in a core reset that fell after edge %0d",
+                           FREE_BANK, cyc, fall_edge));
+        end while (core_in_reset);
+      end
+    join
+    apb_cycles(6);
+    set_limits(0, 3, 1000);
+    offer_wait(0, 0, 1);
+    drain(300, "packet after the core reset of the freed-pointer case");
   endtask
 
   // descriptors of one class offered in every cycle or every second cycle until desc_ready stays 0 for
