diff --git a/rtl/commit_scheduler.sv b/rtl/commit_scheduler.sv
--- a/rtl/commit_scheduler.sv
+++ b/rtl/commit_scheduler.sv
@@ -153,6 +153,16 @@
   logic tick_pending;
   logic tail;
 
+  // Ticks that wait for their walk are counted, since issue can be held for any number of
+  // tick intervals. Past 1023 the count drops by 512, which keeps at least 16 walks and the
+  // tick number modulo 512.
+  localparam int TICK_COUNT_W = 10;
+
+  logic [TICK_COUNT_W-1:0] ticks_waiting;
+  logic tick_begin;
+
+  assign tick_pending = ticks_waiting != '0;
+
   assign chain_take = sending && !tail && !chained_loaded && !tick_pending && message_valid
                    && !message.is_config && maker_enabled[message.maker]
                    && !maker_tripped[message.maker];
@@ -643,15 +653,16 @@
                         && occupied == '0 && picked == '0 && record_count == '0
                         && credits_home && packets_pending == '0;
 
-  // Once every entry is sent and the first record of each packet has left, requests
+  // Once every entry is sent and every record has reached egress, with the first of each packet
+  // out at the pins, requests
   // issue again to banks whose credits are all home. A bank writes its entries in
   // order, so such a request reads the slot after the whole message.
   logic dispatch_done;
 
   assign dispatch_done = sending && reads_idle
                       && !(read_source && read_pair != read_total)
-                      && occupied == '0 && picked == '0 && packets_pending == '0
-                      && (chained_loaded || !message_valid);
+                      && occupied == '0 && picked == '0 && record_count == '0
+                      && packets_pending == '0 && (chained_loaded || !message_valid);
 
   for (genvar bank = 0; bank < 16; bank++) begin : g_busy
     assign bank_busy[bank] = tail && !credit_two[bank] && bank < NUM_BANKS;
@@ -700,6 +711,7 @@
   // an enabling waits at the head while a sweep covers its maker, and executions go on
   assign enable_waits = enabling && sweep_covered[current.maker];
 
+  assign tick_begin = mode == MODE_TICK_DRAIN && port_empty && pipe_empty && settled;
   assign issue_hold = hold;
   assign port_close = tick || tick_close || mode == MODE_DRAIN;
   assign cfg_maker = current.maker;
@@ -714,7 +726,7 @@
       tail <= 1'b0;
       hold <= 1'b0;
       sweep_pause <= 1'b0;
-      tick_pending <= 1'b0;
+      ticks_waiting <= '0;
       tick_close <= 1'b0;
       tick_start <= 1'b0;
       scrub_request <= 1'b0;
@@ -724,12 +736,16 @@
       settled <= 1'b0;
       single_done <= 1'b0;
     end else begin
-      tick_start <= 1'b0;
       scrub_request <= 1'b0;
       settled <= 1'b0;
 
