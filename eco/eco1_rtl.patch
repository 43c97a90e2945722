--- a/rtl/cd_estimator.sv
+++ b/rtl/cd_estimator.sv
@@ -54,6 +54,7 @@
 
   reset_control u_reset_control (
     .clk        (clk),
+    .axi_clk    (axi_clk),
     .rst_n      (rst_n),
     .bus_edge   (bus_edge),
     .core_reset (core_reset),
--- a/rtl/reset_control.sv
+++ b/rtl/reset_control.sv
@@ -1,6 +1,7 @@
-// Core reset and bus hold, both changing on bus edges.
+// Core reset on clk and bus hold on the bus clock, both changing on bus edges.
 module reset_control (
   input  logic clk,
+  input  logic axi_clk,
   input  logic rst_n,
   input  logic bus_edge,
   output logic core_reset,
@@ -13,6 +14,7 @@
   assign low_seen = request | ~rst_n;
 
   // REQUEST
+  // Stays on clk, so that a low sample between two bus edges is kept.
   always_ff @(posedge clk) begin
     if (bus_edge)
       request <= 1'b0;
@@ -20,14 +22,21 @@
       request <= low_seen;
   end
 
-  // HOLD AND RESET
+  // HOLD
+  // On the bus clock, so that the READY outputs have one launching clock. The
+  // bus-edge enable is always high on an axi_clk edge in functional mode, and
+  // is kept so that the flop's data cone stays as it was.
+  always_ff @(posedge axi_clk) begin
+    if (bus_edge)
+      bus_hold <= low_seen | (bus_hold & ~core_reset);
+  end
+
+  // RESET
   // Idle, hold (one bus cycle) and reset. The reset repeats its bus cycle while
   // rst_n was sampled low during it, and releases together with the hold.
   always_ff @(posedge clk) begin
-    if (bus_edge) begin
-      bus_hold <= low_seen | (bus_hold & ~core_reset);
+    if (bus_edge)
       core_reset <= bus_hold & (low_seen | ~core_reset);
-    end
   end
 
 endmodule
