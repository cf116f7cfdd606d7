--- a/tb/lpm_engine_tb.sv
+++ b/tb/lpm_engine_tb.sv
@@ -159,9 +159,24 @@
   longint ring_cycle = 0;
   lpm_model model = new();
 
+  // what a run was doing, shown with a failure; +keep_going lists every failure of a run and
+  // fails it at its end
+  string run_context = "";
+  bit    keep_going = 1'b0;
+  int    failures = 0;
+
+  initial
+    keep_going = $test$plusargs("keep_going");
+
   task automatic fail(input string message);
     $display("BENCH FAIL %s: %s (cycle %0d, ring cycle %0d, time %0t)", test_name, message, cycle, ring_cycle,
              $realtime);
+    if (run_context != "")
+      $display("BENCH CONTEXT %s", run_context);
+    if (keep_going) begin
+      failures++;
+      return;
+    end
     $error("%s", message);
     $finish;
   endtask
@@ -182,22 +197,42 @@
       seed = 1;
   end
 
-  // the period is split into whole picoseconds so that it keeps its exact length
+  // the period is split into whole picoseconds so that it keeps its exact length. a new period
+  // or a stop takes effect after the next falling edge, and a restarted clk rises once the low
+  // part of its period has passed.
+  bit      clk_stop = 1'b0;
+  bit      clk_idle = 1'b0;
+  realtime clk_last_rise = -1.0;
+  realtime clk_next_rise = 0.0;
+
+  function automatic realtime clk_high_ns(input real period);
+    return $floor(period * 500.0) / 1000.0;
+  endfunction
+
   initial begin
     realtime high;
     realtime low;
     #0;
-    high = $floor(clk_period_ns * 500.0) / 1000.0;
-    low = clk_period_ns - high;
     forever begin
+      high = clk_high_ns(clk_period_ns);
+      low = clk_period_ns - high;
+      clk_next_rise = $realtime + low;
       #(low) clk = 1'b1;
+      clk_last_rise = $realtime;
       #(high) clk = 1'b0;
+      if (clk_stop) begin
+        clk_idle = 1'b1;
+        wait (!clk_stop);
+        clk_idle = 1'b0;
+      end
     end
   end
 
   // odd phase against clk
+  localparam real RING_FIRST_EDGE_NS = 1.313;
+
   initial begin
-    #1.313;
+    #(RING_FIRST_EDGE_NS);
     forever begin
       ring_clk = 1'b1;
       #(RING_PERIOD_NS / 2.0);
@@ -206,6 +241,60 @@
     end
   end
 
