--- a/rtl/lpm_dispatcher.sv
+++ b/rtl/lpm_dispatcher.sv
@@ -199,6 +199,7 @@
   logic                 migration_active;
   logic                 migration_flipped;
   logic                 migration_stopped;
+  logic                 migration_stop_clear;
   logic [7:0]           migration_subtrie;
   logic [1:0]           migration_source;
   logic [1:0]           migration_target;
@@ -325,6 +326,7 @@
     .migration_active          (migration_active),
     .migration_flipped         (migration_flipped),
     .migration_stopped         (migration_stopped),
+    .migration_stop_clear      (migration_stop_clear),
     .migration_current_subtrie (migration_subtrie),
     .migration_source          (migration_source),
     .migration_current_target  (migration_target)
@@ -528,6 +530,7 @@
     .active                (migration_active),
     .flipped               (migration_flipped),
     .stopped               (migration_stopped),
+    .stop_clear            (migration_stop_clear),
     .subtrie               (migration_subtrie),
     .source                (migration_source),
     .target                (migration_target)
--- a/rtl/lpm_dispatcher_registers.sv
+++ b/rtl/lpm_dispatcher_registers.sv
@@ -43,6 +43,7 @@
   input  logic            migration_active,
   input  logic            migration_flipped,
   input  logic            migration_stopped,
+  output logic            migration_stop_clear,
   input  logic [7:0]      migration_current_subtrie,
   input  logic [1:0]      migration_source,
   input  logic [1:0]      migration_current_target
@@ -256,6 +257,7 @@
   assign migration_subtrie = target[7:0];
   assign migration_target = target[9:8];
   assign migration_start = write && core_address == MIG_COMMAND && !migration_active;
+  assign migration_stop_clear = write && core_address == COMMAND_STATUS && core_write_data[3];
 
   always_ff @(posedge clk) begin
     if (!rst_n)
--- a/rtl/lpm_migration.sv
+++ b/rtl/lpm_migration.sv
@@ -32,6 +32,7 @@
   output logic            active,
   output logic            flipped,
   output logic            stopped,
+  input  logic            stop_clear,
   output logic [7:0]      subtrie,
   output logic [1:0]      source,
   output logic [1:0]      target
@@ -302,6 +303,11 @@
           if (issue_pointer == fill_pointer)
             state <= IDLE;
       endcase
+
+      // A stop comes only while stopped is 0, since the start clears it, so gating the clear
+      // with stopped lets a stop at the clearing write's edge stand.
+      if (stop_clear && stopped)
+        stopped <= 1'b0;
     end
   end
 
