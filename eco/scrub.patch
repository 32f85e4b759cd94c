diff --git a/rtl/bank_crossbar.sv b/rtl/bank_crossbar.sv
--- a/rtl/bank_crossbar.sv
+++ b/rtl/bank_crossbar.sv
@@ -19,6 +19,7 @@
   input  walk_op_t             walk_op,
   output logic [NUM_BANKS-1:0] walk_ack,
 
+  output logic                 delete_held,
   output logic [NUM_BANKS-1:0]               delete_valid,
   output logic [NUM_BANKS-1:0][ROW_W-1:0]    delete_row,
   output logic [NUM_BANKS-1:0][MAKER_W-1:0]  delete_maker,
@@ -97,11 +98,10 @@
       .walk_op      (walk_reg),
       .walk_ack     (bank_walk_ack[bank]),
       .delete_valid (delete_valid[bank]),
+      .delete_row   (delete_row[bank]),
       .delete_maker (delete_maker[bank]),
       .delete_ready (delete_ready[bank])
     );
-
-    assign delete_row[bank] = walk_reg.row;
   end
 
   for (genvar bank = NUM_BANKS; bank < 16; bank++) begin : g_absent
@@ -119,14 +119,17 @@
 
   assign bank_rdata = rdata_by_bank[read_bank];
 
-  // a bank acknowledges a row only after egress has taken its delete
+  // A bank acknowledges a row once it has written it. Whether any bank still holds a
+  // delete for egress is registered beside the acknowledges.
   always_ff @(posedge clk) begin
     if (rst) begin
       commit_done <= '0;
       walk_ack <= '0;
+      delete_held <= 1'b0;
     end else begin
       commit_done <= bank_commit_done;
       walk_ack <= bank_walk_ack;
+      delete_held <= delete_valid != '0;
     end
   end
 
diff --git a/rtl/pelmo_mmp.sv b/rtl/pelmo_mmp.sv
--- a/rtl/pelmo_mmp.sv
+++ b/rtl/pelmo_mmp.sv
@@ -287,6 +287,7 @@
   // banks and sweep
   walk_op_t                           walk_op;
   logic [NUM_BANKS-1:0]               walk_ack;
+  logic                               delete_held;
   logic [NUM_BANKS-1:0]               delete_valid;
   logic [NUM_BANKS-1:0][ROW_W-1:0]    delete_row;
   logic [NUM_BANKS-1:0][MAKER_W-1:0]  delete_maker;
@@ -306,6 +307,7 @@
     .commit_done  (commit_done),
     .walk_op      (walk_op),
     .walk_ack     (walk_ack),
+    .delete_held  (delete_held),
     .delete_valid (delete_valid),
     .delete_row   (delete_row),
     .delete_maker (delete_maker),
@@ -330,6 +332,7 @@
     .tick_now         (tick_now),
     .walk_op          (walk_op),
     .walk_ack         (walk_ack),
+    .delete_held      (delete_held),
     .sweep_pause      (sweep_pause),
     .sweep_quiet      (sweep_quiet),
     .scrub_request    (scrub_request),
diff --git a/rtl/slot_bank.sv b/rtl/slot_bank.sv
--- a/rtl/slot_bank.sv
+++ b/rtl/slot_bank.sv
@@ -20,6 +20,7 @@
   output logic               walk_ack,
 
   output logic               delete_valid,
+  output logic [ROW_W-1:0]   delete_row,
   output logic [MAKER_W-1:0] delete_maker,
   input  logic               delete_ready
 );
@@ -210,7 +211,7 @@
       walk_pending <= walk_want && !walk_done;
       delete_valid <= delete_now || (delete_valid && !delete_ready);
       commit_done <= fifo_pop;
-      walk_ack <= (walk_done && !delete_now) || (delete_valid && delete_ready);
+      walk_ack <= walk_done;
     end
   end
 
@@ -224,8 +225,11 @@
     end
   end
 
+  // A row is acknowledged once it is written, and its delete waits here for egress with
+  // its own row, since the next row may start before egress takes it.
   always_ff @(posedge clk) begin
     if (delete_now) begin
+      delete_row <= op_row;
       delete_maker <= stage_hold ? hold_maker : old_word.maker;
     end
   end
