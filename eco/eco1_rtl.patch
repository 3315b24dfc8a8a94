diff --git a/rtl/east_port.sv b/rtl/east_port.sv
index b74f3bc..bf04633 100644
--- a/rtl/east_port.sv
+++ b/rtl/east_port.sv
@@ -2,6 +2,7 @@
 module east_port (
     input  logic         core_clk,
     input  logic         core_reset,
+    input  logic         reset_ahead,
     input  logic         scan_en,
     input  logic         list_valid,
     input  logic [495:0] list_entries,
@@ -15,13 +16,16 @@ module east_port (
 
     assign second_beat = east_valid & ~east_last;
 
+    // A list starts only when no reset follows in the next cycle, so that
+    // its second beat is never cut. reset_ahead is the reset one register
+    // ahead of core_reset.
     always_ff @(posedge core_clk) begin
         if (core_reset) begin
             east_valid <= 1'b0;
             east_last <= 1'b0;
             list_sent <= 1'b0;
         end else begin
-            east_valid <= list_valid | second_beat;
+            east_valid <= (list_valid & ~reset_ahead) | second_beat;
             east_last <= second_beat;
             list_sent <= second_beat;
         end
diff --git a/rtl/register_sync.sv b/rtl/register_sync.sv
index a9884be..962d5f2 100644
--- a/rtl/register_sync.sv
+++ b/rtl/register_sync.sv
@@ -66,12 +66,13 @@ module register_sync (
     end
 
     // Fabric side: error_set is high for the one cycle before the acknowledge
-    // rises, and the sticky bit is set at that edge. The acknowledge stays low
-    // during a fabric reset, so a request still high then is reported once the
-    // reset ends.
+    // rises, and the sticky bit is set at that edge. During a fabric reset the
+    // acknowledge can fall with its request but never rise. A request that was
+    // already acknowledged is then not taken for a new one after the reset,
+    // while one not yet acknowledged is reported once the reset ends.
     always_ff @(posedge fabric_clk) begin
         if (!ahb_hresetn) begin
-            error_acknowledge <= '0;
+            error_acknowledge <= error_acknowledge & error_request_fabric;
         end else begin
             error_acknowledge <= error_request_fabric;
         end
diff --git a/rtl/selenge_idx.sv b/rtl/selenge_idx.sv
index b4ca985..0735127 100644
--- a/rtl/selenge_idx.sv
+++ b/rtl/selenge_idx.sv
@@ -411,6 +411,7 @@ module selenge_idx (
     east_port u_east_port (
         .core_clk     (core_clk),
         .core_reset   (reset_list),
+        .reset_ahead  (~core_reset_sync_n),
         .scan_en      (scan_en),
         .list_valid   (list_valid),
         .list_entries (list_entries),
