--- a/tb/lpm_engine_tb.sv
+++ b/tb/lpm_engine_tb.sv
@@ -3382,6 +3382,12 @@
 
   real clk_nominal_ns = 0.943;
 
+  // clk edges after MIG_COMMAND's take edge of the read-back copy's selector read, its flip's
+  // read and the INJECT that hit its last write
+  longint readback_lookup = -1;
+  longint readback_flip = -1;
+  longint readback_inject = -1;
+
   // clk period within 1% of nominal at which some number of ring periods comes closest to `wanted`
   function automatic int period_for(input longint wanted);
     longint ring_ps;
@@ -3522,6 +3528,8 @@
         lookup = ready_falls[0] - take;
         low = lookup;
         high = ready_falls[1] - take;
+        readback_lookup = lookup;
+        readback_flip = high;
       end
 
       if (status[STATUS_STOPPED] && !status[STATUS_FLIPPED]) begin
@@ -3529,6 +3537,7 @@
           fail($sformatf("the copy stopped without a double error (INJECT %h)", inject));
         $display("INJECT taken by the copy's last write %0d clk edges after MIG_COMMAND, found in %0d copies", offset,
                  trials);
+        readback_inject = offset;
         model_reset_change(order);
         break;
       end
@@ -3733,6 +3742,144 @@
     table_settled = 1'b1;
 
     readback_case(checked, mid, 3);