@@ -277,6 +281,7 @@
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!(exec_read_valid && exec_write_valid));
+      assert (!(delete_now && delete_valid && !delete_ready));
       assert (3'(fifo_count) + 3'(commit_a_valid) + 3'(commit_b_valid) - 3'(fifo_pop) <= 3'd2);
     end
   end
diff --git a/rtl/trip_sequencer.sv b/rtl/trip_sequencer.sv
--- a/rtl/trip_sequencer.sv
+++ b/rtl/trip_sequencer.sv
@@ -22,6 +22,7 @@
   input  logic [TICK_W-1:0]    tick_now,
   output walk_op_t             walk_op,
   input  logic [NUM_BANKS-1:0] walk_ack,
+  input  logic                 delete_held,
   input  logic                 sweep_pause,
   output logic                 sweep_quiet,
   input  logic                 scrub_request,
@@ -151,6 +152,7 @@
   logic                 scrub_pending;
   logic [3:0]           scrub_count;
   logic                 row_active;
+  logic                 delete_wait;
   logic [NUM_BANKS-1:0] ack_seen;
   logic                 init_active;
   logic [8:0]           init_acks;
@@ -163,14 +165,16 @@
   logic                 sweep_finish;
   logic                 joining;
 
+  // A row that may delete starts only once egress has taken every delete, and a scrub row
+  // never waits for egress: while a delete waits it runs without the sweep mask.
   assign can_start = !init_active && !row_active && !sweep_pause;
   assign scrub_pending = scrub_count != '0;
   assign start_scrub = can_start && scrub_pending;
-  assign start_sweep = can_start && !scrub_pending && rows_left != 9'd0;
+  assign start_sweep = can_start && !delete_wait && !scrub_pending && rows_left != 9'd0;
   assign start_init = init_active && rows_left != 9'd0;
   assign row_start = start_scrub || start_sweep || start_init;
   assign row_finish = row_active && (ack_seen | walk_ack) == '1;
-  assign sweep_finish = !init_active && !row_active && rows_left == 9'd0;
+  assign sweep_finish = !init_active && !row_active && !delete_wait && rows_left == 9'd0;
   assign joining = join_bits != '0;
 
   always_ff @(posedge clk) begin
@@ -181,6 +185,7 @@
       scrub_row <= '0;
       scrub_count <= '0;
       row_active <= 1'b0;
+      delete_wait <= 1'b0;
       init_active <= 1'b1;
       init_acks <= '0;
       init_done <= 1'b0;
@@ -200,6 +205,8 @@
       // Requests are counted, so a tick whose row waits behind a long pause is not lost.
       scrub_count <= scrub_count + 4'(scrub_request && scrub_count != 4'hf) - 4'(start_scrub);
       row_active <= (start_scrub || start_sweep) || (row_active && !row_finish);
+      // a delete of a row acknowledged at this edge is in delete_held, one edge behind
+      delete_wait <= delete_held;
       // banks clear in lockstep, so every bank acknowledges the same cycle
       if (init_active && walk_ack == '1) begin
         init_acks <= init_acks + 9'd1;
@@ -237,7 +244,7 @@
   always_ff @(posedge walk_clk) begin
     walk_clear <= start_init;
     walk_row <= start_scrub ? scrub_row : sweep_row;
-    walk_mask <= start_init ? '0 : sweep_set;
+    walk_mask <= (start_init || delete_wait) ? '0 : sweep_set;
     walk_tick <= tick_now;
   end
 
@@ -255,7 +262,7 @@
   assign walk_op.sweep_mask = walk_mask;
   assign walk_op.tick_now = walk_tick;
 
-  assign sweep_quiet = !init_active && !row_active;
+  assign sweep_quiet = !init_active && !row_active && !delete_wait;
   assign sweep_covered = sweep_set | pending_bits;
 
   always_ff @(posedge clk) begin
diff --git a/tb/pelmo_mmp_tb.sv b/tb/pelmo_mmp_tb.sv
--- a/tb/pelmo_mmp_tb.sv
+++ b/tb/pelmo_mmp_tb.sv
@@ -123,6 +123,10 @@
   bit [31:0] grant_by_tag[int];
   int grant_cycle_by_tag[int];
 
+  // status and trip bit required of a coming grant, by tag
+  bit [3:0] grant_required[int];
+  string grant_required_text[int];
+
   // reset sequencing
   int reset_state;
   int reset_first_edge;
@@ -219,6 +223,7 @@
         if (trace) $display("%0d grant %s", cycle, grant_text(exec_grant_data));
         grant_by_tag[exec_grant_data[15:0]] = exec_grant_data;
         grant_cycle_by_tag[exec_grant_data[15:0]] = cycle;
+        check_required_grant(exec_grant_data);
         model.grant(exec_grant_data, cycle);
         check_model();
         if (exec_grant_data[19] && trip_queue_empty && reset_state == 0) begin
@@ -558,6 +563,7 @@
     data[50:35] = price[15:0];
     data[60:51] = quantity[9:0];
     grant_by_tag.delete(next_tag & 16'hffff);
+    grant_required.delete(next_tag & 16'hffff);
     next_tag++;
     return data;
   endfunction
@@ -623,6 +629,26 @@
     end
   endtask
 
+  // The outcome is checked as the grant arrives, ahead of the model, so that a wrong grant
+  // is reported against the case's own expectation.
+  task automatic require_grant(int tag, int status, bit trip, string what);
+    grant_required[tag & 16'hffff] = {trip, status[2:0]};
+    grant_required_text[tag & 16'hffff] = what;
+  endtask
+
+  task automatic check_required_grant(bit [31:0] data);
+    int tag;
+    tag = data[15:0];
+    if (grant_required.exists(tag)) begin
+      if (data[19:16] != grant_required[tag]) begin
+        fail($sformatf("%s: %s, expected status %0d trip %0d", grant_required_text[tag], grant_text(data),
+                       grant_required[tag][2:0], grant_required[tag][3]));
+      end
+      grant_required.delete(tag);
+      grant_required_text.delete(tag);
+    end
+  endtask
+
   // reset at a given offset into the cycle, held low for a whole number of cycles
   task automatic apply_reset(int low_cycles, real offset);
     realtime fall;
@@ -663,6 +689,7 @@
   `include "commit_order.svh"
   `include "config_order.svh"
   `include "reset_tick.svh"
+  `include "scrub_stall.svh"
 
   initial begin
     int limit_cycles;
@@ -747,7 +774,11 @@
       end
       "validation": run_validation();
       "slot_range": run_slot_range();
-      "sweep": run_sweep();
+      "sweep": begin
+        run_scrub_stall();
+        next_case();
+        run_sweep();
+      end
       "window": begin
         run_tick_queue();
         next_case();
@@ -765,6 +796,7 @@
       "commit_order": run_commit_order();
       "config_order": run_config_order();
       "reset_tick": run_reset_tick();
+      "scrub_stall": run_scrub_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
