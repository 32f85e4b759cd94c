diff --git a/rtl/exec_pipeline.sv b/rtl/exec_pipeline.sv
index 52e6f53..ccae8f6 100644
--- a/rtl/exec_pipeline.sv
+++ b/rtl/exec_pipeline.sv
@@ -42,6 +42,7 @@ module exec_pipeline
   output logic [BUCKET_W-1:0] check_old_bucket,
   output logic [TAG_W-1:0] check_tag,
   input  logic prot_refuse,
+  input  logic prot_tripped,
   input  logic prot_trip
 );
 
@@ -322,7 +323,15 @@ module exec_pipeline
   logic [2:0] grant_status;
   logic granted;
 
-  assign grant_status = prot_refuse ? STATUS_MAKER : check_status;
+  always_comb begin
+    if (prot_tripped) begin
+      grant_status = STATUS_TRIPPED;
+    end else if (prot_refuse) begin
+      grant_status = STATUS_MAKER;
+    end else begin
+      grant_status = check_status;
+    end
+  end
   assign granted = grant_status == STATUS_GRANTED;
   assign write_next = stage_valid[3] && granted;
 
diff --git a/rtl/pelmo_mmp.sv b/rtl/pelmo_mmp.sv
index a58f87b..7cab875 100644
--- a/rtl/pelmo_mmp.sv
+++ b/rtl/pelmo_mmp.sv
@@ -74,6 +74,7 @@ module pelmo_mmp
   logic [BUCKET_W-1:0] check_old_bucket;
   logic [TAG_W-1:0]    check_tag;
   logic                prot_refuse;
+  logic                prot_tripped;
   logic                prot_trip;
   logic [MAKERS-1:0]   maker_enabled;
   logic [MAKERS-1:0]   maker_tripped;
@@ -130,6 +131,7 @@ module pelmo_mmp
     .check_old_bucket (check_old_bucket),
     .check_tag        (check_tag),
     .prot_refuse      (prot_refuse),
+    .prot_tripped     (prot_tripped),
     .prot_trip        (prot_trip)
   );
 
@@ -148,6 +150,7 @@ module pelmo_mmp
     .check_old_bucket (check_old_bucket),
     .check_tag        (check_tag),
     .prot_refuse      (prot_refuse),
+    .prot_tripped     (prot_tripped),
     .prot_trip        (prot_trip),
     .maker_enabled    (maker_enabled),
     .maker_tripped    (maker_tripped),
diff --git a/rtl/pelmo_pkg.sv b/rtl/pelmo_pkg.sv
index 370effb..63f53d4 100644
--- a/rtl/pelmo_pkg.sv
+++ b/rtl/pelmo_pkg.sv
@@ -41,6 +41,7 @@ package pelmo_pkg;
   localparam logic [2:0] STATUS_STALE = 3'd2;
   localparam logic [2:0] STATUS_PRICE = 3'd3;
   localparam logic [2:0] STATUS_QUANTITY = 3'd4;
+  localparam logic [2:0] STATUS_TRIPPED = 3'd5;
 
   // quote header types
   localparam logic [7:0] TYPE_QUOTE = 8'd1;
diff --git a/rtl/protection.sv b/rtl/protection.sv
index 5732f9d..09319a5 100644
--- a/rtl/protection.sv
+++ b/rtl/protection.sv
@@ -16,6 +16,7 @@ module protection
   input  logic [BUCKET_W-1:0] check_old_bucket,
   input  logic [TAG_W-1:0] check_tag,
   output logic prot_refuse,
+  output logic prot_tripped,
   output logic prot_trip,
 
   output logic [MAKERS-1:0] maker_enabled,
@@ -286,6 +287,7 @@ module protection
   assign cause = forward_hit ? exceeded(forward_after, base_limits) : exceeded(base_after, base_limits);
 
   assign prot_refuse = !enabled[check_maker] || tripped[check_maker];
+  assign prot_tripped = tripped[check_maker];
   assign granted = check_valid && check_slot_ok && !prot_refuse;
   assign prot_trip = granted && cause != 3'd0;
 