+      if (tick && !tick_begin && ticks_waiting == '1) begin
+        ticks_waiting <= TICK_COUNT_W'(512);
+      end else begin
+        ticks_waiting <= ticks_waiting + TICK_COUNT_W'(tick) - TICK_COUNT_W'(tick_begin);
+      end
+
       if (tick) begin
-        tick_pending <= 1'b1;
         tick_close <= 1'b1;
       end
 
@@ -752,7 +768,6 @@
       case (mode)
         MODE_EXEC: begin
           if (tick_pending) begin
-            tick_pending <= 1'b0;
             mode <= MODE_TICK_DRAIN;
           end else if (loaded && !enable_waits
                        && (service_count == 6'(SERVICE_CYCLES) || port_empty)) begin
@@ -765,7 +780,6 @@
         // walk and a message of that maker is dropped below.
         MODE_DRAIN: begin
           if (tick_pending) begin
-            tick_pending <= 1'b0;
             mode <= MODE_TICK_DRAIN;
           end else if (port_empty) begin
             hold <= 1'b1;
@@ -785,7 +799,6 @@
         // the pipeline has emptied. An enabling that finds a sweep goes back to the head.
         MODE_WAIT: begin
           if (tick_pending) begin
-            tick_pending <= 1'b0;
             hold <= 1'b0;
             sweep_pause <= 1'b0;
             mode <= MODE_TICK_DRAIN;
@@ -838,15 +851,22 @@
           end
         end
 
+        // The configuration has taken effect at cfg_done, and a disabling one starts its
+        // sweep then. Sweeps pause until the kind 4 record is with egress, so that its
+        // deletes follow the record.
         MODE_CONFIG: begin
           if (cfg_done) begin
             cfg_valid <= 1'b0;
             single_done <= 1'b0;
+            sweep_pause <= 1'b1;
             mode <= MODE_CONFIG_RECORD;
           end
         end
 
         MODE_CONFIG_RECORD: begin
+          if (single_done) begin
+            sweep_pause <= 1'b0;
+          end
           if (single_done && packets_pending == '0) begin
             loaded <= 1'b0;
             hold <= 1'b0;
@@ -855,7 +875,8 @@
           end
         end
 
-        // requests accepted up to the tick issue before the walk
+        // Requests accepted up to the tick issue before the walk. The walk request is held
+        // until protection reports the walk done, since protection takes it only when idle.
         MODE_TICK_DRAIN: begin
           if (port_empty && pipe_empty) begin
             settled <= 1'b1;
@@ -866,11 +887,17 @@
           end
         end
 
+        // The port stays closed while further ticks wait, so no request falls between them.
         MODE_TICK_WALK: begin
           if (tick_done) begin
+            tick_start <= 1'b0;
             scrub_request <= 1'b1;
-            tick_close <= 1'b0;
-            mode <= MODE_EXEC;
+            if (tick_pending || tick) begin
+              mode <= MODE_TICK_DRAIN;
+            end else begin
+              tick_close <= 1'b0;
+              mode <= MODE_EXEC;
+            end
           end
         end
 
diff --git a/rtl/protection.sv b/rtl/protection.sv
--- a/rtl/protection.sv
+++ b/rtl/protection.sv
@@ -407,11 +407,12 @@
         DECREMENT_READ: begin
           decrement_state <= DECREMENT_WRITE;
         end
-        default: begin
+        DECREMENT_WRITE: begin
           if (decrement_write) begin
             decrement_state <= DECREMENT_IDLE;
           end
         end
+        default: decrement_state <= DECREMENT_IDLE;
       endcase
     end
   end
@@ -594,9 +595,7 @@
             state <= STATE_IDLE;
           end
         end
-        default: begin
-          state <= STATE_IDLE;
-        end
+        default: state <= STATE_IDLE;
       endcase
     end
   end
diff --git a/rtl/trip_sequencer.sv b/rtl/trip_sequencer.sv
--- a/rtl/trip_sequencer.sv
+++ b/rtl/trip_sequencer.sv
@@ -262,6 +262,7 @@
     if (!rst) begin
       assert (!(trip_event_valid && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));
       assert (!init_active || walk_ack == '0 || walk_ack == '1);
+      assert (!(scrub_request && scrub_count == 4'hf));
       assert (!trip_event_valid || (trip_event_data[63:41] == '0 && trip_event_data[15:11] == '0 && trip_event_data[7:6] == '0));
     end
   end
diff --git a/tb/pelmo_mmp_tb.sv b/tb/pelmo_mmp_tb.sv
--- a/tb/pelmo_mmp_tb.sv
+++ b/tb/pelmo_mmp_tb.sv
@@ -15,6 +15,7 @@
   localparam real RATE_BOUND = 1.2;
   localparam int WALK_BOUND = 400;
   localparam int READY_RISE_EDGE = 265;
+  localparam int TICK_COUNT_EDGE = 4;
   localparam int TRIP_EVENT_DELAY = 3;
   localparam int SWEEP_BOUND = 4200;
   localparam int WALK_MIN_CYCLES = 256 * 8;
@@ -100,6 +101,7 @@
   int quote_gap_percent;
   int request_gap_percent;
   int book_ready_percent;
+  int book_ready_period;
   int trip_ready_percent;
   bit tick_pending;
   int last_tick_cycle;
@@ -119,12 +121,14 @@
 
   // grants seen at the port, by tag
   bit [31:0] grant_by_tag[int];
+  int grant_cycle_by_tag[int];
 
   // reset sequencing
   int reset_state;
   int reset_first_edge;
   int release_edges;
   int ready_rise_cycle;
+  bit init_tick;
 
   // progress, and the end of a sweep walk that may still run
   int progress_cycle;
@@ -182,6 +186,7 @@
     if (reset_state == 1 && edges >= reset_first_edge + 2) begin
       reset_state = 2;
       model.reset();
+      init_tick = 0;
       checking = 1;
       book_waiting = 0;
       trip_waiting = 0;
@@ -213,6 +218,7 @@
         trip_queue_empty = !trip_valid && model.trip_events.size() == 0;
         if (trace) $display("%0d grant %s", cycle, grant_text(exec_grant_data));
         grant_by_tag[exec_grant_data[15:0]] = exec_grant_data;
+        grant_cycle_by_tag[exec_grant_data[15:0]] = cycle;
         model.grant(exec_grant_data, cycle);
         check_model();
         if (exec_grant_data[19] && trip_queue_empty && reset_state == 0) begin
@@ -275,10 +281,16 @@
       if (walk_bound_check && tick_cycle != 0 && cycle == tick_cycle + WALK_BOUND + 1 && !ready_after_tick) begin
         fail("exec_req_ready still low 400 cycles after a tick");
       end
+      if (init_tick && ready_after_tick) init_tick = 0;
+      if (init_tick && cycle > ready_rise_cycle + WALK_BOUND) begin
+        fail($sformatf("exec_req_ready still low %0d cycles after quote_tready rose, with a tick counted in the initialization walk",
+                       WALK_BOUND));
+      end
     end
 
     // inputs
-    book_tready = chance(book_ready_percent);
+    if (book_ready_period != 0) book_tready = cycle % book_ready_period == 0;
+    else book_tready = chance(book_ready_percent);
     trip_ready = chance(trip_ready_percent);
     tick = tick_pending;
     tick_pending = 0;
@@ -326,6 +338,16 @@
       end
     end
 
+    // A tick in the initialization walk counts from the fourth edge after the rise of
+    // rst_n, when the core leaves reset. Its walk follows the initialization walk.
+    if (tick && reset_state == 2 && rst_n && cycle - release_edges >= TICK_COUNT_EDGE) begin
+      if (trace) $display("%0d tick at edge %0d after the rise of rst_n", cycle, cycle - release_edges);
+      model.tick();
+      tick_cycle = cycle;
+      ready_after_tick = 0;
+      init_tick = 1;
+    end
+
     // the grant bound holds only with both readys high, no tick and no enabling applied
     if (!book_tready || !trip_ready || tick || reset_state != 0 || (tick_cycle != 0 && !ready_after_tick) ||
         model.enabling_applied(WALK_MIN_CYCLES)) begin
@@ -360,7 +382,7 @@
         fail($sformatf("readys still low after rising edge %0d from the rise of rst_n, expected up at edge %0d or %0d",
                        edges - release_edges, READY_RISE_EDGE, READY_RISE_EDGE + 1));
       end
-    end else if (!rst_n || {quote_tready, exec_req_ready} !== 2'b11) begin
+    end else if (!rst_n || !({quote_tready, exec_req_ready} === 2'b11 || (init_tick && {quote_tready, exec_req_ready} === 2'b10))) begin
       fail($sformatf("ready outputs %b during reset or rising apart", {quote_tready, exec_req_ready}));
     end else if (edges - release_edges < READY_RISE_EDGE) begin
       fail($sformatf("readys rose at rising edge %0d from the rise of rst_n, expected edge %0d or %0d",
@@ -394,6 +416,13 @@
 
   // stimulus helpers
 
+  // +part=NAME runs only that part of a test
+  function automatic bit part_selected(string name);
+    string part;
+    if (!$value$plusargs("part=%s", part)) return 1;
+    return part == name;
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(stepped);
   endtask
@@ -610,6 +639,16 @@
     rst_n = 1;
   endtask
 
+  // A later case in the same run starts from a reset, with the ready knobs as at the start.
+  task automatic next_case();
+    wait_idle();
+    apply_reset(8, 0.5);
+    book_ready_percent = 100;
+    book_ready_period = 0;
+    trip_ready_percent = 100;
+    wait_ready();
+  endtask
+
   `include "workload.svh"
   `include "latency.svh"
   `include "ordering.svh"
@@ -620,6 +659,10 @@
   `include "mix.svh"
   `include "slots.svh"
   `include "hot_bank.svh"
+  `include "tick_queue.svh"
+  `include "commit_order.svh"
+  `include "config_order.svh"
+  `include "reset_tick.svh"
 
   initial begin
     int limit_cycles;
@@ -643,6 +686,7 @@
     quote_gap_percent = 0;
     request_gap_percent = 0;
     book_ready_percent = 100;
+    book_ready_period = 0;
     trip_ready_percent = 100;
     tick_pending = 0;
     last_tick_cycle = -TICK_SPACING;
@@ -657,6 +701,7 @@
     reset_first_edge = 1;
     release_edges = 0;
     ready_rise_cycle = 0;
+    init_tick = 0;
     next_id = 1;
     next_tag = 0;
     max_latency = 0;
@@ -693,15 +738,33 @@
     case (test_name)
       "workload": run_workload();
       "latency": run_latency();
-      "ordering": run_ordering();
+      "ordering": begin
+        run_commit_order();
+        next_case();
+        run_config_order();
+        next_case();
+        run_ordering();
+      end
       "validation": run_validation();
       "slot_range": run_slot_range();
       "sweep": run_sweep();
-      "window": run_window();
-      "reset": run_reset();
+      "window": begin
+        run_tick_queue();
+        next_case();
+        run_window();
+      end
+      "reset": begin
+        run_reset_tick();
+        next_case();
+        run_reset();
+      end
       "mix": run_mix();
       "slots": run_slots();
       "hot_bank": run_hot_bank();
+      "tick_queue": run_tick_queue();
+      "commit_order": run_commit_order();
+      "config_order": run_config_order();
+      "reset_tick": run_reset_tick();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
