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
@@ -208,4 +213,38 @@
         end
     end
 
+    // ------------------------------------------------------------ Assertion
+
+    // The crossing scheme takes the snapshot as held from the rising request
+    // that a fabric capture is based on until that capture. The logic below
+    // only feeds the assertion and drives no output: the snapshot as each
+    // rising request left it, and whether a core reset shorter than the
+    // interface's eight cycles has since ended, after which the rule is not
+    // claimed and the capture is not judged.
+    logic        check_request_before;
+    logic [3:0]  check_reset_cycles;
+    logic [63:0] check_request_snapshot;
+    logic        check_judged;
+
+    always_ff @(posedge core_clk) begin
+        check_request_before <= count_request;
+        if (!core_reset) begin
+            check_reset_cycles <= 4'd0;
+        end else if (check_reset_cycles != 4'd15) begin
+            check_reset_cycles <= check_reset_cycles + 4'd1;
+        end
+        if (count_request & ~check_request_before) begin
+            check_request_snapshot <= {pass_snapshot, list_snapshot};
+            check_judged <= 1'b1;
+        end else if (~core_reset & (check_reset_cycles != 4'd0) & (check_reset_cycles < 4'd8)) begin
+            check_judged <= 1'b0;
+        end
+    end
+
+    count_snapshot_held: assert property (@(posedge fabric_clk) disable iff (scan_en)
+        (count_capture & ~count_clear & check_judged)
+            |-> ({pass_snapshot, list_snapshot} == check_request_snapshot))
+        else $error("count snapshot not held: pass %0d list %0d at the fabric capture, pass %0d list %0d at its rising request",
+                    pass_snapshot, list_snapshot, check_request_snapshot[63:32], check_request_snapshot[31:0]);
+
 endmodule
