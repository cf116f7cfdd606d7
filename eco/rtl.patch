--- a/design.json
+++ b/design.json
@@ -24,6 +24,7 @@
     "rtl/lpm_dispatcher_registers.sv",
     "rtl/lpm_dispatcher.sv",
     "rtl/lpm_reset_sync.sv",
+    "rtl/lpm_reset_stage.sv",
     "rtl/lpm_regfile_64x64.sv",
     "rtl/lpm_reorder_slot.sv",
     "rtl/lpm_reorder.sv",
--- a/rtl/lpm_engine.sv
+++ b/rtl/lpm_engine.sv
@@ -48,6 +48,7 @@
   lpm_reset_sync u_core_reset_sync (
     .clk         (clk),
     .async_rst_n (rst_n),
+    .test_rst_n  (rst_n),
     .test_mode   (test_mode),
     .sync_rst_n  (rst_sync_n)
   );
@@ -55,13 +56,27 @@
   lpm_reset_sync u_ring_reset_sync (
     .clk         (ring_clk),
     .async_rst_n (ring_rst_n),
+    .test_rst_n  (ring_rst_n),
     .test_mode   (test_mode),
     .sync_rst_n  (ring_rst_sync_n)
   );
 
+  // The ring side's copy of the core reset is cleared by a third core flop, which takes
+  // rst_sync_n on the edge at which every partition takes it. The ring side is then released
+  // only after every core side, whatever the clock ratio, and also when clk stops.
+  logic rst_taken_n;
+
+  lpm_reset_stage u_core_reset_taken (
+    .clk         (clk),
+    .async_rst_n (rst_n),
+    .d           (rst_sync_n),
+    .q           (rst_taken_n)
+  );
+
   lpm_reset_sync u_core_reset_ring_sync (
     .clk         (ring_clk),
-    .async_rst_n (rst_n),
+    .async_rst_n (rst_taken_n),
+    .test_rst_n  (rst_n),
     .test_mode   (test_mode),
     .sync_rst_n  (rst_ring_sync_n)
   );
@@ -69,6 +84,7 @@
   lpm_reset_sync u_ring_reset_core_sync (
     .clk         (clk),
     .async_rst_n (ring_rst_n),
+    .test_rst_n  (ring_rst_n),
     .test_mode   (test_mode),
     .sync_rst_n  (ring_rst_core_sync_n)
   );
--- a/rtl/lpm_reset_stage.sv
+++ b/rtl/lpm_reset_stage.sv
@@ -0,0 +1,19 @@
+module lpm_reset_stage (
+  input  logic clk,
+  input  logic async_rst_n,
+  input  logic d,
+  output logic q
+);
+
+  logic stage;
+
+  always_ff @(posedge clk or negedge async_rst_n) begin
+    if (!async_rst_n)
+      stage <= 1'b0;
+    else
+      stage <= d;
+  end
+
+  assign q = stage;
+
+endmodule
--- a/rtl/lpm_reset_sync.sv
+++ b/rtl/lpm_reset_sync.sv
@@ -1,6 +1,7 @@
 module lpm_reset_sync (
   input  logic clk,
   input  logic async_rst_n,
+  input  logic test_rst_n,
   input  logic test_mode,
   output logic sync_rst_n
 );
@@ -8,7 +9,7 @@
   logic first_stage;
   logic second_stage;
 
-  // the only asynchronous registers of the design
+  // asynchronous clear, released on clk
   always_ff @(posedge clk or negedge async_rst_n) begin
     if (!async_rst_n) begin
       first_stage <= 1'b0;
@@ -19,16 +20,16 @@
     end
   end
 
-  // Scan test drives the reset straight from the port. The selection is one AND-OR cell,
-  // so that with test_mode held at 0 no path runs from the port through it; a mux that
-  // synthesis builds may keep the term async_rst_n || second_stage, which leaves the
+  // Scan test drives the reset straight from the port, test_rst_n. The selection is one
+  // AND-OR cell, so that with test_mode held at 0 no path runs from the port through it; a mux that
+  // synthesis builds may keep the term test_rst_n || second_stage, which leaves the
   // port's path to every reset register live in function mode.
   logic function_mode;
   assign function_mode = ~test_mode;
 
   AO22x1_ASAP7_75t_R u_bypass (
     .A1 (test_mode),
-    .A2 (async_rst_n),
+    .A2 (test_rst_n),
     .B1 (function_mode),
     .B2 (second_stage),
     .Y  (sync_rst_n)
