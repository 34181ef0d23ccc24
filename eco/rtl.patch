diff --git a/rtl/baryte_reload_bound.sv b/rtl/baryte_reload_bound.sv
new file mode 100644
index 0000000..2566887
--- /dev/null
+++ b/rtl/baryte_reload_bound.sv
@@ -0,0 +1,20 @@
+// Watchdog reload held to the supported range
+module baryte_reload_bound (
+    input  wire  [7:0] written,
+    output logic [7:0] bounded
+);
+
+    localparam logic [7:0] RELOAD_MIN = 8'd26;
+    localparam logic [7:0] RELOAD_MAX = 8'd190;
+
+    always_comb begin
+        if (written < RELOAD_MIN) begin
+            bounded = RELOAD_MIN;
+        end else if (written > RELOAD_MAX) begin
+            bounded = RELOAD_MAX;
+        end else begin
+            bounded = written;
+        end
+    end
+
+endmodule
diff --git a/rtl/baryte_ring.sv b/rtl/baryte_ring.sv
index 0b19f69..066232d 100644
--- a/rtl/baryte_ring.sv
+++ b/rtl/baryte_ring.sv
@@ -133,6 +133,14 @@ module baryte_ring (
     // rate window floor of 128 crossings
     assign shadow_window = (shadow[30:22] == 9'd0) ? 16'd128 : shadow[30:15];
 
+    // watchdog reload within 26 to 190 cycles
+    logic [7:0] reload_bounded;
+
+    baryte_reload_bound u_reload_bound (
+        .written (shadow[9:2]),
+        .bounded (reload_bounded)
+    );
+
     always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
         if (!core_hard_rst_n) begin
             watchdog_reload <= WATCHDOG_RESET;
@@ -140,7 +148,7 @@ module baryte_ring (
             rate_window     <= WINDOW_RESET;
             rate_threshold  <= THRESHOLD_RESET;
         end else if (core_take) begin
-            watchdog_reload <= shadow[9:2];
+            watchdog_reload <= reload_bounded;
             group_offset    <= shadow[14:10];
             rate_window     <= shadow_window;
             rate_threshold  <= shadow[44:31];
