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
 
