--- a/rtl/register_sync.sv
+++ b/rtl/register_sync.sv
@@ -2,7 +2,8 @@
 // sync_bit. Each error class has a four-phase request and acknowledge, and
 // events that come while it is busy are kept pending and raise the request
 // again once the acknowledge has fallen. The pass and list counts cross
-// together as a snapshot that is held while its request is high.
+// together as a snapshot that is held from each rising request until its
+// acknowledge has fallen, through a core reset too.
 module register_sync (
     input  logic        core_clk,
     input  logic        core_reset,
@@ -133,8 +134,12 @@
     logic [31:0] pass_snapshot;
     logic [31:0] list_snapshot;
 
+    // The snapshot has no reset, so its gate is closed during a core reset
+    // rather than opened as the other gates are. The reset clears the
+    // request, and a fabric capture of the request just cut may still be on
+    // its way, so the snapshot must not move until that acknowledge is back.
     assign snapshot_load = ~count_request & ~count_acknowledge_core;
-    assign snapshot_enable = snapshot_load | core_reset;
+    assign snapshot_enable = snapshot_load & ~core_reset;
 
     always_ff @(posedge core_clk) begin
         if (core_reset) begin