diff --git a/tb/pelmo_mmp_tb.sv b/tb/pelmo_mmp_tb.sv
index a567552..c9e2636 100644
--- a/tb/pelmo_mmp_tb.sv
+++ b/tb/pelmo_mmp_tb.sv
@@ -117,6 +117,9 @@ module pelmo_mmp_tb;
   int trip_due_cycle;
   int trips_timed;
 
+  // grants seen at the port, by tag
+  bit [31:0] grant_by_tag[int];
+
   // reset sequencing
   int reset_state;
   int reset_first_edge;
@@ -209,6 +212,7 @@ module pelmo_mmp_tb;
         bit trip_queue_empty;
         trip_queue_empty = !trip_valid && model.trip_events.size() == 0;
         if (trace) $display("%0d grant %s", cycle, grant_text(exec_grant_data));
+        grant_by_tag[exec_grant_data[15:0]] = exec_grant_data;
         model.grant(exec_grant_data, cycle);
         check_model();
         if (exec_grant_data[19] && trip_queue_empty && reset_state == 0) begin
@@ -524,6 +528,7 @@ module pelmo_mmp_tb;
     data[34] = side[0];
     data[50:35] = price[15:0];
     data[60:51] = quantity[9:0];
+    grant_by_tag.delete(next_tag & 16'hffff);
     next_tag++;
     return data;
   endfunction
@@ -573,6 +578,22 @@ module pelmo_mmp_tb;
     end
   endtask
 
+  task automatic wait_grant(int tag);
+    while (!grant_by_tag.exists(tag & 16'hffff)) @(stepped);
+  endtask
+
+  // the status and trip bit that the port gave the request with this tag
+  task automatic expect_grant(int tag, int status, bit trip, string what);
+    bit [31:0] data;
+    if (!grant_by_tag.exists(tag & 16'hffff)) begin
+      fail($sformatf("%s: no grant for tag %0d", what, tag & 16'hffff));
+    end
+    data = grant_by_tag[tag & 16'hffff];
+    if (data[18:16] != status || data[19] != trip) begin
+      fail($sformatf("%s: %s, expected status %0d trip %0d", what, grant_text(data), status, trip));
+    end
+  endtask
+
   // reset at a given offset into the cycle, held low for a whole number of cycles
   task automatic apply_reset(int low_cycles, real offset);
     realtime fall;
diff --git a/tb/pelmo_model.sv b/tb/pelmo_model.sv
index 6bfaed6..e284bae 100644
--- a/tb/pelmo_model.sv
+++ b/tb/pelmo_model.sv
@@ -497,7 +497,9 @@ package pelmo_model_pkg;
       side_price = side ? slots[slot].ask_price : slots[slot].bid_price;
       quoted = side ? slots[slot].ask_quoted : slots[slot].bid_quoted;
       remaining = side ? slots[slot].ask_remaining : slots[slot].bid_remaining;
-      if (!enabled[maker] || tripped[maker]) begin
+      if (tripped[maker]) begin
+        status = 5;
+      end else if (!enabled[maker]) begin
         status = 1;
       end else if (!slot_exists(slot) || !slots[slot].valid || slots[slot].maker != maker || quoted == 0) begin
         status = 2;
diff --git a/tests/cases/ordering.svh b/tests/cases/ordering.svh
index 60d7c7a..e0bf1da 100644
--- a/tests/cases/ordering.svh
+++ b/tests/cases/ordering.svh
@@ -82,7 +82,7 @@ task automatic forwarded_trip(int maker, int spacing, bit between);
   request_at(maker, first, 0, 40, 1, start + spacing + 1);
   expect_accepted(start + spacing + 1);
   wait_idle();
-  if (model.last_status != 1) fail($sformatf("execution behind a trip at distance %0d: status %0d, not 1", spacing, model.last_status));
+  if (model.last_status != 5) fail($sformatf("execution behind a trip at distance %0d: status %0d, not 5", spacing, model.last_status));
   expect_tripped(maker, 1, $sformatf("contracts forwarded at distance %0d", spacing));
 endtask
 
diff --git a/tests/cases/reset.svh b/tests/cases/reset.svh
index f427e64..46b5b85 100644
--- a/tests/cases/reset.svh
+++ b/tests/cases/reset.svh
@@ -39,6 +39,7 @@ endtask
 task automatic run_reset();
   entry_t list[$];
   int id;
+  int tag;
 
   // mid-traffic, held low for exactly the minimum, falling before a rising edge
   setup_makers();
@@ -96,4 +97,26 @@ task automatic run_reset();
   send_request(4, slot_of(5, 5), 0, 10, 41);
   wait_idle();
   expect_tripped(4, 1, "trip after the resets");
+
+  // reset clears the trip flag, so the tripped maker's first request after it is refused as disabled
+  tag = next_tag;
+  send_request(4, slot_of(6, 6), 0, 10, 1);
+  busy_traffic(200);
+  while (!grant_by_tag.exists(tag & 16'hffff)) busy_traffic(20);
+  expect_grant(tag, 5, 0, "tripped maker in the traffic before the reset");
+  busy_traffic(100);
+  apply_reset(8, 0.65);
+  tag = next_tag;
+  send_request(4, slot_of(5, 5), 0, 10, 1);
+  send_request(4, slot_of(6, 6), 1, 11, 1);
+  send_request(1, slot_of(0, 0), 0, 10, 1);
+  wait_ready();
+  if (last_request_accept != ready_rise_cycle) begin
+    fail($sformatf("readys rose in cycle %0d, first request taken in %0d", ready_rise_cycle, last_request_accept));
+  end
+  wait_idle();
+  expect_tripped(4, 0, "reset after a trip");
+  expect_grant(tag, 1, 0, "tripped maker's request in the first cycle after reset");
+  expect_grant(tag + 1, 1, 0, "tripped maker's second request after reset");
+  expect_grant(tag + 2, 1, 0, "another maker's request after reset");
 endtask
diff --git a/tests/cases/validation.svh b/tests/cases/validation.svh
index 67eeae0..dc59a0e 100644
--- a/tests/cases/validation.svh
+++ b/tests/cases/validation.svh
@@ -137,6 +137,190 @@ task automatic join_per_maker();
   wait_idle();
 endtask
 
+// Refusals by the trip flag and by the enable, in the order 5, 1, 2, 3, 4, 0. Each
+// request of a tripped or disabled maker would be granted, stale, mispriced or oversized
+// without its flag. The slots in rows 245 to 253 are placed where a walk that starts at
+// the trip or the disable comes last, so that they are still live when those requests
+// read them.
+task automatic tripped_refusals();
+  entry_t list[$];
+  int tags[$];
+  int start;
+  int config_id;
+
+  // maker 41 trips, then the next cycle and every kind of fault behind it
+  enable_maker(41, 2, FULL_LIMIT, 511);
+  wait_idle();
+  list = {make_entry(slot_of(100, 1), 500, 100, 501, 100), make_entry(slot_of(100, 2), 510, 100, 511, 100),
+          make_entry(slot_of(245, 3), 520, 100, 521, 100), make_entry(slot_of(246, 4), 530, 100, 531, 100),
+          make_entry(slot_of(247, 5), 540, 100, 541, 100)};
+  quote(41, list);
+  list = {make_entry(slot_of(100, 6), 600, 100, 601, 100), make_entry(slot_of(100, 8), 610, 100, 611, 100)};
+  quote(1, list);
+  wait_idle();
+  wait_cycles(10);
+  start = cycle + 2;
+  tags = {next_tag};
+  request_at(41, slot_of(100, 1), 0, 500, 3, start);
+  tags.push_back(next_tag);
+  send_request(41, slot_of(100, 2), 0, 510, 1);
+  tags.push_back(next_tag);
+  send_request(41, slot_of(101, 7), 0, 500, 1);
+  tags.push_back(next_tag);
+  send_request(41, slot_of(100, 6), 0, 600, 1);
+  tags.push_back(next_tag);
+  send_request(41, slot_of(245, 3), 0, 519, 1);
+  tags.push_back(next_tag);
+  send_request(41, slot_of(246, 4), 1, 531, 101);
+  tags.push_back(next_tag);
+  send_request(41, slot_of(247, 5), 1, 541, 0);
+  tags.push_back(next_tag);
+  send_request(1, slot_of(100, 8), 0, 610, 1);
+  expect_accepted(start);
+  expect_accepted(start + 1);
+  wait_idle();
+  expect_grant(tags[0], 0, 1, "tripping execution");
+  expect_grant(tags[1], 5, 0, "execution of a tripped maker in the next cycle");
+  expect_grant(tags[2], 5, 0, "tripped maker on an empty slot");
+  expect_grant(tags[3], 5, 0, "tripped maker on another maker's slot");
+  expect_grant(tags[4], 5, 0, "tripped maker at a wrong price");
+  expect_grant(tags[5], 5, 0, "tripped maker over the remaining size");
+  expect_grant(tags[6], 5, 0, "tripped maker with quantity 0");
+  expect_grant(tags[7], 0, 0, "another maker behind the trip");
+
+  // maker 42 trips and is disabled, which keeps its trip flag, then is enabled again
+  enable_maker(42, 0, FULL_LIMIT, 511);
+  wait_idle();
+  list = {make_entry(slot_of(102, 2), 700, 50, 701, 50), make_entry(slot_of(248, 6), 710, 50, 711, 50),
+          make_entry(slot_of(249, 7), 720, 50, 721, 50)};
+  quote(42, list);
+  wait_idle();
+  tags = {next_tag};
+  send_request(42, slot_of(102, 2), 0, 700, 1);
+  wait_grant(tags[0]);
+  send_config(42, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
+  while (model.message_outcome(config_id) != OUTCOME_APPLIED) @(stepped);
+  tags.push_back(next_tag);
+  send_request(42, slot_of(248, 6), 0, 710, 1);
+  tags.push_back(next_tag);
+  send_request(42, slot_of(249, 7), 1, 722, 1);
+  wait_idle();
+  expect_tripped(42, 1, "disabled after its trip");
+  send_config(42, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
+  list = {make_entry(slot_of(103, 3), 730, 50, 731, 50)};
+  quote(42, list);
+  wait_idle();
+  expect_outcome(config_id, OUTCOME_APPLIED, 0, "enabling of a tripped and disabled maker");
+  expect_tripped(42, 0, "enabled again after its trip");
+  tags.push_back(next_tag);
+  send_request(42, slot_of(248, 6), 0, 710, 1);
+  tags.push_back(next_tag);
+  send_request(42, slot_of(103, 3), 0, 730, 1);
+  wait_idle();
+  expect_grant(tags[0], 0, 1, "tripping execution before the disable");
+  expect_grant(tags[1], 5, 0, "tripped and disabled maker on a live slot");
+  expect_grant(tags[2], 5, 0, "tripped and disabled maker at a wrong price");
+  expect_grant(tags[3], 2, 0, "swept slot after enabling again");
+  expect_grant(tags[4], 0, 0, "new slot after enabling again");
+
+  // makers 43 and 44 trip in consecutive cycles
+  enable_maker(43, 0, FULL_LIMIT, 511);
+  enable_maker(44, 0, FULL_LIMIT, 511);
+  wait_idle();
+  list = {make_entry(slot_of(104, 0), 800, 50, 801, 50), make_entry(slot_of(104, 9), 800, 50, 801, 50),
+          make_entry(slot_of(250, 10), 800, 50, 801, 50)};
+  quote(43, list);
+  list = {make_entry(slot_of(105, 11), 810, 50, 811, 50), make_entry(slot_of(105, 12), 810, 50, 811, 50),
+          make_entry(slot_of(251, 13), 810, 50, 811, 50)};
+  quote(44, list);
+  wait_idle();
+  wait_cycles(10);
+  start = cycle + 2;
+  tags = {next_tag};
+  request_at(43, slot_of(104, 0), 0, 800, 1, start);
+  tags.push_back(next_tag);
+  send_request(44, slot_of(105, 11), 0, 810, 1);
+  tags.push_back(next_tag);
+  send_request(43, slot_of(104, 9), 0, 800, 1);
+  tags.push_back(next_tag);
+  send_request(44, slot_of(105, 12), 0, 810, 1);
+  tags.push_back(next_tag);
+  send_request(43, slot_of(250, 10), 1, 801, 1);
+  tags.push_back(next_tag);
+  send_request(44, slot_of(251, 13), 1, 811, 1);
+  tags.push_back(next_tag);
+  send_request(1, slot_of(100, 6), 1, 601, 1);
+  for (int i = 0; i < 4; i++) expect_accepted(start + i);
+  wait_idle();
+  expect_grant(tags[0], 0, 1, "first of two trips in consecutive cycles");
+  expect_grant(tags[1], 0, 1, "second of two trips in consecutive cycles");
+  for (int i = 2; i < 6; i++) expect_grant(tags[i], 5, 0, $sformatf("maker %0d after two trips", i % 2 == 0 ? 43 : 44));
+  expect_grant(tags[6], 0, 0, "another maker after two trips");
+
+  // maker 45 is never enabled, and maker 46 is disabled with its slots still live
+  enable_maker(46, FULL_LIMIT, FULL_LIMIT, 511);
+  wait_idle();
+  list = {make_entry(slot_of(252, 0), 900, 50, 901, 50), make_entry(slot_of(252, 1), 900, 50, 901, 50),
+          make_entry(slot_of(253, 2), 900, 50, 901, 50), make_entry(slot_of(253, 3), 900, 50, 901, 50)};
+  quote(46, list);
+  wait_idle();
+  tags = {next_tag};
+  send_request(45, slot_of(106, 1), 0, 900, 1);
+  tags.push_back(next_tag);
+  send_request(45, slot_of(100, 6), 0, 600, 1);
+  tags.push_back(next_tag);
+  send_request(45, slot_of(100, 8), 0, 611, 1);
+  tags.push_back(next_tag);
+  send_request(45, slot_of(252, 0), 1, 901, 0);
+  wait_idle();
+  send_config(46, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
+  while (model.message_outcome(config_id) != OUTCOME_APPLIED) @(stepped);
+  tags.push_back(next_tag);
+  send_request(46, slot_of(252, 0), 0, 900, 1);
+  tags.push_back(next_tag);
+  send_request(46, slot_of(252, 1), 0, 899, 1);
+  tags.push_back(next_tag);
+  send_request(46, slot_of(253, 2), 1, 901, 51);
+  tags.push_back(next_tag);
+  send_request(46, slot_of(253, 3), 1, 901, 0);
+  tags.push_back(next_tag);
+  send_request(46, slot_of(106, 2), 0, 900, 1);
+  wait_idle();
+  expect_tripped(46, 0, "disabled without a trip");
+  expect_grant(tags[0], 1, 0, "maker never enabled on an empty slot");
+  expect_grant(tags[1], 1, 0, "maker never enabled on another maker's slot");
+  expect_grant(tags[2], 1, 0, "maker never enabled at a wrong price on another maker's slot");
+  expect_grant(tags[3], 1, 0, "maker never enabled with quantity 0 on another maker's slot");
+  expect_grant(tags[4], 1, 0, "disabled maker on its live slot");
+  expect_grant(tags[5], 1, 0, "disabled maker at a wrong price");
+  expect_grant(tags[6], 1, 0, "disabled maker over the remaining size");
+  expect_grant(tags[7], 1, 0, "disabled maker with quantity 0");
+  expect_grant(tags[8], 1, 0, "disabled maker on an empty slot");
+endtask
+
+// Maker 47 executes once in every bank, and the walk of maker 48's trip passes those
+// rows in the same tick. The records are then current, so a second execution on each slot
+// moves no series, and 16 series stay within a series limit of 16.
+task automatic walk_keeps_records();
+  entry_t list[$];
+  enable_maker(47, FULL_LIMIT, FULL_LIMIT, NUM_BANKS);
+  enable_maker(48, 0, FULL_LIMIT, 511);
+  wait_idle();
+  for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(109, bank), 950, 50, 951, 50));
+  quote(47, list);
+  list = {make_entry(slot_of(110, 0), 960, 50, 961, 50)};
+  quote(48, list);
+  wait_idle();
+  for (int bank = 0; bank < NUM_BANKS; bank++) send_request(47, slot_of(109, bank), 0, 950, 1);
+  wait_idle();
+  send_request(48, slot_of(110, 0), 0, 960, 1);
+  wait_idle();
+  expect_tripped(48, 1, "one contract against a limit of 0");
+  for (int bank = 0; bank < NUM_BANKS; bank++) send_request(47, slot_of(109, bank), 1, 951, 1);
+  wait_idle();
+  expect_tripped(47, 0, "the same 16 series after a walk in the same tick");
+endtask
+
 task automatic run_validation();
   bit [255:0] header;
   bit [255:0] beat;
@@ -276,6 +460,8 @@ task automatic run_validation();
   send_request(1, slot_of(9, 4), 1, 801, 40);
   wait_idle();
   if (model.granted != 3 + 1) fail($sformatf("%0d grants where 3 were planned after the setup", model.granted - 1));
+  tripped_refusals();
+  walk_keeps_records();
   side_sizes();
   join_per_maker();
 endtask
diff --git a/tests/cases/window.svh b/tests/cases/window.svh
index 9eeb8e0..88ebc48 100644
--- a/tests/cases/window.svh
+++ b/tests/cases/window.svh
@@ -245,6 +245,81 @@ task automatic record_scrub_wrap();
   expect_tripped(36, 1, "17 contracts in the window against a limit of 16");
 endtask
 
+// one slot per row, bid of 1023 and no ask
+task automatic fill_absent(int maker, int bank_offset, int price);
+  entry_t list[$];
+  for (int row = 0; row < 256; row++) begin
+    list.push_back(make_entry(slot_of(row, (row + bank_offset) % NUM_BANKS), price, 1023, price + 1, 0));
+    if (list.size() == 64) begin
+      quote(maker, list);
+      list = {};
+    end
+  end
+endtask
+
+function automatic int absent_slot(int row);
+  return slot_of(row % 256, (row + 9) % NUM_BANKS);
+endfunction
+
+// Maker 38 quotes one slot in every row with its ask side absent and executes each bid
+// once. Sixteen ticks later the walk of maker 39 finds those records expired and clears
+// them. Two rows ahead of its latest delete, the walk meets executions of maker 38 in the
+// bank of the row's slot. For an even row they go to the rows 16, 32 and 48 behind it, so
+// that the walk's write waits for the port. For an odd row the slot itself is executed,
+// 0 to 15 cycles after the delete by the row's place in its bank, so that in some row the
+// write-back lands on the walk's read. Every ask must still be absent after the walk, and
+// every bid must keep its remaining size.
+task automatic absent_side_walk();
+  int start;
+  int seen_row;
+  int due_cycle[$];
+  int due_slot[$];
+  enable_maker(38, FULL_LIMIT, FULL_LIMIT, 511);
+  enable_maker(39, 0, FULL_LIMIT, 511);
+  wait_idle();
+  fill_absent(38, 9, 380);
+  fill_rows(39, 0, 256, 11, 390);
+  wait_idle();
+  for (int row = 0; row < 256; row++) send_request(38, absent_slot(row), 0, 380, 1);
+  wait_idle();
+  start = model.tick_count;
+  while (model.tick_count < start + 16) pulse_tick();
+
+  send_request(39, slot_of(0, 11), 0, 390, 1);
+  while (model.pending_deletes_of(39) == 0) @(stepped);
+  seen_row = -1;
+  while (model.pending_deletes_of(39) != 0) begin
+    int row;
+    row = model.last_delete_slot >> 4;
+    if (row != seen_row) begin
+      int target;
+      seen_row = row;
+      target = row + 2;
+      if (target % 2 == 0) begin
+        for (int back = 16; back <= 48; back += 16) send_request(38, absent_slot(target + 256 - back), 0, 380, 1);
+      end else if (target < 256) begin
+        due_cycle.push_back(cycle + (target / 16) % 16);
+        due_slot.push_back(absent_slot(target));
+      end
+    end
+    while (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
+      send_request(38, due_slot[0], 0, 380, 1);
+      void'(due_cycle.pop_front());
+      void'(due_slot.pop_front());
+    end
+    @(stepped);
+  end
+  wait_idle();
+  expect_tripped(38, 0, "executions against the walk of maker 39");
+
+  for (int row = 0; row < 256; row++) begin
+    send_request(38, absent_slot(row), 1, 381, 1);
+    send_at_price(absent_slot(row), 0, remaining_of(absent_slot(row), 0));
+    send_at_price(absent_slot(row), 0, 1);
+  end
+  wait_idle();
+endtask
+
 task automatic run_window();
   entry_t list[$];
   int accepted;
@@ -418,4 +493,5 @@ task automatic run_window();
   series_read_trip();
   decrements_behind_config();
   record_scrub_wrap();
+  absent_side_walk();
 endtask
