--- a/tb/perham_repl_tb.sv
+++ b/tb/perham_repl_tb.sv
@@ -2230,10 +2230,24 @@
                      SWEEP_PHASE * core_period_seen));
   endtask
 
-  // an access to ERR_CREDIT with an out-of-range credit return whose credit_valid rises `lead` core edges
-  // after the access starts. Every access starts at one phase of apb_clk against core_clk, so that its
-  // crossing takes the same number of core cycles each time.
-  task automatic clear_race_trial(bit write, int lead, output logic [31:0] data);
+  // the cause of one event of an error counter, presented from the next core edge
+  localparam int CAUSE_LISTS = 40;
+  int zero_pointer = -1;
+
+  function automatic void error_cause(int index);
+    case (index)
+      ERR_DESC: desc_q.push_back(make_desc(rnd(POINTERS), 0, CAUSE_LISTS, 0, 64, random_meta()));
+      ERR_COUNT_ZERO: dec_q.push_back(zero_pointer);
+      ERR_CREDIT: manual_return_q.push_back(return_t'{0, 127, 1});
+      default: if (offer(CAUSE_LISTS + index, 0, 1, 1) < 0) fail("bench: no free pointer for an error cause");
+    endcase
+  endfunction
+
+  // an access to an error counter with the cause of one of its events presented `lead` core edges after
+  // the access starts. Every access starts at one phase of apb_clk against core_clk, so that its
+  // crossing takes the same number of core cycles each time. A core reset falls after edge `reset_lead`.
+  task automatic clear_race_trial(int index, bit write, int lead, output logic [31:0] data,
+                                 input int reset_lead = -1);
     int first_edge;
     bit error;
     apb_place_edge();
@@ -2242,15 +2256,35 @@
     #(APB_SKEW_NS);
     apb_free_time = $realtime;
     fork
-      apb_access(write, REG_ERR_BASE + 12'h018, '0, data, error);
+      apb_access(write, REG_ERR_BASE + 12'(4 * index), '0, data, error);
       begin
         do @(negedge core_clk); while (cyc < first_edge + lead - 1);
-        manual_return_q.push_back(return_t'{0, 127, 1});
+        error_cause(index);
+      end
+      begin
+        if (reset_lead >= 0) begin
+          do @(negedge core_clk); while (cyc < first_edge + reset_lead);
+          core_reset_pulse(RESET_MIN_NS);
+        end
       end
     join
-    if (error) fail($sformatf("ERR_CREDIT %s ended with PSLVERR", write ? "write" : "read"));
+    if (error && reset_lead < 0)
+      fail($sformatf("%s %s ended with PSLVERR", err_name(index), write ? "write" : "read"));
   endtask
 
+  // the model after a clearing write whose trial event, the last one counted, came `offset` cycles after
+  // the clearing cycle; every other event came before it
+  function automatic void model_clear_race(int index, int offset);
+    if (offset < 0) begin
+      error_clear(index, 0);
+    end else if (offset == 0) begin
+      error_clear(index, 1);
+    end else begin
+      error_clear(index, 0);
+      error_add(index, 1);
+    end
+  endfunction
+
   task automatic test_registers();
     logic [31:0] data;
     int head;
@@ -2364,7 +2398,7 @@
       $display("clear sweep: span %0d core edges, leads %0d to %0d", sweep_span(), lead_low, lead_high);
       clear_lead = -1;
       for (int lead = lead_low; lead <= lead_high; lead++) begin
-        clear_race_trial(0, lead, data);
+        clear_race_trial(ERR_CREDIT, 0, lead, data);
         if (data > 1) fail($sformatf("ERR_CREDIT reads %0d with one event", data));
         if (data == 0 && clear_lead < 0) clear_lead = lead;
         if (data == 1 && clear_lead >= 0)
@@ -2381,14 +2415,15 @@
         for (int lead = lead_low; lead <= lead_high; lead++) begin
           for (int k = 0; k < 2; k++) manual_return_q.push_back(return_t'{0, 127, 1});
           cycles(8);
-          clear_race_trial(1, lead, data);
+          clear_race_trial(ERR_CREDIT, 1, lead, data);
           cycles(10);
+          model_clear_race(ERR_CREDIT, lead - clear_lead);
           apb_read(REG_ERR_BASE + 12'h018, value);
-          if (value != (lead > clear_lead ? 1 : 0))
-            fail($sformatf("ERR_CREDIT %0d after a clearing write with its event at lead %0d (clearing cycle at %0d)",
-                           value, lead, clear_lead));
+          if (value != error_model[ERR_CREDIT])
+            fail($sformatf("ERR_CREDIT %0d after a clearing write with its event at lead %0d (clearing cycle at %0d), expected %0d",
+                           value, lead, clear_lead, error_model[ERR_CREDIT]));
           apb_write(REG_ERR_BASE + 12'h018, 0);
-          error_model[ERR_CREDIT] = 0;
+          error_clear(ERR_CREDIT, 0);
         end
       end
     end
@@ -2442,6 +2477,122 @@
     check_credit(0, error ? 0 : 555);
   endtask
 
+  // lists whose walks end in the error of their counter, and a pointer whose count is 0
+  task automatic error_sources();
+    put_record(400, make_record(0, 1, 0, 0, 4000));
+    put_entry(CAUSE_LISTS, make_entry(0, 1, 1, 400, 1, 40));
+    put_entry(CAUSE_LISTS + ERR_HEAD, make_entry(0, 1, 0, 400, 1, 41));
+    put_record(402, make_record(403, 0, 1, 1, 4002));
+    put_record(403, make_record(0, 1, 0, 2, 4003));
+    put_entry(CAUSE_LISTS + ERR_LIST_LONG, make_entry(0, 1, 1, 402, 1, 42));
+    put_record(404, make_record(0, 1, 1, 3, 4004));
+    put_entry(CAUSE_LISTS + ERR_LIST_SHORT, make_entry(0, 1, 1, 404, 2, 43));
+    put_record(406, make_record(0, 1, 0, 127, 4006));
+    put_entry(CAUSE_LISTS + ERR_QUEUE_RANGE, make_entry(0, 1, 1, 406, 1, 44));
+    flush_lists();
+    error_setup();
+  endtask
+
+  // limits and the zero-count pointer, again after every core reset
+  task automatic error_setup();
+    set_limits(0, 3, 1000);
+    zero_pointer = -1;
+    while (zero_pointer < 0) zero_pointer = offer(CAUSE_LISTS, 0, 1, 1);
+    drain(300, "zero-count pointer");
+    if (count_model[zero_pointer] != 0) fail("bench: the zero-count pointer has a count");
+  endtask
+
+  // the first lead whose event a read of the counter misses, which puts that event in the clearing cycle;
+  // the window runs from 5 edges before the end of the crossing's span to 4 after it, 13 to 22 at
+  // 1.1198 ns
+  int clear_leads[ERRORS] = '{default: -1};
+
+  function automatic int clear_low();
+    return sweep_span() - SWEEP_SPAN_SET + 13;
+  endfunction
+
+  function automatic int clear_high();
+    return sweep_span() - SWEEP_SPAN_SET + 22;
+  endfunction
+
+  task automatic find_clear_lead(int index, int low, int high, output int clear_lead);
+    logic [31:0] data;
+    clear_lead = -1;
+    for (int lead = low; lead <= high; lead++) begin
+      clear_race_trial(index, 0, lead, data);
+      if (data > 1) fail($sformatf("%s reads %0d with one event", err_name(index), data));
+      if (data == 0 && clear_lead < 0) clear_lead = lead;
+      if (data == 1 && clear_lead >= 0)
+        fail($sformatf("%s read sees the event at lead %0d after missing it at lead %0d", err_name(index), lead,
+                       clear_lead));
+      drain(300, "read sweep event");
+      apb_check(REG_ERR_BASE + 12'(4 * index), 32'(error_model[index]), "counter after the read sweep event");
+      apb_write(REG_ERR_BASE + 12'(4 * index), 0);
+      error_clear(index, 0);
+    end
+    $display("clear sweep: a read of %s misses an event from lead %0d", err_name(index), clear_lead);
+    if (clear_lead <= low || clear_lead >= high)
+      fail($sformatf("bench: the clear sweep of %s does not reach across the clearing cycle", err_name(index)));
+    else
+      clear_leads[index] = clear_lead;
+  endtask
+
+  // one event before each clearing write, so that the write has a count to clear
+  task automatic clear_write_sweep(int index, int low, int high, int clear_lead);
+    logic [31:0] data;
+    logic [31:0] value;
+    int earlier;
+    for (int lead = low; lead <= high; lead++) begin
+      error_cause(index);
+      drain(300, "event before the clearing write");
+      earlier = error_model[index];
+      clear_race_trial(index, 1, lead, data);
+      drain(300, "clear sweep event");
+      if (error_model[index] != earlier + 1)
+        fail($sformatf("bench: the cause of %s gave %0d events", err_name(index), error_model[index] - earlier));
+      model_clear_race(index, lead - clear_lead);
+      apb_read(REG_ERR_BASE + 12'(4 * index), value);
+      if (value != error_model[index])
+        fail($sformatf("%s %0d after a clearing write with its event at lead %0d (clearing cycle at %0d), expected %0d",
+                       err_name(index), value, lead, clear_lead, error_model[index]));
+      apb_write(REG_ERR_BASE + 12'(4 * index), 0);
+      error_clear(index, 0);
+    end
+  endtask
+
+  // every counter's event swept over the cycles around its clearing write
+  task automatic test_clear_event();
+    int clear_lead;
+    if (zero_pointer < 0) error_sources();
+    $display("clear sweep: span %0d core edges, clearing window %0d to %0d", sweep_span(), clear_low(), clear_high());
+    for (int index = 0; index < ERRORS; index++) begin
+      find_clear_lead(index, clear_low(), clear_high(), clear_lead);
+      if (clear_leads[index] >= 0) clear_write_sweep(index, clear_lead - 2, clear_lead + 2, clear_lead);
+    end
+  endtask
+
+  // a core reset in the clearing cycle, with the counter's event in that cycle too. A zero-segment
+  // descriptor presented after edge N counts on edge N + 2, and a core reset that falls after edge N
+  // clears the counters on edge N + 3.
+  task automatic test_clear_reset();
+    logic [31:0] data;
+    int clear_lead;
+    int clearing_edge;
+    if (zero_pointer < 0) error_sources();
+    for (int index = 0; index < ERRORS; index++) begin
+      if (clear_leads[index] < 0) find_clear_lead(index, clear_low(), clear_high(), clear_lead);
+      if (clear_leads[ERR_DESC] < 0 || clear_leads[index] < 0) continue;
+      clearing_edge = clear_leads[ERR_DESC] + 2;
+      error_cause(index);
+      drain(300, "event before the clearing write");
+      clear_race_trial(index, 1, clear_leads[index], data, clearing_edge - 3);
+      apb_cycles(6);
+      apb_check(REG_ERR_BASE + 12'(4 * index), 32'(error_model[index]),
+                $sformatf("%s after a core reset in its clearing cycle", err_name(index)));
+      error_setup();
+    end
+  endtask
+
   function automatic void bench_init();
     foreach (auto_return_off[q]) auto_return_off[q] = 0;
     foreach (ceiling_until[q]) begin
@@ -2511,8 +2662,14 @@
       "preempt": test_preempt();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_clear_event();
+        test_clear_reset();
+      end
       "both_reset": test_both_reset();
+      "clear_event": test_clear_event();
+      "clear_reset": test_clear_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/repl_model_pkg.sv
+++ b/tb/repl_model_pkg.sv
@@ -248,6 +248,11 @@
     foreach (error_model[i]) error_model[i] = 0;
   endfunction
 
+  // a clearing write keeps an event of its own cycle
+  function automatic void error_clear(int index, bit event_in_cycle);
+    error_model[index] = event_in_cycle ? 1 : 0;
+  endfunction
+
   // reference counts; -1 marks a count left stale by a core reset
   int count_model[POINTERS];
   bit free_due[POINTERS];