+    stop_clear_case(checked, mid, 3);
+
+    // the register sweep's write of 1 clears bit 3
+    read_command_status(status);
+    if (!status[STATUS_STOPPED])
+      fail($sformatf("bench: COMMAND_STATUS %h before the register sweep, with bit 3 clear", status));
+    register_sweep();
+  endtask
+
+  // COMMAND_STATUS[3] cleared by a write of 1
+  // The read-back copy is repeated with INJECT on the edge that hit its last write. The stop comes one
+  // edge before the edge at which key_ready fell for the unarmed copy's flip read, and a write of 1 to
+  // bit 3 is taken on the stop's edge or the next.
+  task automatic stop_clear_case(input int subtrie, input int shape, input int target);
+    logic [63:0] maps [MAX_STAGES];
+    logic [33:0] entry_before;
+    logic [15:0] status;
+    longint stop;
+
+    if (readback_inject < 0 || readback_flip < 0)
+      fail("bench: the read-back case found no edge for INJECT or the flip");
+    model.shape_map(shape, maps);
+    for (int s = 0; s < STAGES - 1; s++)
+      maps[s] = '0;
+    entry_before = model.selector_base[subtrie];
+    stop = readback_flip - 1;
+
+    // writes of 0 and 1 after the stop
+    timed_copy(subtrie, target, maps, entry_before, readback_inject, -1, status);
+    if (status[5:0] !== 6'h08)
+      fail($sformatf("COMMAND_STATUS %h after a copy stopped at its read-back", status));
+    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'hfff7);
+    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0008, "COMMAND_STATUS written with bit 3 clear");
+    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h0008);
+    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0000, "COMMAND_STATUS written with bit 3 set");
+
+    // writes at the stop's edge and one edge later
+    timed_copy(subtrie, target, maps, entry_before, readback_inject, stop + 1, status);
+    if (status[5:0] !== 6'h00)
+      fail($sformatf("COMMAND_STATUS %h after a write of 1 to bit 3 one edge after the copy stopped", status));
+    timed_copy(subtrie, target, maps, entry_before, readback_inject, stop, status);
+    if (status[5:0] !== 6'h08)
+      fail($sformatf("COMMAND_STATUS %h after a write of 1 to bit 3 on the edge at which the copy stopped", status));
+    $display("writes of 1 to COMMAND_STATUS[3] taken %0d and %0d clk edges after MIG_COMMAND, on the stop's edge and the next (INJECT at %0d)",
+             stop, stop + 1, readback_inject);
+
+    // the next start clears bit 3, and the stop sets it again
+    timed_copy(subtrie, target, maps, entry_before, -1, -1, status);
+    if (status[5:0] !== 6'h10)
+      fail($sformatf("COMMAND_STATUS %h after a copy that followed a stopped one", status));
+    timed_copy(subtrie, target, maps, entry_before, readback_inject, -1, status);
+    if (status[5:0] !== 6'h08)
+      fail($sformatf("COMMAND_STATUS %h after a stopped copy that followed a flipped one", status));
+  endtask
+
+  // Two take edges a given distance apart can lie off the ring's grid at every clk period within 1%
+  // (41 clk edges do), so clk's next low phase is stretched by less than a ring period to put the
+  // take edge of a write of 1 to COMMAND_STATUS[3] on `clear_edge`, however far it is from INJECT's.
+  task automatic place_clear(input longint clear_edge);
+    realtime low;
+    realtime restart;
+    longint data_edge;
+    int id;
+    clk_stop = 1'b1;
+    wait (clk_idle);
+    low = clk_period_ns - clk_high_ns(clk_period_ns);
+    data_edge = ring_cycle + 3;
+    do begin
+      data_edge++;
+      restart = ring_edge_at(data_edge) - clk_period_ns / 2.0 - low - (clear_edge - 5 - cycle) * clk_period_ns;
+    end while (restart < $realtime);
+    #(restart - $realtime);
+    clk_stop = 1'b0;
+    ring_wait_edge(data_edge - 3);
+    if (core_take_edge(data_edge) != clear_edge)
+      fail($sformatf("bench: the COMMAND_STATUS write is taken at edge %0d, not %0d", core_take_edge(data_edge),
+                     clear_edge));
+    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_COMMAND_STATUS, 16'h0008, id);
+  endtask
+
+  // one read-back copy, with INJECT and a write of 1 to COMMAND_STATUS[3] at the given clk edges
+  // after MIG_COMMAND's take edge (-1 for none)
+  task automatic timed_copy(input int subtrie, input int target, input logic [63:0] maps [MAX_STAGES],
+                            input logic [33:0] entry_before, input longint inject_at, input longint clear_at,
+                            output logic [15:0] status);
+    longint ring_edge;
+    longint take;
+    longint offset;
+    longint waited;
+    int inject_gap;
+    int order;
+    int id;
+    logic [15:0] inject;
+
+    clear_error_counts(target);
+    ring_drain();
+    if (inject_at >= 0) begin
+      plan_inject(target, inject_at, 1'b1, ring_edge, inject_gap, take, offset);
+    end else begin
+      @(negedge clk);
+      ring_edge = ring_cycle + 2;
+      take = core_take_edge(ring_edge + 3);
+    end
+    order = model.open_migration_change(subtrie, model.subtrie_owner[subtrie], target, maps, 1'b1);
+    check_model();
+    watch_ready();
+    ring_wait_edge(ring_edge);
+    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_MIG_COMMAND, 16'(random_word()), id);
+    if (inject_at >= 0) begin
+      ring_push_idle(inject_gap);
+      ring_push_frame(1 + target, 1'b1, REG_INJECT, {1'b0, 1'b1, 6'(random_range(32, 63)), 1'b0, 1'b1,
+                                                    6'(random_range(0, 31))}, id);
+    end
+    if (clear_at >= 0) begin
+      while (cycle <= take + inject_at)
+        @(negedge clk);
+      place_clear(take + clear_at);
+    end
+    ring_push_status(STATION_DISPATCHER);
+    wait_command(STATUS_MIGRATION, 20000, waited);
+    ready_watch = 1'b0;
+    clk_period_ns = clk_nominal_ns;
+    if (ready_falls.size() < 1 || ready_falls[0] - take != readback_lookup)
+      fail("bench: the copy's selector read did not come where it came in the read-back case");
+    if (inject_at < 0 && (ready_falls.size() < 2 || ready_falls[1] - take != readback_flip))
+      fail("bench: the copy's flip did not come where it came in the read-back case");
+    read_command_status(status);
+    if (inject_at >= 0) begin
+      core_read(1 + target, REG_INJECT, inject);
+      if (inject[6] || inject[14])
+        fail($sformatf("the copy's last write did not take INJECT (%h)", inject));
+      model_uncorrectable[target]++;
+    end
+    check_error_counts(target, "after a timed read-back copy");
+    model_reset_change(order);
+    if (status[STATUS_FLIPPED])
+      selector_write(subtrie, entry_before);
+    clear_error_counts(target);
   endtask
 
   // reset sweep over a copy's end
@@ -5150,7 +5297,8 @@
     expect_core(STATION_DISPATCHER, REG_NODE_FLAGS, 16'h0003, reference, "NODE_FLAGS is read only");
     core_read(STATION_DISPATCHER, REG_COMMAND_STATUS, reference);
     core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h001f);
-    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h001f, reference, "COMMAND_STATUS is read only");
+    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h001f, reference & 16'h0017,
+                "COMMAND_STATUS is read only but for bit 3");
     for (int i = 0; i < 2; i++) begin
       core_read(STATION_DISPATCHER, 8'(REG_HIT_DATA0 + i), reference);
       core_write(STATION_DISPATCHER, 8'(REG_HIT_DATA0 + i), reference);