+  // the ring cycle of the last rising edge of ring_clk at or before a time, and whether the
+  // time is that edge's own
+  function automatic longint ring_edge_before(input realtime at, output bit on_edge);
+    longint edge_count;
+    realtime offset;
+    edge_count = longint'($floor((at - RING_FIRST_EDGE_NS) / RING_PERIOD_NS + 1.0e-9));
+    offset = at - RING_FIRST_EDGE_NS - edge_count * RING_PERIOD_NS;
+    on_edge = offset < 0.0005;
+    return edge_count + 1;
+  endfunction
+
+  // Every partition takes the release of a reset at the third rising edge of clk after the
+  // reset's port rises: the top's two synchronizer stages, then the partition's register
+  // (the engine's reset section, C). The bench counts those edges itself, and raises a reset
+  // port only clear of a clk edge, so that the count is the design's.
+  localparam int TAKE_EDGES = 3;
+
+  int      core_edges = 0;
+  int      ring_core_edges = 0;
+  bit      core_taken = 1'b0;
+  realtime core_take_time = 0.0;
+  realtime ring_core_take_time = 0.0;
+
+  always @(rst_n)
+    if (rst_n !== 1'b1) begin
+      core_edges = 0;
+      core_taken = 1'b0;
+    end
+
+  always @(ring_rst_n)
+    if (ring_rst_n !== 1'b1)
+      ring_core_edges = 0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && core_edges < TAKE_EDGES) begin
+      core_edges++;
+      if (core_edges == TAKE_EDGES) begin
+        core_take_time = $realtime;
+        core_taken = 1'b1;
+      end
+    end
+    if (ring_rst_n === 1'b1 && ring_core_edges < TAKE_EDGES) begin
+      ring_core_edges++;
+      if (ring_core_edges == TAKE_EDGES)
+        ring_core_take_time = $realtime;
+    end
+  end
+
+  // waits out a rising edge of clk that is due within 30 ps, or has just passed
+  task automatic clear_of_clk_edge();
+    if ($realtime - clk_last_rise < 0.03 || (clk_next_rise >= $realtime && clk_next_rise - $realtime < 0.03))
+      #0.07;
+  endtask
+
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge clk);
   endtask
@@ -817,8 +906,10 @@
 
     res_ready <= next_ready();
 
-    if (cycle > watchdog_cycles)
+    if (cycle > watchdog_cycles) begin
+      keep_going = 1'b0;
       fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
+    end
   end
 
   // configuration ring
@@ -1009,15 +1100,17 @@
     end
   end
 
-  // station model, half a ring cycle behind, once every rst_n change up to the edge is known
+  // station model, half a ring cycle behind, once every change up to the edge is known of the
+  // core reset as the ring side takes it: low from rst_n's fall, high from C, the clk edge at
+  // which every partition has taken the release
 
   realtime     rst_change_time [$];
   bit          rst_change_level [$];
   bit          rst_level = 1'b0;
 
-  always @(rst_n) begin
+  always @(core_taken) begin
     rst_change_time.push_back($realtime);
-    rst_change_level.push_back(rst_n === 1'b1);
+    rst_change_level.push_back(core_taken);
   end
 
   always @(negedge ring_clk) begin
@@ -3461,6 +3554,7 @@
       #(RING_PERIOD_NS * (1 + station) - 3.7 - 0.01);
       rst_n = 1'b0;
       #(3.75 + 0.09 * i);
+      clear_of_clk_edge();
       rst_n = 1'b1;
       core_reset_taken();
       if (ring_entry_edge[id] != entry)
@@ -3537,6 +3631,8 @@
     int other_id;
     longint last_access;
     longint fall;
+    longint take;
+    bit on_edge;
 
     // markers in RDATA, which only a read that completes replaces
     ring_drain();
@@ -3563,11 +3659,15 @@
     #((fall - ring_cycle) * RING_PERIOD_NS - 0.5);
     rst_n = 1'b0;
     #(RESET_RING_CYCLES * RING_PERIOD_NS);
+    clear_of_clk_edge();
     rst_n = 1'b1;
     core_reset_taken();
     ring_drain();
     while (ring_cycle < last_access + HANDSHAKE_LIMIT + 2)
       @(negedge ring_clk);
+    if (core_edges != TAKE_EDGES)
+      fail("bench: the partitions had not taken the release");
+    take = ring_edge_before(core_take_time, on_edge);
     for (int station = 0; station < STATIONS; station++)
       if (offered[station] && ring_entry_edge[access_id[station]] + station != fall + round - station)
         fail($sformatf("bench: station %0d took its access at fall+%0d, not fall+%0d", station,
@@ -3629,7 +3729,406 @@
         fail($sformatf("%s was refused where the model has it taken", what));
       if (station_model.outcome(station, fall + position) == OUTCOME_REFUSED && !status[station][1])
         fail($sformatf("%s was taken where the model has it refused", what));
+
+      // the engine's reset section: from one ring edge after the fall to the third after C
+      // refused, from the fourth after C taken
+      if (position >= 1) begin
+        if (take_rule(fall + position, take, on_edge) == OUTCOME_TAKEN && status[station][1])
+          fail($sformatf("%s was refused at the %0dth ring edge after C", what, fall + position - take));
+        if (take_rule(fall + position, take, on_edge) == OUTCOME_REFUSED && !status[station][1])
+          fail($sformatf("%s was taken at ring edge %0d after C", what, fall + position - take));
+      end
+    end
+  endtask
+
+  // What the engine's reset section leaves open for a core-domain access whose data word a
+  // station takes at ring edge at_edge, where C falls in the ring cycle of edge take_edge:
+  // refused to the third rising edge of ring_clk after C, taken from the fourth. Where C is on
+  // an edge of ring_clk, the third edge may go either way.
+  function automatic int take_rule(input longint at_edge, input longint take_edge, input bit on_edge);
+    if (at_edge >= take_edge + 4)
+      return OUTCOME_TAKEN;
+    if (at_edge <= take_edge + 2 || (at_edge == take_edge + 3 && !on_edge))
+      return OUTCOME_REFUSED;
+    return OUTCOME_EITHER;
+  endfunction
+
+  // Core-domain accesses at every ring edge after a reset released while clk runs slower than
+  // ring_clk (10 ns and 20 ns, as a reference clock before the core PLL locks), or while clk
+  // stops after the edge at which the reset's synchronizer output rises (its second after the
+  // release), or after the first, and runs again at its own period STOP_RING_CYCLES after the
+  // release's ring cycle. Each case comes once with rst_n alone and once with
+  // ring_rst_n alone. The port rises in ring cycle rise, at a phase swept across the ring
+  // cycle, and round r accesses station s at ring edge rise + 1 + r - s, a write in even rounds
+  // and a read in odd ones. The rounds go on until every station has been accessed at each
+  // edge up to the fourth after the last core side takes the release (C, counted by the bench
+  // from clk's edges), and past the ring's quiet time after a ring reset.
+
+  localparam int SLOW_PHASES = 4;
+  localparam int STOP_PHASES = 1;
+  localparam int STOP_RING_CYCLES = 20;
+
+  real         run_period_ns = 0.943;
+  bit          case_ring = 1'b0;
+  bit          case_stop = 1'b0;
+  int          case_stop_edges = 0;
+  real         case_period = 0.943;
+  int          case_phase = 0;
+  int          case_phases = 1;
+  int          case_last = -1;
+  longint      case_take = -1;
+  bit          case_on_edge = 1'b0;
+  realtime     case_take_delay = 0.0;
+  logic [15:0] case_value [2][STATIONS];
+  int          case_first [STATIONS];
+  int          case_refused = 0;
+  int          case_taken = 0;
+  int          case_dropped = 0;
+  int          release_cases = 0;
+  int          release_accesses = 0;
+
+  function automatic string release_name();
+    string reset_name;
+    string clock;
+    reset_name = "core";
+    if (case_ring)
+      reset_name = "ring";
+    clock = $sformatf("at %.0f ns", case_period);
+    if (case_stop)
+      clock = $sformatf("stopped after its %0d%s edge", case_stop_edges, case_stop_edges == 1 ? "st" : "nd");
+    return $sformatf("%s reset, clk %s, phase %0d", reset_name, clock, case_phase);
+  endfunction
+
+  // what a window register or RDATA holds after an access that had no effect, and after one
+  // that was taken
+  function automatic logic [15:0] release_kept(input int station, input int op);
+    if (op == WINDOW_WRITE)
+      return case_ring ? case_value[WINDOW_WRITE][station] : window_reset_value(station, op);
+    return case_ring ? 16'h0000 : 16'hc0de ^ 16'(station);
+  endfunction
+
+  function automatic logic [15:0] release_taken(input int station, input int op, input int round);
+    if (op == WINDOW_WRITE)
+      return window_write_value(station, round);
+    return case_ring ? case_value[WINDOW_READ][station] : window_reset_value(station, op);
+  endfunction
+
+  // ring edges that cover a time, and a number of clk periods at the present period
+  function automatic int ring_cycles_for_period(input real time_ns);
+    return int'($ceil(time_ns / RING_PERIOD_NS));
+  endfunction
+
+  function automatic int ring_cycles_for_clk(input int count);
+    return ring_cycles_for_period(count * clk_period_ns);
+  endfunction
+
+  task automatic release_round(input int round);
+    int access_id [STATIONS];
+    int status_id [STATIONS];
+    int rdata_id [STATIONS];
+    bit offered [STATIONS];
+    logic [15:0] status [STATIONS];
+    logic [15:0] value;
+    int other_id;
+    int op;
+    string op_name;
+    longint rise;
+    longint last_access;
+    longint take;
+    longint settled;
+    bit on_edge;
+    realtime release_time;
+    realtime take_time;
+    realtime first_edge;
+    realtime low;
+    real period;
+
+    op = round % 2 == 0 ? WINDOW_WRITE : WINDOW_READ;
+    op_name = "read";
+    if (op == WINDOW_WRITE)
+      op_name = "write";
+
+    // markers in RDATA, which only a read that completes replaces; a ring reset clears it
+    ring_drain();
+    if (op == WINDOW_READ && !case_ring) begin
+      for (int station = 0; station < STATIONS; station++)
+        ring_write_now(station, REG_RDATA, 16'hc0de ^ 16'(station));
+      ring_drain();
+    end
+
+    @(negedge ring_clk);
+    period = case_stop ? run_period_ns : case_period;
+    low = period - clk_high_ns(period);
+    rise = ring_cycle + (ring_cycles_for_period(4 * period) + 4 > 14 ? ring_cycles_for_period(4 * period) + 4 : 14);
+    last_access = rise + 1 + round;
+    run_context = $sformatf("%s, round %0d: station s takes its %s at rise+%0d-s, rise is ring cycle %0d",
+                            release_name(), round, op_name, 1 + round, rise);
+    ring_push_idle(int'(last_access - ring_cycle - 1 - 2 * STATIONS));
+    for (int station = STATIONS - 1; station >= 0; station--) begin
+      int position;
+      position = 1 + round - station;
+      offered[station] = position >= 1 && (case_last < 0 || position <= case_last);
+      if (offered[station])
+        ring_push_frame(station, op == WINDOW_WRITE, window_address(station, op),
+                        op == WINDOW_WRITE ? window_write_value(station, round) : 16'(random_word()),
+                        access_id[station]);
+      else
+        ring_push_idle(2);
     end
+
+    // the reset, released (phase + 1/2) / phases of a ring cycle after edge rise, with clk
+    // realigned so that its first rising edge after the release comes (2 * phase + 1) / (2 *
+    // phases) of a period after it, three periods after the first edge in reset
+    if (case_ring)
+      ring_rst_n = 1'b0;
+    else
+      rst_n = 1'b0;
+    release_time = ring_edge_time + (rise - ring_cycle) * RING_PERIOD_NS +
+                   RING_PERIOD_NS * (case_phase + 0.5) / case_phases;
+    first_edge = release_time + period * (2 * case_phase + 1) / (2.0 * case_phases) - 3 * period;
+    clk_stop = 1'b1;
+    wait (clk_idle);
+    clk_period_ns = period;
+    if (first_edge - low < $realtime)
+      fail("bench: no time to realign clk before the release");
+    #(first_edge - low - $realtime);
+    clk_stop = 1'b0;
+    #(release_time - $realtime);
+    clear_of_clk_edge();
+    if ($realtime != release_time)
+      fail("bench: the release is on an edge of clk");
+    if (case_ring) begin
+      ring_rst_n = 1'b1;
+    end else begin
+      rst_n = 1'b1;
+      core_reset_taken();
+    end
+
+    // clk stops after the edge at which the synchronizer's output rises (its 2nd), or the one
+    // before, and its next edge comes STOP_RING_CYCLES after rise
+    if (case_stop) begin
+      realtime restart;
+      wait ((case_ring ? ring_core_edges : core_edges) == case_stop_edges);
+      clk_stop = 1'b1;
+      wait (clk_idle);
+      if ((case_ring ? ring_core_edges : core_edges) != case_stop_edges)
+        fail("bench: clk did not stop where the case stops it");
+      restart = ring_edge_time + (rise + STOP_RING_CYCLES - ring_cycle) * RING_PERIOD_NS +
+                RING_PERIOD_NS * (case_phase + 0.25) / case_phases - low;
+      if (restart < $realtime)
+        fail("bench: clk stopped too late to restart it on time");
+      #(restart - $realtime);
+      clk_stop = 1'b0;
+    end
+
+    // C, the same in every round of a case
+    wait ((case_ring ? ring_core_edges : core_edges) == TAKE_EDGES);
+    take_time = case_ring ? ring_core_take_time : core_take_time;
+    take = ring_edge_before(take_time, on_edge);
+    if (case_last < 0) begin
+      case_take = take - rise;
+      case_on_edge = on_edge;
+      case_take_delay = take_time - release_time;
+      case_last = int'(case_take) + 4;
+      if (case_ring && case_last < RING_IGNORE + 2 + STATIONS)
+        case_last = RING_IGNORE + 2 + STATIONS;
+    end else if (take - rise != case_take || on_edge != case_on_edge) begin
+      fail($sformatf("bench: C came in ring cycle rise+%0d, not rise+%0d as in the first round", take - rise,
+                     case_take));
+    end
+
+    // every handshake ends: the ring's limit, and a few clk cycles at the case's period
+    settled = (take > last_access ? take : last_access) + HANDSHAKE_LIMIT + 2 + ring_cycles_for_clk(6);
+    while (ring_cycle < settled)
+      @(negedge ring_clk);
+
+    // STATUS, then overrun cleared
+    for (int station = 0; station < STATIONS; station++)
+      ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), status_id[station]);
+    for (int station = 0; station < STATIONS; station++)
+      ring_push_frame(station, 1'b1, REG_STATUS, 16'h0002, other_id);
+    for (int station = 0; station < STATIONS; station++)
+      ring_wait_capture(status_id[station], status[station]);
+
+    // what each write left in its register, and what each read left in RDATA
+    if (op == WINDOW_WRITE) begin
+      for (int station = 0; station < STATION_TOP; station++)
+        ring_push_frame(station, 1'b0, window_address(station, WINDOW_WRITE), 16'(random_word()), other_id);
+      ring_push_idle(HANDSHAKE_LIMIT + ring_cycles_for_clk(6));
+    end
+    for (int station = 0; station < STATIONS; station++)
+      ring_push_frame(station, 1'b0, REG_RDATA, 16'(random_word()), rdata_id[station]);
+
+    for (int station = 0; station < STATIONS; station++) begin
+      int position;
+      int outcome;
+      bit dropped;
+      bit refused;
+      bit taken;
+      logic [15:0] mask;
+      logic [15:0] expected;
+      string what;
+      string result;
+      string place;
+      position = 1 + round - station;
+      ring_wait_capture(rdata_id[station], value);
+      if (!offered[station]) begin
+        if (status[station][1:0] !== 2'b00)
+          fail($sformatf("station %0d STATUS is %h after no core-domain access", station, status[station]));
+        continue;
+      end
+      what = $sformatf("a %s at station %0d, rise+%0d", op_name, station, position);
+
+      // a frame whose header enters in the ring's quiet time after its reset is dropped
+      dropped = case_ring && rise + position - station - 1 < ring_rise_edge + RING_IGNORE;
+      if (!dropped && ring_entry_edge[access_id[station]] + station != rise + position)
+        fail($sformatf("bench: station %0d took its access at rise+%0d, not rise+%0d", station,
+                       ring_entry_edge[access_id[station]] + station - rise, position));
+      if (status[station][0] !== 1'b0)
+        fail($sformatf("%s was never answered: STATUS reads %h at ring cycle rise+%0d, %0d ring cycles after C",
+                       what, status[station], ring_entry_edge[status_id[station]] + station - rise,
+                       ring_entry_edge[status_id[station]] + station - take));
+      refused = status[station][1];
+      taken = !dropped && !refused;
+      place = "RDATA";
+      if (op == WINDOW_WRITE)
+        place = "the register";
+      result = "taken";
+      if (dropped)
+        result = "dropped";
+      else if (refused)
+        result = "refused";
+
+      // its effect, where the register or RDATA can show one
+      mask = op == WINDOW_READ ? 16'hffff : station == STATION_DISPATCHER ? 16'h03ff : 16'h3f3f;
+      expected = taken ? release_taken(station, op, round) : release_kept(station, op);
+      if ((op == WINDOW_READ || station != STATION_TOP) && (value & mask) !== (expected & mask))
+        fail($sformatf("%s was %s: STATUS %h, but %s reads %h, expected %h", what, result, status[station],
+                       place, value & mask, expected & mask));
+      if (dropped && refused)
+        fail($sformatf("%s in the ring's quiet time set overrun: STATUS %h", what, status[station]));
+      if (case_ring && !dropped && refused)
+        fail($sformatf("%s was refused after a ring reset alone: STATUS %h", what, status[station]));
+
+      // the engine's reset section: refused to the third ring edge after C, taken from the fourth
+      if (!case_ring) begin
+        outcome = take_rule(rise + position, take, on_edge);
+        if (outcome == OUTCOME_TAKEN && !taken)
+          fail($sformatf("%s was refused, with C in ring cycle rise+%0d", what, take - rise));
+        if (outcome == OUTCOME_REFUSED && taken)
+          fail($sformatf("%s was taken, with C in ring cycle rise+%0d", what, take - rise));
+      end
+
+      // and the station model
+      outcome = station_model.outcome(station, rise + position);
+      if (outcome == OUTCOME_TAKEN && !taken)
+        fail($sformatf("%s was %s where the model has it taken", what, result));
+      if (outcome == OUTCOME_REFUSED && !refused)
+        fail($sformatf("%s was %s where the model has it refused", what, result));
+      if (outcome < 0 && !dropped)
+        fail($sformatf("%s reached a station that the model has in the ring's quiet time", what));
+
+      if (taken && case_first[station] < 0)
+        case_first[station] = position;
+      if (op == WINDOW_WRITE && station != STATION_TOP)
+        for (int other = 0; other < 2; other++)
+          if (window_address(station, other) == window_address(station, WINDOW_WRITE))
+            case_value[other][station] = value;
+      case_dropped += dropped;
+      case_refused += refused;
+      case_taken += taken;
+      release_accesses++;
+    end
+    run_context = "";
+  endtask
+
+  // one reset, clock and phase
+  task automatic release_case(input bit ring, input int stop_edges, input real period, input int phase);
+    logic [15:0] value;
+    string first;
+    string where;
+    case_ring = ring;
+    case_stop = stop_edges > 0;
+    case_stop_edges = stop_edges;
+    case_period = period;
+    case_phase = phase;
+    case_phases = case_stop ? STOP_PHASES : SLOW_PHASES;
+    case_last = -1;
+    case_take = -1;
+    case_refused = 0;
+    case_taken = 0;
+    case_dropped = 0;
+    for (int station = 0; station < STATIONS; station++) begin
+      case_first[station] = -1;
+      if (ring)
+        for (int op = 0; op < 2; op++)
+          core_read(station, window_address(station, op), case_value[op][station]);
+    end
+    for (int round = 0; case_last < 0 || 1 + round - (STATIONS - 1) <= case_last; round++)
+      release_round(round);
+
+    // each station took an access, then free, and a write reads back at the run's clock
+    clk_period_ns = run_period_ns;
+    first = "";
+    for (int station = 0; station < STATIONS; station++) begin
+      logic [7:0] address;
+      logic [15:0] written;
+      if (case_first[station] < 0)
+        fail($sformatf("%s: station %0d took no access up to rise+%0d", release_name(), station, case_last));
+      first = {first, $sformatf(" %0d", case_first[station])};
+      ring_read(station, REG_STATUS, value);
+      if (value[1:0] !== 2'b00)
+        fail($sformatf("%s: station %0d STATUS is %h after the case", release_name(), station, value));
+      address = window_address(station, WINDOW_WRITE);
+      if (station == STATION_TOP) begin
+        core_read(station, address, value);
+        continue;
+      end
+      written = window_write_value(station, 40 + release_cases % 20);
+      core_write(station, address, written);
+      expect_core(station, address, station == STATION_DISPATCHER ? 16'h03ff : 16'h3f3f, written,
+                  $sformatf("%s: a write after the case", release_name()));
+    end
+    where = "in";
+    if (case_on_edge)
+      where = "on the edge of";
+    $display("release %s: C %.3f ns after the release, %s ring cycle rise+%0d; first taken at rise+(%s); %0d taken, %0d refused, %0d dropped",
+             release_name(), case_take_delay, where, case_take, first.substr(1, first.len() - 1),
+             case_taken, case_refused, case_dropped);
+    release_cases++;
+  endtask
+
+  // lookups first, so that RESULTS_LEFT holds a value that a ring reset leaves
+  task automatic release_traffic();
+    int flat;
+    add_short_routes(2);
+    flat = shape_for(0, 4'hf);
+    for (int p = 0; p < PIPELINES; p++)
+      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
+    program_table(1'b1);
+    traffic_mode = TRAFFIC_DISTINCT;
+    wait_cycles(200);
+    drain_results(2000);
+    traffic_mode = TRAFFIC_IDLE;
+    if (16'(transfers_since_reset) == 16'h0000)
+      fail("bench: no result transfer before the ring resets");
+  endtask
+
+  task automatic test_release_cases();
+    real periods [2];
+    periods[0] = 10.0;
+    periods[1] = 20.0;
+    run_period_ns = clk_period_ns;
+    release_traffic();
+    for (int ring = 1; ring >= 0; ring--) begin
+      for (int p = 0; p < 2; p++)
+        for (int phase = 0; phase < SLOW_PHASES; phase++)
+          release_case(ring, 0, periods[p], phase);
+      for (int stop_edges = TAKE_EDGES - 1; stop_edges >= TAKE_EDGES - 2; stop_edges--)
+        for (int phase = 0; phase < STOP_PHASES; phase++)
+          release_case(ring, stop_edges, run_period_ns, phase);
+    end
+    $display("%0d release cases, %0d accesses", release_cases, release_accesses);
   endtask
 
   task automatic test_reset_access();
@@ -3643,6 +4142,10 @@
           window_seen[op][station][position] = 1'b0;
     ready_mode = READY_ALWAYS;
     wait_cycles(100);
+    if ($test$plusargs("release_only")) begin
+      test_release_cases();
+      return;
+    end
 
     for (int op = 0; op < 3; op++)
       for (int round = 0; round < WINDOW_EDGES + STATIONS - 1; round++)
@@ -3667,6 +4170,8 @@
         end
         $display("station %0d %s at%s", station, kind[op], list);
       end
+
+    test_release_cases();
   endtask
 
   // a migration cancelled by reset leaves its target's copy unknown and the selector unchanged
@@ -4134,6 +4639,10 @@
       fail("bench: a table change was never completed");
     $display("%0d keys accepted, %0d result transfers, %0d cycles, %0d handshakes checked", keys_accepted, transfers,
              cycle, handshakes_checked);
+    if (failures > 0) begin
+      keep_going = 1'b0;
+      fail($sformatf("%0d failures", failures));
+    end
     $display("BENCH PASS");
     $finish;
   endtask
