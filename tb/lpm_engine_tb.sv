`timescale 1ns/1ps

module lpm_engine_tb;

  import lpm_pkg::*;
  import lpm_model_pkg::*;

  // ring-domain registers of every station
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_RDATA = 8'h01;
  localparam logic [7:0] REG_STATION = 8'h02;

  // dispatcher
  localparam logic [7:0] REG_SEL_DATA0 = 8'h10;
  localparam logic [7:0] REG_SEL_DATA1 = 8'h11;
  localparam logic [7:0] REG_SEL_DATA2 = 8'h12;
  localparam logic [7:0] REG_SEL_COMMAND = 8'h13;
  localparam logic [7:0] REG_NODE_DATA0 = 8'h14;
  localparam logic [7:0] REG_NODE_DATA1 = 8'h15;
  localparam logic [7:0] REG_NODE_DATA2 = 8'h16;
  localparam logic [7:0] REG_NODE_DATA3 = 8'h17;
  localparam logic [7:0] REG_NODE_ADDRESS = 8'h18;
  localparam logic [7:0] REG_NODE_COMMAND = 8'h19;
  localparam logic [7:0] REG_NODE_FLAGS = 8'h1A;
  localparam logic [7:0] REG_COMMAND_STATUS = 8'h1B;
  localparam logic [7:0] REG_SAMPLE = 8'h1C;
  localparam logic [7:0] REG_HIT_ADDRESS = 8'h1D;
  localparam logic [7:0] REG_HIT_DATA0 = 8'h1E;
  localparam logic [7:0] REG_HIT_DATA1 = 8'h1F;
  localparam logic [7:0] REG_MIG_TARGET = 8'h21;
  localparam logic [7:0] REG_MIG_COMMAND = 8'h22;
  localparam logic [7:0] REG_MIG_MAP = 8'h28;

  // pipelines
  localparam logic [7:0] REG_CORRECTED_COUNT = 8'h10;
  localparam logic [7:0] REG_UNCORRECTABLE_COUNT = 8'h11;
  localparam logic [7:0] REG_INJECT = 8'h12;

  // top
  localparam logic [7:0] REG_REORDER_USED = 8'h10;
  localparam logic [7:0] REG_RESULTS_LEFT = 8'h11;

  localparam int STATION_DISPATCHER = 0;
  localparam int STATION_TOP = 5;

  localparam int STATUS_SELECTOR = 0;
  localparam int STATUS_NODE = 1;
  localparam int STATUS_MIGRATION = 2;
  localparam int STATUS_STOPPED = 3;
  localparam int STATUS_FLIPPED = 4;
  localparam int STATUS_REFUSED = 5;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_MIX = 1;
  localparam int TRAFFIC_DISTINCT = 2;
  localparam int TRAFFIC_PAIR = 3;
  localparam int TRAFFIC_HOT = 4;
  localparam int TRAFFIC_BURST = 5;
  localparam int TRAFFIC_HALF = 6;
  localparam int TRAFFIC_BLOCK = 7;
  localparam int TRAFFIC_GROUPS = 8;
  localparam int TRAFFIC_SINGLE = 9;
  localparam int TRAFFIC_SCRIPT = 10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;

  localparam int RING_IDLE = 0;
  localparam int RING_SAME = 1;
  localparam int RING_ZERO = 2;
  localparam int RING_CAPTURE = 3;
  localparam int RING_ANY = 4;

  localparam int EXPECT_SIZE = 1024;
  localparam int RING_SLOTS = 64;
  localparam int CAPTURES = 4096;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RING_LATENCY = 6;
  localparam int RING_IGNORE = 8;
  localparam int HANDSHAKE_LIMIT = 8;
  localparam int RESET_GRACE = 3;
  localparam int READY_LIMIT = 8;
  localparam int STALL_LIMIT = 4000;
  localparam int LATENCY_LIMIT = 12 + 3 * STAGES;

  // run settings
  string  test_name = "";
  int     seed = 1;
  real    clk_period_ns = 0.943;
  longint watchdog_cycles = 400000;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [1:0]  key_valid = 2'b00;
  logic        key_ready;
  logic [31:0] key_dest_0 = '0;
  logic [31:0] key_dest_1 = '0;
  logic [23:0] key_handle_0 = '0;
  logic [23:0] key_handle_1 = '0;
  logic [1:0]  res_valid;
  logic        res_ready = 1'b0;
  logic [23:0] res_handle_0;
  logic [23:0] res_handle_1;
  logic [19:0] res_next_hop_0;
  logic [19:0] res_next_hop_1;
  logic [5:0]  res_length_0;
  logic [5:0]  res_length_1;
  logic [1:0]  res_hit;
  logic [1:0]  res_fault;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_header = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_header;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  lpm_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_dest_0      (key_dest_0),
    .key_dest_1      (key_dest_1),
    .key_handle_0    (key_handle_0),
    .key_handle_1    (key_handle_1),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_handle_0    (res_handle_0),
    .res_handle_1    (res_handle_1),
    .res_next_hop_0  (res_next_hop_0),
    .res_next_hop_1  (res_next_hop_1),
    .res_length_0    (res_length_0),
    .res_length_1    (res_length_1),
    .res_hit         (res_hit),
    .res_fault       (res_fault),
    .ring_in_valid   (ring_in_valid),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  longint cycle = 0;
  longint ring_cycle = 0;
  lpm_model model = new();

  // what a run was doing, shown with a failure; +keep_going lists every failure of a run and
  // fails it at its end
  string run_context = "";
  bit    keep_going = 1'b0;
  int    failures = 0;

  initial
    keep_going = $test$plusargs("keep_going");

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, ring cycle %0d, time %0t)", test_name, message, cycle, ring_cycle,
             $realtime);
    if (run_context != "")
      $display("BENCH CONTEXT %s", run_context);
    if (keep_going) begin
      failures++;
      return;
    end
    $error("%s", message);
    $finish;
  endtask

  task automatic check_model();
    if (model.model_error != "")
      fail({"reference model: ", model.model_error});
  endtask

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // the period is split into whole picoseconds so that it keeps its exact length. a new period
  // or a stop takes effect after the next falling edge, and a restarted clk rises once the low
  // part of its period has passed.
  bit      clk_stop = 1'b0;
  bit      clk_idle = 1'b0;
  realtime clk_last_rise = -1.0;
  realtime clk_next_rise = 0.0;

  function automatic realtime clk_high_ns(input real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    realtime high;
    realtime low;
    #0;
    forever begin
      high = clk_high_ns(clk_period_ns);
      low = clk_period_ns - high;
      clk_next_rise = $realtime + low;
      #(low) clk = 1'b1;
      clk_last_rise = $realtime;
      #(high) clk = 1'b0;
      if (clk_stop) begin
        clk_idle = 1'b1;
        wait (!clk_stop);
        clk_idle = 1'b0;
      end
    end
  end

  // odd phase against clk
  localparam real RING_FIRST_EDGE_NS = 1.313;

  initial begin
    #(RING_FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // the ring cycle of the last rising edge of ring_clk at or before a time, and whether the
  // time is that edge's own
  function automatic longint ring_edge_before(input realtime at, output bit on_edge);
    longint edge_count;
    realtime offset;
    edge_count = longint'($floor((at - RING_FIRST_EDGE_NS) / RING_PERIOD_NS + 1.0e-9));
    offset = at - RING_FIRST_EDGE_NS - edge_count * RING_PERIOD_NS;
    on_edge = offset < 0.0005;
    return edge_count + 1;
  endfunction

  // Every partition takes the release of a reset at the third rising edge of clk after the
  // reset's port rises: the top's two synchronizer stages, then the partition's register
  // (the engine's reset section, C). The bench counts those edges itself, and raises a reset
  // port only clear of a clk edge, so that the count is the design's.
  localparam int TAKE_EDGES = 3;

  int      core_edges = 0;
  int      ring_core_edges = 0;
  bit      core_taken = 1'b0;
  realtime core_take_time = 0.0;
  realtime ring_core_take_time = 0.0;

  always @(rst_n)
    if (rst_n !== 1'b1) begin
      core_edges = 0;
      core_taken = 1'b0;
    end

  always @(ring_rst_n)
    if (ring_rst_n !== 1'b1)
      ring_core_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_edges < TAKE_EDGES) begin
      core_edges++;
      if (core_edges == TAKE_EDGES) begin
        core_take_time = $realtime;
        core_taken = 1'b1;
      end
    end
    if (ring_rst_n === 1'b1 && ring_core_edges < TAKE_EDGES) begin
      ring_core_edges++;
      if (ring_core_edges == TAKE_EDGES)
        ring_core_take_time = $realtime;
    end
  end

  // waits out a rising edge of clk that is due within 30 ps, or has just passed
  task automatic clear_of_clk_edge();
    if ($realtime - clk_last_rise < 0.03 || (clk_next_rise >= $realtime && clk_next_rise - $realtime < 0.03))
      #0.07;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // key traffic

  int traffic_mode = TRAFFIC_IDLE;
  int traffic_list [$];
  int pipe_list [PIPELINES][$];
  int solo_list [PIPELINES][$];
  int pair_subtrie [2];
  int hot_subtrie = 0;
  int pattern_count = 0;
  logic [15:0] block_mask = '0;
  int group_queue [$];
  int group_subtrie = 0;
  int group_left = 0;
  logic [1:0] single_lanes = 2'b00;
  int single_percent = 0;
  int change_percent = 0;
  int idle_percent = 0;
  int offer_budget = -1;
  logic [23:0] handle_next = 24'h5a5a5a;

  typedef struct packed {
    logic [1:0]  lanes;
    logic [31:0] dest_1;
    logic [31:0] dest_0;
  } transfer_t;

  transfer_t script [$];

  function automatic int pick(input int list [$]);
    return list[random_range(0, list.size() - 1)];
  endfunction

  function automatic logic [15:0] eight_of_sixteen();
    logic [15:0] mask;
    int ones;
    mask = '0;
    ones = 0;
    while (ones < 8) begin
      int position;
      position = random_range(0, 15);
      if (!mask[position]) begin
        mask[position] = 1'b1;
        ones++;
      end
    end
    return mask;
  endfunction

  function automatic int group_key();
    if (group_left == 0) begin
      group_subtrie = group_queue.pop_front();
      group_left = 8;
    end
    group_left--;
    return group_subtrie;
  endfunction

  function automatic void make_offer(output logic [1:0] lanes, output logic [31:0] dest0,
                                     output logic [31:0] dest1);
    int subtrie0;
    int subtrie1;
    lanes = 2'b11;
    subtrie0 = 0;
    subtrie1 = 0;
    case (traffic_mode)
      TRAFFIC_MIX: begin
        if (random_range(0, 99) < single_percent)
          lanes = random_range(0, 1) == 1 ? 2'b01 : 2'b10;
        subtrie0 = pick(traffic_list);
        subtrie1 = pick(traffic_list);
      end
      TRAFFIC_DISTINCT: begin
        int first;
        int second;
        first = random_range(0, PIPELINES - 1);
        second = (first + random_range(1, PIPELINES - 1)) % PIPELINES;
        subtrie0 = pick(pipe_list[first]);
        subtrie1 = pick(pipe_list[second]);
      end
      TRAFFIC_PAIR: begin
        subtrie0 = pair_subtrie[0];
        subtrie1 = pair_subtrie[1];
      end
      TRAFFIC_HOT: begin
        subtrie0 = hot_subtrie;
        subtrie1 = hot_subtrie;
      end
      TRAFFIC_BURST: begin
        int pipeline;
        pipeline = (pattern_count / 8) % 2;
        subtrie0 = pick(solo_list[pipeline]);
        subtrie1 = pick(solo_list[pipeline]);
        pattern_count++;
      end
      TRAFFIC_HALF: begin
        if (random_range(0, 1) == 1) begin
          subtrie0 = pick(solo_list[0]);
          subtrie1 = pick(solo_list[random_range(1, PIPELINES - 1)]);
        end else begin
          subtrie0 = pick(solo_list[random_range(1, PIPELINES - 1)]);
          subtrie1 = pick(solo_list[0]);
        end
      end
      TRAFFIC_BLOCK: begin
        int position;
        if (pattern_count % 8 == 0)
          block_mask = eight_of_sixteen();
        position = 2 * (pattern_count % 8);
        subtrie0 = block_mask[position] ? pick(solo_list[0]) : pick(solo_list[random_range(1, PIPELINES - 1)]);
        subtrie1 = block_mask[position + 1] ? pick(solo_list[0]) : pick(solo_list[random_range(1, PIPELINES - 1)]);
        pattern_count++;
      end
      TRAFFIC_GROUPS: begin
        if (group_left == 0 && group_queue.size() == 0) begin
          lanes = 2'b00;
        end else begin
          if (random_range(0, 3) == 0)
            lanes = random_range(0, 1) == 1 ? 2'b01 : 2'b10;
          if (lanes[0])
            subtrie0 = group_key();
          if (lanes[1] && group_left == 0 && group_queue.size() == 0)
            lanes[1] = 1'b0;
          if (lanes[1])
            subtrie1 = group_key();
        end
      end
      TRAFFIC_SINGLE: begin
        lanes = single_lanes;
        single_lanes = 2'b00;
        if (lanes != 2'b00) begin
          subtrie0 = pick(traffic_list);
          subtrie1 = pick(traffic_list);
        end
      end
      TRAFFIC_SCRIPT: begin
        lanes = 2'b00;
        if (script.size() > 0) begin
          transfer_t transfer;
          transfer = script.pop_front();
          lanes = transfer.lanes;
          dest0 = transfer.dest_0;
          dest1 = transfer.dest_1;
        end
      end
      default: lanes = 2'b00;
    endcase
    if (idle_percent > 0 && random_range(0, 99) < idle_percent)
      lanes = 2'b00;
    if (traffic_mode != TRAFFIC_SCRIPT || lanes == 2'b00) begin
      dest0 = lanes[0] ? model.random_dest(subtrie0) : random_word();
      dest1 = lanes[1] ? model.random_dest(subtrie1) : random_word();
    end
  endfunction

  function automatic logic [23:0] new_handle();
    handle_next = handle_next + 24'h9e3779;
    return handle_next;
  endfunction

  // expected results, in arrival order

  logic [1:0]  expect_lanes [EXPECT_SIZE];
  logic [23:0] expect_handle [EXPECT_SIZE][2];
  logic [31:0] expect_dest [EXPECT_SIZE][2];
  result_t     expect_allowed [EXPECT_SIZE][2][MAX_RESULTS];
  int          expect_count [EXPECT_SIZE][2];
  longint      expect_cycle [EXPECT_SIZE];
  longint      expect_head = 0;
  longint      expect_tail = 0;

  longint keys_accepted = 0;
  longint keys_dropped = 0;
  longint keys_before_accept = 0;
  longint last_accept_cycle = -1;
  longint transfers = 0;
  longint transfers_since_reset = 0;
  longint launch_guarantee_cycle = 0;
  bit     table_settled = 1'b0;
  bit     require_ready = 1'b0;
  int     ready_gap_limit = 0;
  int     ready_low_run = 0;
  bit     measure_latency = 1'b0;
  bit     dispatch_exact = 1'b0;
  int     worst_latency = 0;
  int     latency_samples = 0;

  int  model_corrected [PIPELINES];
  int  model_uncorrectable [PIPELINES];
  bit  model_counts_known [PIPELINES];

  function automatic string result_text(input result_t result);
    return $sformatf("hit %0d fault %0d hop %05h length %0d", result.hit, result.fault, result.hop, result.length);
  endfunction

  function automatic string allowed_text(input int index, input int lane);
    string text;
    text = "";
    for (int i = 0; i < expect_count[index][lane]; i++)
      text = {text, i > 0 ? " or " : "", result_text(expect_allowed[index][lane][i])};
    return text;
  endfunction

  task automatic count_errors(input logic [31:0] dest);
    int pipeline;
    int corrected_reads;
    int uncorrectable_reads;
    if (model.error_reads(dest, pipeline, corrected_reads, uncorrectable_reads)) begin
      model_corrected[pipeline] += corrected_reads;
      model_uncorrectable[pipeline] += uncorrectable_reads;
    end else if (corrected_reads + uncorrectable_reads > 0) begin
      for (int p = 0; p < PIPELINES; p++)
        model_counts_known[p] = 1'b0;
    end
  endtask

  // Under traffic that never stalls, the only gap in key_ready while a selector write is open is
  // the write's own, so keys of its subtrie accepted before that gap read the old entry and keys
  // after it the new one.
  bit     boundary_check = 1'b0;
  bit     boundary_armed = 1'b0;
  bit     boundary_started = 1'b0;
  bit     boundary_ended = 1'b0;
  int     boundary_subtrie = 0;

  function automatic void results_at(input logic [31:0] dest, input int applied, inout result_t list [MAX_RESULTS],
                                     inout int count);
    logic [33:0] selector;
    bit known;
    selector_entry_t entry;
    result_t result;
    int corrected_reads;
    int uncorrectable_reads;
    selector = model.selector_value(int'(dest[31:24]), applied, known);
    entry = selector;
    model.walk(dest, selector, int'(entry.owner), applied, result, corrected_reads, uncorrectable_reads);
    void'(model.add_result(list, count, result));
    if (entry.replica_valid) begin
      model.walk(dest, selector, int'(entry.replica), applied, result, corrected_reads, uncorrectable_reads);
      void'(model.add_result(list, count, result));
    end
  endfunction

  // keys that a transfer finds waiting in each launch queue, as the keys of earlier transfers
  // less one launch in every cycle since theirs, so a key that finds its queue empty never waits
  int     queue_waiting [PIPELINES];
  longint queue_cycle = 0;

  function automatic void queue_clear();
    for (int p = 0; p < PIPELINES; p++)
      queue_waiting[p] = 0;
    queue_cycle = cycle;
  endfunction

  function automatic int queue_left(input int pipeline);
    return queue_waiting[pipeline] > cycle - queue_cycle ? queue_waiting[pipeline] - int'(cycle - queue_cycle) : 0;
  endfunction

  task automatic predict_dispatch(input logic [1:0] lanes, input logic [31:0] dest0, input logic [31:0] dest1,
                                  output logic [PIPELINES-1:0] chosen [2]);
    int waiting [PIPELINES];
    selector_entry_t entry [2];
    entry[0] = model.selector_base[dest0[31:24]];
    entry[1] = model.selector_base[dest1[31:24]];
    for (int p = 0; p < PIPELINES; p++)
      waiting[p] = queue_left(p);

    // keys without a replica first, then lane 0, then lane 1, ties to the owner
    for (int lane = 0; lane < 2; lane++) begin
      chosen[lane] = '0;
      if (lanes[lane] && !entry[lane].replica_valid) begin
        chosen[lane][entry[lane].owner] = 1'b1;
        waiting[entry[lane].owner]++;
      end
    end
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane] && entry[lane].replica_valid) begin
        if (waiting[entry[lane].replica] < waiting[entry[lane].owner])
          chosen[lane][entry[lane].replica] = 1'b1;
        else
          chosen[lane][entry[lane].owner] = 1'b1;
        for (int p = 0; p < PIPELINES; p++)
          if (chosen[lane][p])
            waiting[p]++;
      end

    for (int p = 0; p < PIPELINES; p++)
      queue_waiting[p] = waiting[p];
    queue_cycle = cycle;
  endtask

  task automatic take_keys(input logic [1:0] lanes, input logic [31:0] dest0, input logic [31:0] dest1,
                           input logic [23:0] handle0, input logic [23:0] handle1);
    int index;
    logic [PIPELINES-1:0] chosen [2];
    index = int'(expect_tail % EXPECT_SIZE);
    if (expect_tail - expect_head >= EXPECT_SIZE)
      fail("more keys outstanding than the bench can hold");
    expect_lanes[index] = lanes;
    expect_handle[index][0] = handle0;
    expect_handle[index][1] = handle1;
    expect_dest[index][0] = dest0;
    expect_dest[index][1] = dest1;
    expect_cycle[index] = cycle;

    if (dispatch_exact)
      predict_dispatch(lanes, dest0, dest1, chosen);

    for (int lane = 0; lane < 2; lane++) begin
      result_t list [MAX_RESULTS];
      int count;
      logic [31:0] dest;
      dest = lane == 0 ? dest0 : dest1;
      count = 0;
      if (lanes[lane] && dispatch_exact) begin
        for (int p = 0; p < PIPELINES; p++)
          if (chosen[lane][p] && !model.add_result(list, count, model.result_on(dest, p)))
            fail("reference model: too many possible results");
        check_model();
      end else if (lanes[lane] && boundary_armed && int'(dest[31:24]) == boundary_subtrie &&
                   model.change_count == 1 && (!boundary_started || boundary_ended)) begin
        results_at(dest, boundary_ended ? 1 : 0, list, count);
        check_model();
      end else if (lanes[lane]) begin
        model.expected_results(dest, list, count);
        check_model();
        if (table_settled && model.change_count == 0 && count == 1 && !list[0].fault && model.golden(dest) != list[0])
          fail($sformatf("reference model: walk of %h gives %s, the table gives %s", dest, result_text(list[0]),
                         result_text(model.golden(dest))));
        count_errors(dest);
      end
      for (int i = 0; i < MAX_RESULTS; i++)
        expect_allowed[index][lane][i] = i < count ? list[i] : '0;
      expect_count[index][lane] = count;
    end
    expect_tail++;
  endtask

  // a node write may reach keys that are still ahead of it
  task automatic widen_pending();
    for (longint entry = expect_head; entry < expect_tail; entry++) begin
      int index;
      index = int'(entry % EXPECT_SIZE);
      if (expect_cycle[index] < launch_guarantee_cycle)
        continue;
      for (int lane = 0; lane < 2; lane++) begin
        result_t list [MAX_RESULTS];
        int count;
        if (!expect_lanes[index][lane])
          continue;
        count = expect_count[index][lane];
        for (int i = 0; i < MAX_RESULTS; i++)
          list[i] = expect_allowed[index][lane][i];
        model.expected_results(expect_dest[index][lane], list, count);
        for (int i = 0; i < MAX_RESULTS; i++)
          expect_allowed[index][lane][i] = list[i];
        expect_count[index][lane] = count;
      end
    end
    check_model();
  endtask

  // sampling as the host set it, from the last core reset on
  bit     sample_enabled = 1'b1;
  int     sample_shift = 6;
  int     sample_countdown = 0;
  longint hits_expected [256];
  logic [31:0] hit_base [256];
  bit     hit_base_known [256];

  function automatic void sample_reset();
    sample_enabled = 1'b1;
    sample_shift = 6;
    sample_countdown = 0;
    for (int b = 0; b < 256; b++) begin
      hits_expected[b] = 0;
      hit_base_known[b] = 1'b0;
    end
  endfunction

  function automatic void sample_key(input logic [7:0] subtrie);
    if (!sample_enabled)
      return;
    if (sample_countdown == 0) begin
      hits_expected[subtrie]++;
      sample_countdown = (1 << (sample_shift < 3 ? 3 : sample_shift)) - 1;
    end else begin
      sample_countdown--;
    end
  endfunction

  // core reset as seen by the checks
  bit     core_in_reset = 1'b0;
  longint core_fall_edge = -100;
  longint core_rise_edge = -100;
  bit     core_wait_ready = 1'b0;

  // result acceptance
  int     ready_mode = READY_NEVER;
  int     ready_percent = 50;
  int     ready_run = 0;
  bit     ready_state = 1'b1;
  longint stall_cycles = 0;
  bit     held_valid = 1'b0;
  logic [1:0]  held_lanes;
  logic [23:0] held_handle [2];
  result_t     held_result [2];

  function automatic logic next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      READY_RANDOM: return random_range(0, 99) < ready_percent;
      default: begin
        if (ready_run <= 0) begin
          ready_state = !ready_state;
          ready_run = ready_state ? random_range(1, 60) : (random_range(0, 3) == 0 ? random_range(100, 400)
                                                                                   : random_range(1, 30));
        end
        ready_run--;
        return ready_state;
      end
    endcase
  endfunction

  function automatic result_t lane_result(input int lane);
    result_t result;
    result.hit = res_hit[lane];
    result.fault = res_fault[lane];
    result.hop = lane == 0 ? res_next_hop_0 : res_next_hop_1;
    result.length = lane == 0 ? res_length_0 : res_length_1;
    return result;
  endfunction

  task automatic check_transfer();
    int index;
    if (expect_head == expect_tail)
      fail($sformatf("result offered with lanes %b and no key outstanding", res_valid));
    index = int'(expect_head % EXPECT_SIZE);
    if (res_valid !== expect_lanes[index])
      fail($sformatf("result lanes %b, the key transfer had %b (handle %h)", res_valid, expect_lanes[index],
                     expect_handle[index][0]));
    for (int lane = 0; lane < 2; lane++) begin
      logic [23:0] handle;
      result_t result;
      bit allowed;
      if (!expect_lanes[index][lane])
        continue;
      handle = lane == 0 ? res_handle_0 : res_handle_1;
      result = lane_result(lane);
      if (handle !== expect_handle[index][lane])
        fail($sformatf("lane %0d returned handle %h, expected %h (key %h accepted at cycle %0d)", lane, handle,
                       expect_handle[index][lane], expect_dest[index][lane], expect_cycle[index]));
      allowed = 1'b0;
      for (int i = 0; i < expect_count[index][lane]; i++)
        if (result === expect_allowed[index][lane][i])
          allowed = 1'b1;
      if (!allowed)
        fail($sformatf("key %h (handle %h, lane %0d, accepted at cycle %0d) returned %s, expected %s",
                       expect_dest[index][lane], handle, lane, expect_cycle[index], result_text(result),
                       allowed_text(index, lane)));
    end
    if (measure_latency) begin
      int latency;
      // the accepting edge counts as the first edge of the latency
      latency = int'(cycle - expect_cycle[index]);
      if (latency != 10 + 3 * STAGES) begin
        int lane;
        int subtrie;
        lane = expect_lanes[index][0] ? 0 : 1;
        subtrie = int'(expect_dest[index][lane][31:24]);
        fail($sformatf("uncontended latency of key %h (lanes %b, subtrie %0d, owner %0d, replica %0d/%0d, trie %0d) is %0d cycles, not %0d",
                       expect_dest[index][lane], expect_lanes[index], subtrie, model.subtrie_owner[subtrie],
                       model.subtrie_replica_valid[subtrie], model.subtrie_replica[subtrie],
                       model.subtrie_shape[subtrie] >= 0, latency, 10 + 3 * STAGES));
      end
      if (latency > worst_latency)
        worst_latency = latency;
      latency_samples++;
    end
    expect_head++;
    transfers++;
    transfers_since_reset++;
  endtask

  task automatic check_hold();
    if (held_valid) begin
      if (res_valid !== held_lanes)
        fail($sformatf("offered result changed from lanes %b to %b while res_ready was 0", held_lanes, res_valid));
      for (int lane = 0; lane < 2; lane++)
        if (held_lanes[lane] && ((lane == 0 ? res_handle_0 : res_handle_1) !== held_handle[lane] ||
                                 lane_result(lane) !== held_result[lane]))
          fail($sformatf("offered result of lane %0d changed while res_ready was 0", lane));
    end
    held_valid = res_valid != 2'b00 && !res_ready && !core_in_reset;
    held_lanes = res_valid;
    held_handle[0] = res_handle_0;
    held_handle[1] = res_handle_1;
    held_result[0] = lane_result(0);
    held_result[1] = lane_result(1);
  endtask

  always @(posedge clk) begin
    bit accepted;
    logic [1:0] lanes;
    logic [31:0] dest0;
    logic [31:0] dest1;
    cycle++;

    // core reset rules
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_fall_edge = cycle;
        held_valid = 1'b0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_rise_edge = cycle;
      core_wait_ready = 1'b1;
      transfers_since_reset = 0;
      sample_reset();
    end
    if (core_in_reset && cycle >= core_fall_edge + RESET_GRACE) begin
      if (key_ready !== 1'b0)
        fail($sformatf("key_ready is %b %0d cycles after rst_n fell", key_ready, cycle - core_fall_edge));
      if (res_valid !== 2'b00)
        fail($sformatf("res_valid is %b %0d cycles after rst_n fell", res_valid, cycle - core_fall_edge));
    end
    if (core_wait_ready && !core_in_reset) begin
      if (key_ready === 1'b1)
        core_wait_ready = 1'b0;
      else if (cycle >= core_rise_edge + READY_LIMIT)
        fail($sformatf("key_ready still %b %0d cycles after rst_n rose", key_ready, cycle - core_rise_edge + 1));
    end

    if (require_ready && key_ready !== 1'b1)
      fail("key_ready fell while lookups must run at full rate");
    ready_low_run = key_ready === 1'b1 ? 0 : ready_low_run + 1;
    if (ready_gap_limit > 0 && ready_low_run > ready_gap_limit)
      fail($sformatf("key_ready low for %0d cycles around a selector operation", ready_low_run));

    if (boundary_armed) begin
      if (key_ready !== 1'b1)
        boundary_started = 1'b1;
      else if (boundary_started)
        boundary_ended = 1'b1;
    end

    // key transfer
    accepted = key_ready === 1'b1 && key_valid != 2'b00;

    // E1, the first edge with rst_n low, may still take a pair, which then gives no result.
    // From E2 until the partitions have taken the release (C, the third edge with rst_n high)
    // and one edge more, key_ready must be 0.
    if (accepted && core_in_reset && cycle > core_fall_edge)
      fail($sformatf("key transfer (key_valid %b) at E%0d, rising edge %0d of clk after rst_n fell; key_ready must be 0 from E2",
                     key_valid, cycle - core_fall_edge + 1, cycle - core_fall_edge + 1));
    if (accepted && !core_in_reset && cycle <= core_rise_edge + TAKE_EDGES)
      fail($sformatf("key transfer (key_valid %b) at the rising edge %0d of clk after rst_n rose, before C + 2 (edge %0d)",
                     key_valid, cycle - core_rise_edge + 1, TAKE_EDGES + 2));

    if (accepted) begin
      last_accept_cycle = cycle;
      keys_before_accept = keys_accepted;
      keys_accepted += key_valid == 2'b11 ? 2 : 1;
      if (core_in_reset) begin
        keys_dropped += key_valid == 2'b11 ? 2 : 1;
      end else begin
        take_keys(key_valid, key_dest_0, key_dest_1, key_handle_0, key_handle_1);
        if (key_valid[0])
          sample_key(key_dest_0[31:24]);
        if (key_valid[1])
          sample_key(key_dest_1[31:24]);
      end
    end
    if (accepted && offer_budget > 0)
      offer_budget--;
    if (accepted || key_valid == 2'b00 ||
        (key_ready !== 1'b1 && change_percent > 0 && random_range(0, 99) < change_percent)) begin
      make_offer(lanes, dest0, dest1);
      if (offer_budget == 0)
        lanes = 2'b00;
      if (!accepted && change_percent > 0 && random_range(0, 9) == 0)
        lanes = 2'b00;
      key_valid <= lanes;
      key_dest_0 <= dest0;
      key_dest_1 <= dest1;
      key_handle_0 <= new_handle();
      key_handle_1 <= new_handle();
    end

    // result transfer
    if (res_ready && res_valid !== 2'b00 && !$isunknown(res_valid)) begin
      if (core_in_reset && cycle >= core_fall_edge + RESET_GRACE)
        fail("result transfer while rst_n is low");
      check_transfer();
      stall_cycles = 0;
    end else if (res_ready && expect_head != expect_tail && !core_in_reset) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("no result for %0d cycles with res_ready at 1 and %0d keys outstanding", stall_cycles,
                       expect_tail - expect_head));
    end else begin
      stall_cycles = 0;
    end
    if (!core_in_reset)
      check_hold();

    // results not yet transferred are lost, also where rst_n has risen again after two edges
    if (cycle == core_fall_edge + RESET_GRACE - 1)
      expect_head = expect_tail;

    res_ready <= next_ready();

    if (cycle > watchdog_cycles) begin
      keep_going = 1'b0;
      fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
    end
  end

  // configuration ring

  typedef struct packed {
    logic        valid;
    logic        header;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t  ring_queue [$];
  int          ring_queue_id [$];
  int          ring_next_id = 1;
  int          ring_in_id = 0;
  bit          ring_hold = 1'b0;

  int          ring_slot_kind [RING_SLOTS];
  longint      ring_slot_edge [RING_SLOTS];
  logic        ring_slot_header [RING_SLOTS];
  logic [15:0] ring_slot_data [RING_SLOTS];
  int          ring_slot_id [RING_SLOTS];
  bit          ring_slot_frame [RING_SLOTS];
  int          ring_slot_station [RING_SLOTS];
  bit          ring_slot_write [RING_SLOTS];
  logic [7:0]  ring_slot_address [RING_SLOTS];

  logic [15:0] ring_capture_data [CAPTURES];
  bit          ring_capture_valid [CAPTURES];
  longint      ring_entry_edge [CAPTURES];

  bit          ring_previous_header = 1'b0;
  logic [15:0] ring_previous_word = '0;
  bit          ring_in_reset = 1'b0;
  longint      ring_fall_edge = -100;
  longint      ring_rise_edge = -100;
  realtime     ring_edge_time = 0;
  lpm_station_model station_model = new();
  int          status_station [int];
  int          status_busy [int];
  int          status_overrun [int];
  int          status_checked [int];
  longint      status_edge [int];
  logic [15:0] capture_expected [int];
  logic [15:0] capture_mask [int];
  string       capture_what [int];
  int          handshakes_checked = 0;

  initial begin
    sample_reset();
    for (int i = 0; i < RING_SLOTS; i++) begin
      ring_slot_kind[i] = RING_ANY;
      ring_slot_edge[i] = -1;
      ring_slot_header[i] = 1'b0;
      ring_slot_data[i] = '0;
      ring_slot_id[i] = 0;
      ring_slot_frame[i] = 1'b0;
      ring_slot_station[i] = 0;
      ring_slot_write[i] = 1'b0;
      ring_slot_address[i] = '0;
    end
    for (int i = 0; i < CAPTURES; i++) begin
      ring_capture_data[i] = '0;
      ring_capture_valid[i] = 1'b0;
      ring_entry_edge[i] = 0;
    end
    for (int p = 0; p < PIPELINES; p++) begin
      model_corrected[p] = 0;
      model_uncorrectable[p] = 0;
      model_counts_known[p] = 1'b1;
    end
  end

  task automatic check_ring_output();
    longint entry;
    int slot;
    int kind;
    entry = ring_cycle - RING_LATENCY;
    if (entry < 1)
      return;
    slot = int'(entry % RING_SLOTS);
    if (ring_slot_edge[slot] != entry)
      return;
    kind = ring_slot_kind[slot];
    // a word inside the ring when its reset arrived is dropped
    if (ring_fall_edge > entry && ring_fall_edge <= ring_cycle)
      kind = ring_cycle < ring_fall_edge + RESET_GRACE ? RING_ANY : RING_IDLE;
    case (kind)
      RING_IDLE: begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b where no word may leave (entered at ring cycle %0d)",
                         ring_out_valid, entry));
      end
      RING_SAME: begin
        if (ring_out_valid !== 1'b1 || ring_out_header !== ring_slot_header[slot] ||
            ring_out_data !== ring_slot_data[slot])
          fail($sformatf("ring word %b/%h entered at ring cycle %0d and left as valid %b, %b/%h",
                         ring_slot_header[slot], ring_slot_data[slot], entry, ring_out_valid, ring_out_header,
                         ring_out_data));
      end
      RING_ZERO, RING_CAPTURE: begin
        if (ring_out_valid !== 1'b1 || ring_out_header !== 1'b0)
          fail($sformatf("read data word entered at ring cycle %0d left as valid %b header %b", entry,
                         ring_out_valid, ring_out_header));
        if (kind == RING_ZERO && ring_out_data !== 16'h0000)
          fail($sformatf("read of a core-domain or empty address left the ring with %h, not 0", ring_out_data));
        ring_capture_data[ring_slot_id[slot]] = ring_out_data;
        ring_capture_valid[ring_slot_id[slot]] = 1'b1;
        if (status_checked.exists(ring_slot_id[slot]))
          check_status(ring_slot_id[slot], ring_out_data);
        if (capture_expected.exists(ring_slot_id[slot]))
          check_capture(ring_slot_id[slot], ring_out_data);
      end
      default: ;
    endcase
  endtask

  always @(posedge ring_clk) begin
    int slot;
    int kind;
    ring_cycle++;
    ring_edge_time = $realtime;

    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_fall_edge = ring_cycle;
      end
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_rise_edge = ring_cycle;
    end

    check_ring_output();

    // the word that enters the block at this edge
    slot = int'(ring_cycle % RING_SLOTS);
    ring_slot_edge[slot] = ring_cycle;
    ring_slot_header[slot] = ring_in_header;
    ring_slot_data[slot] = ring_in_data;
    ring_slot_id[slot] = ring_in_id;
    ring_slot_frame[slot] = 1'b0;
    if (ring_in_reset || ring_cycle < ring_rise_edge + RING_IGNORE) begin
      kind = RING_IDLE;
      ring_previous_header = 1'b0;
    end else if (ring_in_valid !== 1'b1) begin
      kind = RING_IDLE;
    end else if (ring_in_header) begin
      kind = RING_SAME;
      ring_previous_header = 1'b1;
      ring_previous_word = ring_in_data;
    end else if (!ring_previous_header) begin
      kind = RING_IDLE;
    end else begin
      logic [2:0] station;
      logic [7:0] address;
      ring_previous_header = 1'b0;
      station = ring_previous_word[15:13];
      address = ring_previous_word[7:0];
      ring_entry_edge[ring_in_id] = ring_cycle;
      ring_slot_frame[slot] = 1'b1;
      ring_slot_station[slot] = int'(station);
      ring_slot_write[slot] = ring_previous_word[12];
      ring_slot_address[slot] = address;
      if (station > 3'd5 || ring_previous_word[12])
        kind = RING_SAME;
      else if (address >= 8'h10 || address > REG_STATION)
        kind = RING_ZERO;
      else
        kind = RING_CAPTURE;
    end
    ring_slot_kind[slot] = kind;

    // next word
    if (!ring_hold && ring_queue.size() > 0) begin
      ring_word_t word;
      word = ring_queue.pop_front();
      ring_in_valid <= word.valid;
      ring_in_header <= word.header;
      ring_in_data <= word.data;
      ring_in_id <= ring_queue_id.pop_front();
    end else begin
      logic [31:0] noise;
      noise = random_word();
      ring_in_valid <= 1'b0;
      ring_in_header <= noise[16];
      ring_in_data <= noise[15:0];
      ring_in_id <= 0;
    end
  end

  // station model, half a ring cycle behind, once every change up to the edge is known of the
  // core reset as the ring side takes it: low from rst_n's fall, high from C, the clk edge at
  // which every partition has taken the release

  realtime     rst_change_time [$];
  bit          rst_change_level [$];
  bit          rst_level = 1'b0;

  always @(core_taken) begin
    rst_change_time.push_back($realtime);
    rst_change_level.push_back(core_taken);
  end

  always @(negedge ring_clk) begin
    longint now;
    bit low_between;
    bit level_before;
    bit ring_quiet;
    now = ring_cycle;

    // core reset over the ring cycle that ended at this edge
    low_between = !rst_level;
    while (rst_change_time.size() > 0 && rst_change_time[0] < ring_edge_time) begin
      rst_level = rst_change_level.pop_front();
      void'(rst_change_time.pop_front());
      if (!rst_level)
        low_between = 1'b1;
    end
    level_before = rst_level;
    while (rst_change_time.size() > 0 && rst_change_time[0] == ring_edge_time) begin
      rst_level = rst_change_level.pop_front();
      void'(rst_change_time.pop_front());
    end

    // words that a ring reset drops, and the quiet cycles after it
    ring_quiet = (ring_in_reset && now > ring_fall_edge) ||
                 (!ring_in_reset && now <= ring_rise_edge + RING_IGNORE);
    if (ring_quiet) begin
      station_model.ring_reset();
    end else begin
      for (int station = 0; station < STATIONS; station++) begin
        int slot;
        int id;
        bit status_clear;
        bit rdata_write;
        bit access;
        int busy_rule;
        int overrun_rule;
        logic [15:0] rdata;
        slot = int'((now - station) % RING_SLOTS);
        if (now - station < 1 || ring_slot_edge[slot] != now - station || !ring_slot_frame[slot] ||
            ring_slot_station[slot] != station) begin
          station_model.station_edge(station, now, 1'b0, 1'b0, 16'h0000, 1'b0, 1'b0);
          continue;
        end
        id = ring_slot_id[slot];
        if (ring_slot_address[slot] == REG_STATUS && !ring_slot_write[slot] && id != 0) begin
          station_model.status_rule(station, now, busy_rule, overrun_rule);
          status_busy[id] = busy_rule;
          status_overrun[id] = overrun_rule;
          status_checked[id] = station;
          status_edge[id] = now;
        end
        if (ring_slot_address[slot] == REG_RDATA && !ring_slot_write[slot] && id != 0 &&
            !capture_expected.exists(id) && station_model.rdata_rule(station, rdata)) begin
          capture_expected[id] = rdata;
          capture_mask[id] = 16'hffff;
          capture_what[id] = $sformatf("station %0d RDATA", station);
        end
        status_clear = ring_slot_address[slot] == REG_STATUS && ring_slot_write[slot] && ring_slot_data[slot][1];
        rdata_write = ring_slot_address[slot] == REG_RDATA && ring_slot_write[slot];
        access = ring_slot_address[slot] >= 8'h10;
        station_model.station_edge(station, now, status_clear, rdata_write, ring_slot_data[slot], access,
                                   ring_slot_write[slot]);
      end
    end
    station_model.core_edge(now, low_between, level_before, rst_level);
  end

  function automatic int ring_new_id();
    int id;
    id = ring_next_id;
    ring_next_id = ring_next_id % (CAPTURES - 1) + 1;
    ring_capture_valid[id] = 1'b0;
    status_station.delete(id);
    status_checked.delete(id);
    capture_expected.delete(id);
    return id;
  endfunction

  task automatic ring_push_word(input bit header, input logic [15:0] data, input int id);
    ring_queue.push_back('{valid: 1'b1, header: header, data: data});
    ring_queue_id.push_back(id);
  endtask

  // an idle word carries noise that every station must ignore
  task automatic ring_push_idle(input int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] noise;
      noise = random_word();
      ring_queue.push_back('{valid: 1'b0, header: noise[16], data: noise[15:0]});
      ring_queue_id.push_back(0);
    end
  endtask

  function automatic logic [15:0] header_word(input int station, input bit write, input logic [7:0] address);
    return {3'(station), write, 4'(random_word()), address};
  endfunction

  task automatic ring_push_frame(input int station, input bit write, input logic [7:0] address,
                                 input logic [15:0] data, output int id);
    id = ring_new_id();
    ring_push_word(1'b1, header_word(station, write, address), id);
    ring_push_word(1'b0, data, id);
  endtask

  task automatic ring_wait_capture(input int id, output logic [15:0] value);
    int waited;
    waited = 0;
    while (!ring_capture_valid[id]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200)
        fail("a ring read did not come back");
    end
    value = ring_capture_data[id];
  endtask

  task automatic ring_read_now(input int station, input logic [7:0] address, output logic [15:0] value);
    int id;
    ring_push_frame(station, 1'b0, address, 16'(random_word()), id);
    ring_wait_capture(id, value);
  endtask

  task automatic ring_write_now(input int station, input logic [7:0] address, input logic [15:0] value);
    int id;
    ring_push_frame(station, 1'b1, address, value, id);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    wait_ring_cycles(RING_LATENCY + 2);
  endtask

  // STATUS is read in the first ring cycle after the handshake limit, where busy must be clear.
  // A slow clk lengthens the limit, in the station model as well.
  int handshake_wait = HANDSHAKE_LIMIT;

  task automatic ring_push_status(input int station);
    int id;
    ring_push_idle(handshake_wait - 1);
    ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), id);
    status_station[id] = station;
  endtask

  task automatic check_status(input int id, input logic [15:0] status);
    int station;
    longint read_edge;
    station = status_checked[id];
    read_edge = status_edge[id];
    status_checked.delete(id);
    if (status_station.exists(id)) begin
      status_station.delete(id);
      handshakes_checked++;
    end
    if (status[1] && status_overrun[id] == 0)
      fail($sformatf("station %0d shows overrun: a core-domain access was dropped", station));
    if (!status[1] && status_overrun[id] == 1)
      fail($sformatf("station %0d STATUS reads %h at ring cycle %0d, without the overrun of an access it did not take",
                     station, status, read_edge));
    if (status[0] && status_busy[id] == 0)
      fail($sformatf("station %0d busy at ring cycle %0d, with the core reset released and no handshake running",
                     station, read_edge));
    if (!status[0] && status_busy[id] == 1)
      fail($sformatf("station %0d STATUS reads %h at ring cycle %0d, not busy under a handshake or a core reset",
                     station, status, read_edge));
    status_busy.delete(id);
    status_overrun.delete(id);
  endtask

  task automatic check_capture(input int id, input logic [15:0] value);
    if ((value & capture_mask[id]) !== (capture_expected[id] & capture_mask[id]))
      fail($sformatf("%s reads %h, expected %h (mask %h)", capture_what[id], value, capture_expected[id],
                     capture_mask[id]));
    capture_expected.delete(id);
  endtask

  task automatic core_write_now(input int station, input logic [7:0] address, input logic [15:0] value);
    int id;
    ring_push_frame(station, 1'b1, address, value, id);
    ring_push_status(station);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
  endtask

  task automatic core_read_now(input int station, input logic [7:0] address, output logic [15:0] value);
    int id;
    ring_push_frame(station, 1'b0, address, 16'(random_word()), id);
    ring_push_status(station);
    ring_read_now(station, REG_RDATA, value);
  endtask

  // one process runs every ring access, so that the simulators build its code once
  localparam int RING_OP_READ = 1;
  localparam int RING_OP_WRITE = 2;
  localparam int RING_OP_CORE_READ = 3;
  localparam int RING_OP_CORE_WRITE = 4;

  int          ring_call_op = 0;
  int          ring_call_station = 0;
  logic [7:0]  ring_call_address = '0;
  logic [15:0] ring_call_data = '0;
  logic [15:0] ring_call_value = '0;
  int          ring_calls = 0;
  int          ring_calls_done = 0;

  initial begin
    forever begin
      wait (ring_calls != ring_calls_done);
      case (ring_call_op)
        RING_OP_READ: ring_read_now(ring_call_station, ring_call_address, ring_call_value);
        RING_OP_WRITE: ring_write_now(ring_call_station, ring_call_address, ring_call_data);
        RING_OP_CORE_READ: core_read_now(ring_call_station, ring_call_address, ring_call_value);
        default: core_write_now(ring_call_station, ring_call_address, ring_call_data);
      endcase
      ring_calls_done++;
    end
  end

  task automatic ring_call(input int op, input int station, input logic [7:0] address, input logic [15:0] data,
                           output logic [15:0] value);
    wait (ring_calls == ring_calls_done);
    ring_call_op = op;
    ring_call_station = station;
    ring_call_address = address;
    ring_call_data = data;
    ring_calls++;
    wait (ring_calls == ring_calls_done);
    value = ring_call_value;
  endtask

  task automatic ring_read(input int station, input logic [7:0] address, output logic [15:0] value);
    ring_call(RING_OP_READ, station, address, 16'd0, value);
  endtask

  task automatic ring_write(input int station, input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    ring_call(RING_OP_WRITE, station, address, value, unused);
  endtask

  task automatic core_read(input int station, input logic [7:0] address, output logic [15:0] value);
    ring_call(RING_OP_CORE_READ, station, address, 16'd0, value);
  endtask

  task automatic core_write(input int station, input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    ring_call(RING_OP_CORE_WRITE, station, address, value, unused);
  endtask

  task automatic expect_core(input int station, input logic [7:0] address, input logic [15:0] mask,
                             input logic [15:0] expected, input string what);
    logic [15:0] value;
    core_read(station, address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: station %0d register %h reads %h, expected %h (mask %h)", what, station, address, value,
                     expected, mask));
  endtask

  // engine commands

  logic [15:0] last_selector_command = '0;
  logic [15:0] last_node_command = '0;
  logic [15:0] last_hit_address = '0;
  logic [15:0] register_cache [256];
  bit          register_known [256];
  longint      selector_send_cycle = 0;
  bit          inject_armed [PIPELINES];
  logic [63:0] inject_flips [PIPELINES];

  initial begin
    for (int i = 0; i < 256; i++) begin
      register_cache[i] = '0;
      register_known[i] = 1'b0;
    end
    for (int p = 0; p < PIPELINES; p++) begin
      inject_armed[p] = 1'b0;
      inject_flips[p] = '0;
    end
  end

  task automatic forget_registers();
    for (int i = 0; i < 256; i++)
      register_known[i] = 1'b0;
    last_selector_command = '0;
    last_node_command = '0;
    last_hit_address = '0;
  endtask

  task automatic command_write(input logic [7:0] address, input logic [15:0] value);
    core_write(STATION_DISPATCHER, address, value);
    if (address == REG_SEL_COMMAND)
      last_selector_command = value;
    else if (address == REG_NODE_COMMAND)
      last_node_command = value;
    else if (address == REG_HIT_ADDRESS)
      last_hit_address = value;
  endtask

  task automatic set_register(input logic [7:0] address, input logic [15:0] value);
    if (!register_known[address] || register_cache[address] !== value) begin
      core_write(STATION_DISPATCHER, address, value);
      register_cache[address] = value;
      register_known[address] = 1'b1;
    end
  endtask

  task automatic read_command_status(output logic [15:0] status);
    core_read(STATION_DISPATCHER, REG_COMMAND_STATUS, status);
  endtask

  logic [15:0] last_command_status = '0;

  task automatic wait_command(input int status_bit, input int limit, output longint waited);
    logic [15:0] status;
    longint start;
    start = cycle;
    read_command_status(status);
    while (status[status_bit]) begin
      if (cycle - start > limit)
        fail($sformatf("COMMAND_STATUS bit %0d still set after %0d cycles", status_bit, cycle - start));
      read_command_status(status);
    end
    waited = cycle - start;
    last_command_status = status;
  endtask

  task automatic selector_send(input int subtrie, input logic [33:0] value, input int depends, output int order);
    set_register(REG_SEL_DATA0, value[15:0]);
    set_register(REG_SEL_DATA1, value[31:16]);
    set_register(REG_SEL_DATA2, {14'd0, value[33:32]});
    selector_send_cycle = cycle;
    order = model.open_selector_change(subtrie, value, depends);
    check_model();
    boundary_armed = boundary_check;
    boundary_started = 1'b0;
    boundary_ended = 1'b0;
    boundary_subtrie = subtrie;
    command_write(REG_SEL_COMMAND, {7'd0, 1'b1, 8'(subtrie)});
  endtask

  task automatic selector_finish(input int order, input longint send_cycle);
    longint waited;
    wait_command(STATUS_SELECTOR, 20000, waited);
    model.commit_change(order);
    boundary_armed = 1'b0;
    if (send_cycle > launch_guarantee_cycle)
      launch_guarantee_cycle = send_cycle;
  endtask

  task automatic selector_write(input int subtrie, input logic [33:0] value);
    int order;
    longint sent;
    selector_send(subtrie, value, -1, order);
    sent = selector_send_cycle;
    selector_finish(order, sent);
  endtask

  task automatic selector_read(input int subtrie, output logic [33:0] value);
    longint waited;
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] word2;
    command_write(REG_SEL_COMMAND, {7'd0, 1'b0, 8'(subtrie)});
    wait_command(STATUS_SELECTOR, 20000, waited);
    core_read(STATION_DISPATCHER, REG_SEL_DATA0, word0);
    core_read(STATION_DISPATCHER, REG_SEL_DATA1, word1);
    core_read(STATION_DISPATCHER, REG_SEL_DATA2, word2);
    value = {word2[1:0], word1, word0};
    register_cache[REG_SEL_DATA0] = word0;
    register_cache[REG_SEL_DATA1] = word1;
    register_cache[REG_SEL_DATA2] = word2;
  endtask

  task automatic expect_selector(input int subtrie, input logic [33:0] expected, input string what);
    logic [33:0] value;
    selector_read(subtrie, value);
    if (value !== expected)
      fail($sformatf("%s: selector entry of subtrie %0d reads %h, expected %h", what, subtrie, value, expected));
  endtask

  task automatic node_data(input logic [56:0] data, input int subtrie, input int address);
    set_register(REG_NODE_DATA0, data[15:0]);
    set_register(REG_NODE_DATA1, data[31:16]);
    set_register(REG_NODE_DATA2, data[47:32]);
    set_register(REG_NODE_DATA3, {7'd0, data[56:48]});
    set_register(REG_NODE_ADDRESS, {8'(subtrie), 8'(address)});
  endtask

  // the code words that a write leaves in each pipeline, with any armed flips
  task automatic node_words(input logic [3:0] mask, input logic [56:0] data, output logic [63:0] words [PIPELINES]);
    for (int p = 0; p < PIPELINES; p++) begin
      words[p] = ecc_encode(data);
      if (mask[p] && inject_armed[p]) begin
        words[p] ^= inject_flips[p];
        inject_armed[p] = 1'b0;
      end
    end
  endtask

  task automatic node_send(input logic [3:0] mask, input logic [3:0] reach, input int stage, input int address,
                           input int subtrie, input logic [56:0] data, input int depends, output int order);
    logic [63:0] words [PIPELINES];
    node_data(data, subtrie, address);
    node_words(reach, data, words);
    order = model.open_node_change(reach, stage, address, words, depends);
    widen_pending();
    command_write(REG_NODE_COMMAND, {8'd0, 1'b1, 3'(stage), mask});
  endtask

  task automatic node_finish(input int order, input int limit, output longint waited);
    wait_command(STATUS_NODE, limit, waited);
    model.commit_change(order);
  endtask

  task automatic node_write(input logic [3:0] mask, input int stage, input int address, input int subtrie,
                            input logic [56:0] data);
    int order;
    longint waited;
    node_send(mask, mask, stage, address, subtrie, data, -1, order);
    node_finish(order, 20000, waited);
  endtask

  // the word comes from the lowest pipeline of the mask, which defaults to the pipeline alone
  task automatic node_read(input int pipeline, input int stage, input int address, output logic [56:0] data,
                           output logic [1:0] flags, input logic [3:0] mask = '0);
    longint waited;
    logic [15:0] word [4];
    logic [15:0] flag_word;
    logic [56:0] expected_data;
    bit corrected;
    bit uncorrectable;
    bit known;
    logic [63:0] stored;
    if (mask == '0)
      mask = 4'(1 << pipeline);
    set_register(REG_NODE_ADDRESS, {8'd0, 8'(address)});
    command_write(REG_NODE_COMMAND, {8'd0, 1'b0, 3'(stage), mask});
    wait_command(STATUS_NODE, 20000, waited);
    for (int i = 0; i < 4; i++) begin
      core_read(STATION_DISPATCHER, 8'(REG_NODE_DATA0 + i), word[i]);
      register_cache[REG_NODE_DATA0 + i] = word[i];
    end
    core_read(STATION_DISPATCHER, REG_NODE_FLAGS, flag_word);
    data = {word[3][8:0], word[2], word[1], word[0]};
    flags = flag_word[1:0];
    stored = model.node_value(pipeline, stage, address, 0, known);
    ecc_decode(stored, expected_data, corrected, uncorrectable);
    if (known) begin
      if (flags !== {uncorrectable, corrected})
        fail($sformatf("node read of pipeline %0d stage %0d word %0d: NODE_FLAGS %b, expected %b", pipeline, stage,
                       address, flags, {uncorrectable, corrected}));
      if (!uncorrectable && data !== expected_data)
        fail($sformatf("node read of pipeline %0d stage %0d word %0d: NODE_DATA %h, expected %h", pipeline, stage,
                       address, data, expected_data));
      model_corrected[pipeline] += corrected;
      model_uncorrectable[pipeline] += uncorrectable;
    end else begin
      model_counts_known[pipeline] = 1'b0;
    end
  endtask

  task automatic hit_read(input int subtrie, output logic [31:0] count);
    logic [15:0] low;
    logic [15:0] high;
    command_write(REG_HIT_ADDRESS, {8'd0, 8'(subtrie)});
    core_read(STATION_DISPATCHER, REG_HIT_DATA0, low);
    core_read(STATION_DISPATCHER, REG_HIT_DATA1, high);
    count = {high, low};
  endtask

  // SAMPLE changes only while no key is offered, so that every key is known to fall before or after it
  task automatic set_sample(input logic [15:0] value);
    if (key_valid != 2'b00 || traffic_mode != TRAFFIC_IDLE)
      fail("bench: SAMPLE written while keys are offered");
    core_write(STATION_DISPATCHER, REG_SAMPLE, value);
    sample_enabled = value[4];
    sample_shift = int'(value[3:0]);
  endtask

  // a count read while no key is in flight is exact, as a difference from the first such read
  task automatic check_hits(input int subtrie, input logic [31:0] count, input string what);
    if (!hit_base_known[subtrie]) begin
      hit_base[subtrie] = count - 32'(hits_expected[subtrie]);
      hit_base_known[subtrie] = 1'b1;
    end else if (count - hit_base[subtrie] !== 32'(hits_expected[subtrie])) begin
      fail($sformatf("%s: hit count of subtrie %0d rose by %0d, the first key after reset and every 2^N-th give %0d",
                     what, subtrie, count - hit_base[subtrie], hits_expected[subtrie]));
    end
  endtask

  task automatic migration_send(input int subtrie, input int target, input logic [63:0] map [MAX_STAGES],
                                input bit flips, output int order);
    for (int s = 0; s < STAGES; s++)
      for (int w = 0; w < 4; w++)
        set_register(8'(REG_MIG_MAP + 4 * s + w), map[s][16 * w +: 16]);
    set_register(REG_MIG_TARGET, {6'd0, 2'(target), 8'(subtrie)});
    order = model.open_migration_change(subtrie, model.subtrie_owner[subtrie], target, map, flips);
    check_model();
    core_write(STATION_DISPATCHER, REG_MIG_COMMAND, 16'(random_word()));
  endtask

  task automatic arm_inject(input int pipeline, input int bit_a, input bit flip_a, input int bit_b,
                            input bit flip_b);
    logic [15:0] value;
    value = {1'b0, flip_b, 6'(bit_b), 1'b0, flip_a, 6'(bit_a)};
    core_write(1 + pipeline, REG_INJECT, value);
    expect_core(1 + pipeline, REG_INJECT, 16'h7f7f, value, "INJECT after the write");
    inject_armed[pipeline] = flip_a || flip_b;
    inject_flips[pipeline] = '0;
    if (flip_a)
      inject_flips[pipeline][bit_a] = ~inject_flips[pipeline][bit_a];
    if (flip_b)
      inject_flips[pipeline][bit_b] = ~inject_flips[pipeline][bit_b];
  endtask

  task automatic clear_error_counts(input int pipeline);
    core_write(1 + pipeline, REG_CORRECTED_COUNT, 16'(random_word()));
    core_write(1 + pipeline, REG_UNCORRECTABLE_COUNT, 16'(random_word()));
    model_corrected[pipeline] = 0;
    model_uncorrectable[pipeline] = 0;
    model_counts_known[pipeline] = 1'b1;
  endtask

  task automatic check_error_counts(input int pipeline, input string what);
    if (model_counts_known[pipeline]) begin
      expect_core(1 + pipeline, REG_CORRECTED_COUNT, 16'hffff,
                  model_corrected[pipeline] > 16'hffff ? 16'hffff : 16'(model_corrected[pipeline]),
                  {what, ": CORRECTED_COUNT"});
      expect_core(1 + pipeline, REG_UNCORRECTABLE_COUNT, 16'hffff,
                  model_uncorrectable[pipeline] > 16'hffff ? 16'hffff : 16'(model_uncorrectable[pipeline]),
                  {what, ": UNCORRECTABLE_COUNT"});
    end
  endtask

  // table set-up

  logic [3:0] shape_mask [MAX_SHAPES];
  int         shape_tag [MAX_SHAPES];
  bit         shape_written [MAX_SHAPES];

  function automatic int pick_subtrie();
    int subtrie;
    subtrie = random_range(0, 255);
    while (model.subtrie_used[subtrie])
      subtrie = random_range(0, 255);
    return subtrie;
  endfunction

  function automatic int add_subtrie(input int owner, input bit replica_valid, input int replica, input int shape,
                                     input bit in_traffic, input int chosen = -1);
    int subtrie;
    subtrie = chosen >= 0 ? chosen : pick_subtrie();
    model.subtrie_used[subtrie] = 1'b1;
    model.subtrie_owner[subtrie] = owner;
    model.subtrie_replica_valid[subtrie] = replica_valid;
    model.subtrie_replica[subtrie] = replica;
    model.subtrie_shape[subtrie] = shape;
    model.subtrie_empty_length[subtrie] = random_range(9, 15);
    if (shape >= 0)
      shape_tag[shape] = subtrie;
    if (in_traffic) begin
      traffic_list.push_back(subtrie);
      pipe_list[owner].push_back(subtrie);
      if (!replica_valid)
        solo_list[owner].push_back(subtrie);
    end
    return subtrie;
  endfunction

  function automatic void add_short_routes(input int count);
    if (random_range(0, 1) == 1)
      model.short_routes.push_back('{prefix: 32'd0, length: 6'd0, hop: 20'(random_range(1, 99))});
    for (int i = 0; i < count; i++) begin
      int length;
      logic [31:0] prefix;
      length = random_range(1, 8);
      prefix = random_word();
      prefix = (prefix >> (32 - length)) << (32 - length);
      model.short_routes.push_back('{prefix: prefix, length: 6'(length), hop: 20'(100 + i)});
    end
  endfunction

  // a /8 for every subtrie in the list, so that those subtries have a default
  function automatic void add_subtrie_defaults(input int subtries [$]);
    foreach (subtries[i])
      model.short_routes.push_back('{prefix: {8'(subtries[i]), 24'd0}, length: 6'd8, hop: 20'(200 + subtries[i])});
  endfunction

  function automatic int shape_for(input int kind, input logic [3:0] mask);
    int shape;
    int hop_base;
    hop_base = (model.shape_count + 1) * 4096;
    case (kind)
      0: shape = model.new_shape(0, 4, 4, hop_base);
      1: shape = model.new_shape(3, 12, 3, hop_base);
      default: shape = model.new_shape(4, 24, 3, hop_base);
    endcase
    shape_mask[shape] = mask;
    shape_tag[shape] = 0;
    shape_written[shape] = 1'b0;
    return shape;
  endfunction

  // a second image over the nodes of another shape, for pipelines that the other shape does not use yet
  function automatic void share_slots(input int from_shape, input int to_shape, input logic [19:0] flip = 20'h80000);
    model.shape_tails[to_shape].delete();
    for (int i = 0; i < model.shape_tails[from_shape].size(); i++)
      model.shape_tails[to_shape].push_back(model.make_tail(model.shape_tails[from_shape][i].bits, int'(model.shape_tails[from_shape][i].r),
                                                model.shape_tails[from_shape][i].hop ^ flip));
    foreach (model.node_path_slot[key])
      if (key[63:56] == 8'(from_shape) && key[47:32] == 16'd0)
        model.node_path_slot[{8'(to_shape), key[55:0]}] = model.node_path_slot[key];
  endfunction

  task automatic program_shape(input int shape);
    node_write_t writes [$];
    model.build_shape(shape, writes);
    check_model();
    foreach (writes[i])
      node_write(shape_mask[shape], int'(writes[i].stage), int'(writes[i].address), shape_tag[shape],
                 writes[i].data);
    shape_written[shape] = 1'b1;
  endtask

  // a subtrie without a trie points at a written root, so that no lookup reads a word the host never wrote
  task automatic point_empty_roots();
    for (int subtrie = 0; subtrie < 256; subtrie++)
      if (model.subtrie_used[subtrie] && model.subtrie_shape[subtrie] < 0)
        for (int shape = 0; shape < model.shape_count; shape++)
          if (model.shape_valid[shape] && shape_written[shape] && shape_mask[shape][model.subtrie_owner[subtrie]] &&
              model.shape_tails[shape].size() > 0)
            model.subtrie_empty_root[subtrie] = model.shape_root[shape];
  endtask

  task automatic program_table(input bit with_shapes);
    table_settled = 1'b0;
    if (with_shapes)
      for (int shape = 0; shape < model.shape_count; shape++)
        if (model.shape_valid[shape])
          program_shape(shape);
    point_empty_roots();
    for (int subtrie = 0; subtrie < 256; subtrie++)
      if (model.subtrie_used[subtrie])
        selector_write(subtrie, model.subtrie_selector(subtrie));
    table_settled = 1'b1;
  endtask

  // keys and results

  task automatic drain_results(input int limit);
    int waited;
    traffic_mode = TRAFFIC_IDLE;
    waited = 0;
    while (key_valid != 2'b00 || expect_head != expect_tail) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d keys still outstanding after %0d cycles", expect_tail - expect_head, limit));
    end
    wait_cycles(4);
  endtask

  task automatic wait_accepting_edge(output longint accept_edge, output longint keys_before);
    int waited;
    waited = 0;
    forever begin
      wait_cycles(1);
      if (last_accept_cycle == cycle) begin
        accept_edge = cycle;
        keys_before = keys_before_accept;
        return;
      end
      waited++;
      if (waited > 1000)
        fail("no key accepted for 1000 cycles");
    end
  endtask

  task automatic measure_rate(input int length, output int rate);
    longint start_edge;
    longint start_keys;
    longint end_edge;
    longint end_keys;
    wait_accepting_edge(start_edge, start_keys);
    wait_cycles(length);
    wait_accepting_edge(end_edge, end_keys);
    rate = int'((end_keys - start_keys) * 1000 / (end_edge - start_edge));
  endtask

  task automatic expect_rate(input string what, input int length, input int minimum, output int rate);
    wait_cycles(64);
    measure_rate(length, rate);
    $display("rate %s %0d keys per 1000 cycles", what, rate);
    if (rate < minimum)
      fail($sformatf("%s: %0d keys per 1000 cycles, below %0d", what, rate, minimum));
  endtask

  // resets

  task automatic core_reset(input int length);
    @(negedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    core_reset_taken();
  endtask

  // what the bench knew of the core domain
  task automatic core_reset_taken();
    forget_registers();
    for (int p = 0; p < PIPELINES; p++) begin
      model_corrected[p] = 0;
      model_uncorrectable[p] = 0;
      model_counts_known[p] = 1'b1;
      inject_armed[p] = 1'b0;
    end
  endtask

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (key_ready !== 1'b1) begin
      wait_cycles(1);
      waited++;
      if (waited > 2 * READY_LIMIT)
        fail("key_ready did not rise after reset");
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ready_mode = READY_NEVER;
    wait_cycles(12);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready_after_reset();
    wait_ring_cycles(RING_IGNORE + 2);
    ready_mode = READY_ALWAYS;
  endtask

  // clk edges up to a time, one at that instant included, while the period holds
  function automatic longint clk_edges_by(input realtime at);
    return cycle + longint'($floor((at - clk_last_rise) / clk_period_ns + 1.0e-6));
  endfunction

  function automatic realtime ring_edge_at(input longint ring_edge);
    return RING_FIRST_EDGE_NS + (ring_edge - 1) * RING_PERIOD_NS;
  endfunction

  // take edge of a core access
  function automatic longint core_take_edge(input longint ring_edge);
    return clk_edges_by(ring_edge_at(ring_edge)) + 4;
  endfunction

  // first ring edge at or after a time, a clk edge at that instant counting as before it
  function automatic longint ring_edge_from(input realtime at);
    return longint'($ceil((at - RING_FIRST_EDGE_NS) / RING_PERIOD_NS - 1.0e-6)) + 1;
  endfunction

  // a frame pushed here has its data word enter the block three ring edges later
  task automatic ring_wait_edge(input longint ring_edge);
    if (ring_queue.size() > 0 || ring_cycle > ring_edge || ring_cycle == ring_edge && ring_clk !== 1'b1)
      fail($sformatf("bench: ring edge %0d for a timed frame is taken or has passed", ring_edge));
    while (ring_cycle < ring_edge || ring_clk === 1'b1)
      @(negedge ring_clk);
  endtask

  // key_ready falls, which mark a migration's selector operations while no key is offered
  bit     ready_watch = 1'b0;
  bit     ready_was_low = 1'b0;
  longint ready_falls [$];

  always @(negedge clk)
    if (ready_watch) begin
      if (key_ready !== 1'b1 && !ready_was_low)
        ready_falls.push_back(cycle);
      ready_was_low = key_ready !== 1'b1;
    end

  task automatic watch_ready();
    ready_falls.delete();
    ready_was_low = key_ready !== 1'b1;
    ready_watch = 1'b1;
  endtask

  task automatic wait_ready_falls(input int count, input int limit);
    longint start;
    start = cycle;
    while (ready_falls.size() < count) begin
      wait_cycles(1);
      if (cycle - start > limit)
        fail($sformatf("key_ready fell %0d times in %0d cycles, not %0d", ready_falls.size(), limit, count));
    end
  endtask

  // rst_n falls after a clk edge, so the core is held from two edges later
  task automatic core_reset_after(input longint last_edge, input int length);
    if (cycle >= last_edge)
      fail($sformatf("bench: edge %0d for a core reset has passed", last_edge));
    do
      @(negedge clk);
    while (cycle < last_edge);
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    core_reset_taken();
  endtask

  // hand-worked values for the model itself

  task automatic model_self_test();
    logic [56:0] data;
    bit corrected;
    bit uncorrectable;
    int shape;
    int subtrie;
    node_write_t writes [$];
    logic [63:0] word;
    logic [63:0] maps [MAX_STAGES];
    int order;
    result_t list [MAX_RESULTS];
    int count;

    if (ecc_encode(57'd0) !== 64'd0 || ecc_encode(57'd1) !== 64'h000f || ecc_encode(57'd2) !== 64'h0033 ||
        ecc_encode(57'd1 << 56) !== 64'h8000_0001_0001_0117)
      fail("reference model: code words of single data bits are wrong");
    word = ecc_encode(57'h0123_4567_89ab_cdef & {57{1'b1}});
    ecc_decode(word ^ 64'h0000_0100_0000_0000, data, corrected, uncorrectable);
    if (!corrected || uncorrectable || data !== (57'h0123_4567_89ab_cdef & {57{1'b1}}))
      fail("reference model: a single error was not corrected");
    ecc_decode(word ^ 64'h1, data, corrected, uncorrectable);
    if (!corrected || uncorrectable)
      fail("reference model: an error in bit 0 was not corrected");
    ecc_decode(word ^ 64'h0000_0100_0000_0004, data, corrected, uncorrectable);
    if (corrected || !uncorrectable)
      fail("reference model: a double error was not detected");

    // 0/0 hop 1, 10/8 hop 100, 10.1/16 hop 200, 10.1.2/24 hop 300, 10.1.2.3/32 hop 400
    model.model_reset();
    model.table_reset();
    model.short_routes.push_back('{prefix: 32'h0000_0000, length: 6'd0, hop: 20'd1});
    model.short_routes.push_back('{prefix: 32'h0a00_0000, length: 6'd8, hop: 20'd100});
    shape = model.shape_count;
    model.shape_count++;
    model.shape_valid[shape] = 1'b1;
    model.shape_tails[shape].push_back(model.make_tail(24'h010000, 8, 20'd200));
    model.shape_tails[shape].push_back(model.make_tail(24'h010200, 16, 20'd300));
    model.shape_tails[shape].push_back(model.make_tail(24'h010203, 24, 20'd400));
    subtrie = 10;
    model.subtrie_used[subtrie] = 1'b1;
    model.subtrie_shape[subtrie] = shape;
    model.subtrie_owner[subtrie] = 2;
    model.subtrie_used[11] = 1'b1;
    model.build_shape(shape, writes);
    foreach (writes[i]) begin
      model.node_base[2][writes[i].stage][writes[i].address] = ecc_encode(writes[i].data);
      model.node_known[2][writes[i].stage][writes[i].address] = 1'b1;
    end
    model.selector_base[10] = model.subtrie_selector(10);
    model.selector_known[10] = 1'b1;
    model.selector_base[11] = model.subtrie_selector(11);
    model.selector_known[11] = 1'b1;
    if (model.golden(32'h0a01_0203) !== {1'b1, 1'b0, 20'd400, 6'd32} ||
        model.golden(32'h0a01_0204) !== {1'b1, 1'b0, 20'd300, 6'd24} ||
        model.golden(32'h0a01_0909) !== {1'b1, 1'b0, 20'd200, 6'd16} ||
        model.golden(32'h0a02_0000) !== {1'b1, 1'b0, 20'd100, 6'd8} ||
        model.golden(32'h0b00_0000) !== {1'b1, 1'b0, 20'd1, 6'd0})
      fail("reference model: hand-worked longest prefix matches are wrong");
    foreach (writes[i])
      if (writes[i].stage >= 3'(model.tail_stage(24)) + 1)
        fail("reference model: a node was placed below the stage of the longest prefix");
    for (int i = 0; i < 200; i++) begin
      logic [31:0] dest;
      dest = i < 100 ? {8'h0a, 24'h010203 ^ (24'd1 << (i % 24))} : {8'h0a + 8'(i % 2), 24'(random_word())};
      count = 0;
      model.expected_results(dest, list, count);
      if (count != 1 || list[0] !== model.golden(dest))
        fail($sformatf("reference model: walk of %h gives %s, the table gives %s", dest, result_text(list[0]),
                       result_text(model.golden(dest))));
    end
    check_model();

    // a migration copies into the target and flips the selector
    for (int s = 0; s < MAX_STAGES; s++)
      maps[s] = '0;
    model.shape_map(shape, maps);
    order = model.open_migration_change(10, 2, 3, maps, 1'b1);
    count = 0;
    model.expected_results(32'h0a01_0203, list, count);
    model.commit_change(order);
    if (count != 1 || model.selector_base[10][4:2] !== 3'b111 || !model.node_known[3][0][model.shape_root[shape] * 16])
      fail("reference model: a migration did not leave an equal replica");
    model.model_reset();
    model.table_reset();
  endtask

  // tests

  task automatic test_workload();
    int subtrie_b;
    int subtrie_a;
    int hot;
    int deep;
    int flat;
    int rate;
    int mixed_rate;

    add_short_routes(3);
    deep = shape_for(2, 4'hf);
    flat = shape_for(0, 4'hf);
    for (int p = 0; p < PIPELINES; p++)
      for (int i = 0; i < 2; i++)
        void'(add_subtrie(p, 1'b0, 0, i == 0 ? deep : flat, 1'b1));
    subtrie_b = add_subtrie(0, 1'b1, 1, deep, 1'b1);
    subtrie_a = solo_list[0][0];
    hot = add_subtrie(2, 1'b1, 3, flat, 1'b1);
    void'(add_subtrie(3, 1'b1, 0, deep, 1'b1));
    void'(add_subtrie(1, 1'b0, 0, -1, 1'b1));

    // the flat nodes and the selectors without tries first, then the deep nodes and the tries under full traffic
    program_shape(flat);
    begin
      int shapes [256];
      for (int b = 0; b < 256; b++) begin
        shapes[b] = model.subtrie_shape[b];
        model.subtrie_shape[b] = -1;
      end
      program_table(1'b0);
      for (int b = 0; b < 256; b++)
        model.subtrie_shape[b] = shapes[b];
    end
    traffic_mode = TRAFFIC_DISTINCT;
    table_settled = 1'b0;
    program_shape(deep);
    ready_gap_limit = 5;
    for (int b = 0; b < 256; b++)
      if (model.subtrie_used[b] && model.subtrie_shape[b] >= 0)
        selector_write(b, model.subtrie_selector(b));
    ready_gap_limit = 0;
    table_settled = 1'b1;

    expect_rate("mixed", 8000, 2000, mixed_rate);
    $display("FIGURE lookups_per_kcycle %0d", mixed_rate);
    pair_subtrie[0] = subtrie_b;
    pair_subtrie[1] = subtrie_a;
    traffic_mode = TRAFFIC_PAIR;
    expect_rate("replica beside an unreplicated key", 4000, 2000, rate);
    hot_subtrie = hot;
    traffic_mode = TRAFFIC_HOT;
    expect_rate("hot replicated subtrie", 4000, 2000, rate);
    traffic_mode = TRAFFIC_DISTINCT;
    expect_rate("mixed again", 4000, 2000, rate);

    // the hot subtrie's trie turned off and on among keys of every pipeline, offered in half the
    // cycles so that the last pair before a write may find the selector idle
    traffic_mode = TRAFFIC_DISTINCT;
    idle_percent = 50;
    wait_cycles(64);
    table_settled = 1'b0;
    boundary_check = 1'b1;
    ready_gap_limit = 5;
    for (int i = 0; i < 16; i++) begin
      logic [33:0] value;
      value = model.subtrie_selector(hot);
      value[5] = i % 2 == 1;
      selector_write(hot, value);
      wait_cycles(random_range(20, 60));
    end
    ready_gap_limit = 0;
    boundary_check = 1'b0;
    idle_percent = 0;
    table_settled = 1'b1;
  endtask

  task automatic test_burst();
    int flat;
    int rate;
    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    for (int p = 0; p < PIPELINES; p++)
      for (int i = 0; i < 3; i++)
        void'(add_subtrie(p, 1'b0, 0, i == 2 ? -1 : flat, 1'b1));
    program_table(1'b1);

    traffic_mode = TRAFFIC_BURST;
    pattern_count = 0;
    expect_rate("eight pairs to pipeline 0, eight to pipeline 1", 3000, 2000, rate);
    traffic_mode = TRAFFIC_HALF;
    expect_rate("one key of every pair to pipeline 0", 3000, 2000, rate);
    traffic_mode = TRAFFIC_BLOCK;
    pattern_count = 0;
    expect_rate("half the keys to pipeline 0 in random places", 3000, 2000, rate);

    // one subtrie at a time keeps its launch queue full while the tail wraps many times
    for (int p = 0; p < PIPELINES; p++) begin
      hot_subtrie = solo_list[p][0];
      traffic_mode = TRAFFIC_HOT;
      expect_rate($sformatf("one unreplicated subtrie of pipeline %0d", p), 300, 1000, rate);
    end
    traffic_mode = TRAFFIC_MIX;
    single_percent = 20;
    wait_cycles(1000);
  endtask

  task automatic test_hot();
    int hot;
    int moved;
    int rate;
    int order;
    longint start;
    longint start_keys;
    longint waited;
    logic [63:0] maps [MAX_STAGES];
    logic [15:0] status;
    int entries;
    int flat;
    int mid;
    node_write_t writes [$];
    node_write_t host_writes [$];
    int order_host;
    logic [56:0] data;

    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    mid = shape_for(2, 4'b0010);
    hot = add_subtrie(1, 1'b0, 0, flat, 1'b0);
    moved = add_subtrie(1, 1'b0, 0, mid, 1'b0);
    for (int p = 0; p < PIPELINES; p++)
      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
    program_table(1'b1);

    hot_subtrie = hot;
    traffic_mode = TRAFFIC_HOT;
    expect_rate("one unreplicated subtrie", 4000, 1000, rate);
    $display("FIGURE hot_lookups_per_kcycle %0d", rate);

    // a migration and a node write on the loaded pipeline, where each node operation waits for at most four key
    // launches, are held to 64 cycles for each copied entry and 1000 more for the ring, and 600 for the write
    model.shape_map(mid, maps);
    entries = 0;
    for (int s = 0; s < STAGES; s++)
      entries += $countones(maps[s]) * (1 << stride(s));
    table_settled = 1'b0;
    model.shape_tails[flat][0].hop = model.shape_tails[flat][0].hop ^ 20'h00330;
    model.build_shape(flat, host_writes);
    node_data(host_writes[0].data, hot, int'(host_writes[0].address));
    migration_send(moved, 3, maps, 1'b1, order);
    start = cycle;
    start_keys = keys_accepted;

    // the node bus takes host operations in turn with the copy, so this write does not wait for its end
    node_send(4'hf, 4'hf, int'(host_writes[0].stage), int'(host_writes[0].address), hot, host_writes[0].data, -1,
              order_host);
    node_finish(order_host, 64 * entries + 1000, waited);
    if (!last_command_status[STATUS_MIGRATION])
      fail($sformatf("a host node write on the source pipeline finished only with the migration (%0d cycles)", waited));
    $display("host node write beside the migration finished after %0d cycles", waited);
    wait_command(STATUS_MIGRATION, 64 * entries + 1000, waited);
    rate = int'((keys_accepted - start_keys) * 1000 / (cycle - start));
    $display("migration of %0d entries under the hot load took %0d cycles, %0d keys per 1000 cycles", entries,
             cycle - start, rate);
    if (rate < 800)
      fail($sformatf("%0d keys per 1000 cycles on the pipeline that the migration reads, below four in five", rate));
    read_command_status(status);
    if (status[4:2] !== 3'b100)
      fail($sformatf("COMMAND_STATUS after the migration is %h", status));
    model.commit_change(order);
    model.subtrie_replica_valid[moved] = 1'b1;
    model.subtrie_replica[moved] = 3;
    shape_mask[mid] = 4'b1010;
    for (int i = 1; i < host_writes.size(); i++)
      node_write(4'hf, int'(host_writes[i].stage), int'(host_writes[i].address), hot, host_writes[i].data);

    model.shape_tails[mid][0].hop = model.shape_tails[mid][0].hop ^ 20'h00f00;
    model.build_shape(mid, writes);
    foreach (writes[i]) begin
      node_send(4'b1010, 4'b1010, int'(writes[i].stage), int'(writes[i].address), moved, writes[i].data, -1, order);
      start = cycle;
      node_finish(order, 600, waited);
      $display("node write under the hot load finished after %0d cycles", cycle - start);
    end

    table_settled = 1'b1;
    traffic_list.push_back(hot);
    traffic_list.push_back(moved);
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(2000);
    node_read(3, 0, model.shape_root[mid] * 16 + random_range(0, 15), data, status[1:0]);
  endtask

  function automatic int pair_for(input int pairs [$], input int owner, input int replica);
    foreach (pairs[i])
      if (model.subtrie_owner[pairs[i]] == owner && model.subtrie_replica[pairs[i]] == replica)
        return pairs[i];
    return pairs[0];
  endfunction

  // until the queues have emptied, and a few cycles more
  task automatic queue_settle();
    int longest;
    longest = 0;
    for (int p = 0; p < PIPELINES; p++)
      if (queue_left(p) > longest)
        longest = queue_left(p);
    wait_cycles(longest + random_range(1, 4));
  endtask

  function automatic transfer_t solo_pair(input int pipeline);
    return '{lanes: 2'b11, dest_0: model.random_dest(solo_list[pipeline][0]),
             dest_1: model.random_dest(solo_list[pipeline][0])};
  endfunction

  // a replicated key of owner o and replica r goes as lane 0 behind an unreplicated lane 1, or as
  // lane 1 behind lane 0 at its owner or at its replica. The earlier key is at r, at o or
  // elsewhere, and a loaded queue lets the replica or the owner win, or outcome 2 keeps all empty.
  task automatic dispatch_case(input int pairs [$], input int form, input int r, input int o, input int earlier,
                               input int outcome);
    int others [$];
    int load [$];
    int first;
    int second;
    transfer_t transfer;
    for (int p = 0; p < PIPELINES; p++)
      if (p != r && p != o)
        others.push_back(p);
    if (random_range(0, 1) == 1)
      others.reverse();
    first = 0;
    second = 0;
    transfer.lanes = 2'b11;
    transfer.dest_0 = random_word();
    transfer.dest_1 = random_word();
    if (form < 2) begin
      int replicated;
      int unreplicated;
      replicated = pair_for(pairs, o, r);
      unreplicated = earlier == 1 ? r : (earlier == 2 ? o : others[0]);
      if (form == 0) begin
        transfer.dest_0 = model.random_dest(replicated);
        if (earlier == 0 && random_range(0, 1) == 1)
          transfer.lanes = 2'b01;
        else
          transfer.dest_1 = model.random_dest(solo_list[unreplicated][0]);
      end else begin
        transfer.dest_1 = model.random_dest(replicated);
        if (earlier == 0 && random_range(0, 1) == 1)
          transfer.lanes = 2'b10;
        else
          transfer.dest_0 = model.random_dest(solo_list[unreplicated][0]);
      end
      if (outcome == 0)
        load.push_back(o);
      else if (outcome == 1)
        load.push_back(r);
    end else begin
      transfer.dest_1 = model.random_dest(pair_for(pairs, o, r));
      case (earlier)
        1: begin
          transfer.dest_0 = model.random_dest(pair_for(pairs, outcome == 0 ? o : others[0], r));
          load.push_back(outcome == 0 ? o : others[0]);
        end
        2: begin
          transfer.dest_0 = model.random_dest(pair_for(pairs, others[0], o));
          if (outcome == 1)
            load.push_back(r);
          load.push_back(others[0]);
        end
        default: begin
          transfer.dest_0 = model.random_dest(pair_for(pairs, outcome == 0 ? o : others[1], others[0]));
          load.push_back(outcome == 0 ? o : others[1]);
        end
      endcase
    end

    // a second load drains the first to about half
    foreach (load[i])
      repeat (load.size() == 2 && i == 0 ? 10 : (load.size() == 2 ? 5 : 6))
        script.push_back(solo_pair(load[i]));
    script.push_back(transfer);
    while (script.size() > 0)
      wait_cycles(1);

    queue_settle();
  endtask

  // owner and replica queues loaded to counts on either side of each other, then their keys in any form
  task automatic dispatch_levels(input int pairs [$], input int r, input int o, input int owner_count,
                                 input int replica_count);
    int first;
    int second;
    int first_count;
    int second_count;
    int x;
    x = (r + random_range(1, PIPELINES - 1)) % PIPELINES;
    while (x == o)
      x = (x + 1) % PIPELINES;
    first = owner_count >= replica_count ? o : r;
    second = owner_count >= replica_count ? r : o;
    second_count = owner_count >= replica_count ? replica_count : owner_count;
    first_count = owner_count + replica_count;
    repeat (first_count)
      script.push_back(solo_pair(first));
    repeat (second_count)
      script.push_back(solo_pair(second));
    repeat (random_range(1, 2)) begin
      int subtrie [2];
      for (int lane = 0; lane < 2; lane++)
        case (random_range(0, 6))
          0: subtrie[lane] = solo_list[r][0];
          1: subtrie[lane] = solo_list[o][0];
          2: subtrie[lane] = solo_list[x][0];
          3: subtrie[lane] = pair_for(pairs, r, o);
          4: subtrie[lane] = pair_for(pairs, o, x);
          default: subtrie[lane] = pair_for(pairs, o, r);
        endcase
      script.push_back('{lanes: random_range(0, 3) == 0 ? 2'b01 : 2'b11, dest_0: model.random_dest(subtrie[0]),
                         dest_1: model.random_dest(subtrie[1])});
    end
    while (script.size() > 0)
      wait_cycles(1);
    queue_settle();
  endtask

  task automatic test_latency();
    int flat;
    int mid;
    int image [PIPELINES];
    int pair_subtries [$];
    logic [3:0] read_masks [$] = '{4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b1111};
    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    mid = shape_for(1, 4'hf);
    for (int p = 0; p < PIPELINES; p++) begin
      void'(add_subtrie(p, 1'b0, 0, mid, 1'b1));
      void'(add_subtrie(p, 1'b0, 0, -1, 1'b1));
    end
    void'(add_subtrie(0, 1'b1, 3, flat, 1'b1));
    void'(add_subtrie(2, 1'b1, 1, mid, 1'b1));
    image[0] = shape_for(0, 4'b0001);
    program_table(1'b1);

    // each pipeline holds its own next hops over the same nodes, so that every result names the
    // pipeline that served it, and every owner and replica pair has a subtrie
    for (int p = 1; p < PIPELINES; p++) begin
      image[p] = shape_for(0, 4'(1 << p));
      share_slots(image[0], image[p], 20'h80000 ^ 20'(p << 16));
      program_shape(image[p]);
    end
    // a node read of several pipelines returns the word of the lowest
    foreach (read_masks[i]) begin
      logic [56:0] data;
      logic [1:0] flags;
      int lowest;
      lowest = 0;
      while (!read_masks[i][lowest])
        lowest++;
      node_read(lowest, 0, model.shape_root[image[0]] * 16 + random_range(0, 15), data, flags, read_masks[i]);
    end

    for (int owner = 0; owner < PIPELINES; owner++)
      for (int replica = 0; replica < PIPELINES; replica++)
        if (owner != replica) begin
          int subtrie;
          subtrie = add_subtrie(owner, 1'b1, replica, image[0], 1'b0);
          selector_write(subtrie, model.subtrie_selector(subtrie));
          pair_subtries.push_back(subtrie);
        end

    measure_latency = 1'b1;
    traffic_mode = TRAFFIC_SINGLE;
    for (int i = 0; i < 96; i++) begin
      drain_results(1000);
      traffic_mode = TRAFFIC_SINGLE;
      wait_cycles(random_range(2, 12));
      single_lanes = i % 2 == 0 ? 2'b01 : 2'b10;
      wait_cycles(1);
    end
    drain_results(1000);
    measure_latency = 1'b0;
    if (latency_samples < 96)
      fail($sformatf("only %0d latencies measured", latency_samples));

    // every form of the rule, then every pair of queue counts up to fourteen keys between them
    table_settled = 1'b0;
    dispatch_exact = 1'b1;
    drain_results(1000);
    queue_clear();
    traffic_mode = TRAFFIC_SCRIPT;
    for (int owner = 0; owner < PIPELINES; owner++)
      for (int replica = 0; replica < PIPELINES; replica++)
        if (owner != replica)
          for (int form = 0; form < 3; form++)
            for (int earlier = 0; earlier < 3; earlier++)
              for (int outcome = 0; outcome < (form < 2 ? 3 : 2); outcome++)
                dispatch_case(pair_subtries, form, replica, owner, earlier, outcome);
    for (int owner = 0; owner < PIPELINES; owner++)
      for (int replica = 0; replica < PIPELINES; replica++)
        if (owner != replica)
          for (int level = 0; level <= 12; level++)
            for (int step = -2; step <= 2; step++)
              if (level + step >= 0 && 2 * level + step <= 14 && (step != 0 || level % 2 == 0))
                dispatch_levels(pair_subtries, replica, owner, level + step, level);
    drain_results(1000);
    dispatch_exact = 1'b0;
    table_settled = 1'b1;
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE stages %0d", STAGES);
    if (worst_latency - 3 * STAGES > 12)
      fail($sformatf("worst uncontended latency %0d cycles, above the limit of %0d", worst_latency, LATENCY_LIMIT));
  endtask

  task automatic test_migration();
    int moved;
    int mid;
    int flat;
    int poison;
    int neighbor;
    int neighbor_subtrie;
    int target;
    int order_migration;
    int order_node;
    longint waited;
    logic [63:0] maps [MAX_STAGES];
    logic [15:0] status;
    logic [33:0] new_selector;
    node_write_t writes [$];
    node_write_t poison_writes [$];
    node_write_t changed;
    logic [19:0] new_hop;
    int rate;
    logic [56:0] data;
    logic [1:0] flags;
    int empty_subtrie;
    logic [33:0] flipped_selector;

    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    mid = shape_for(2, 4'b0001);
    target = 2;
    moved = add_subtrie(0, 1'b0, 0, mid, 1'b1);
    for (int p = 0; p < PIPELINES; p++)
      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
    program_table(1'b1);

    // live nodes of the target beside the copied ones, so that a stray copy shows
    for (int s = 0; s < STAGES; s++)
      for (int n = 0; n < stage_nodes(s); n++)
        if (model.slot_shape[s][n] == mid)
          for (int d = -1; d <= 1; d += 2)
            if (n + d >= 0 && n + d < stage_nodes(s) && model.slot_shape[s][n + d] < 0)
              model.slot_preferred[s].push_back(n + d);
    neighbor = shape_for(1, 4'b0100);
    program_shape(neighbor);
    for (int s = 0; s < STAGES; s++)
      model.slot_preferred[s].delete();
    neighbor_subtrie = add_subtrie(target, 1'b0, 0, neighbor, 1'b1);
    selector_write(neighbor_subtrie, model.subtrie_selector(neighbor_subtrie));

    // the target holds other nodes in the same slots until the copy
    poison = shape_for(0, 4'b0100);
    share_slots(mid, poison);
    model.build_shape(poison, poison_writes);
    check_model();
    foreach (poison_writes[i]) begin
      int s;
      s = int'(poison_writes[i].stage);
      if (model.slot_shape[s][int'(poison_writes[i].address) >> stride(s)] != mid)
        fail("bench: the poison nodes did not land on the slots of the migrated subtrie");
      node_write(4'b0100, s, int'(poison_writes[i].address), 0, poison_writes[i].data);
    end

    // the subtrie under migration takes most of the keys
    traffic_list.push_back(moved);
    traffic_list.push_back(moved);
    traffic_list.push_back(moved);
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(500);

    // the host's selector and node writes are loaded before the start so that they land during the copy
    table_settled = 1'b0;
    model.short_routes.push_back('{prefix: {8'(moved), 24'd0}, length: 6'd8, hop: 20'hbeef5});
    model.subtrie_replica_valid[moved] = 1'b1;
    model.subtrie_replica[moved] = target;
    new_selector = model.subtrie_selector(moved);
    set_register(REG_SEL_DATA0, new_selector[15:0]);
    set_register(REG_SEL_DATA1, new_selector[31:16]);
    set_register(REG_SEL_DATA2, {14'd0, new_selector[33:32]});
    new_hop = model.shape_tails[mid][0].hop ^ 20'h0a0a0;
    model.shape_tails[mid][0].hop = new_hop;
    model.build_shape(mid, writes);
    if (writes.size() == 0)
      fail("bench: the node update changed no word");
    changed = writes[0];
    node_write(4'b1000, int'(changed.stage), int'(changed.address), 0, poison_writes[0].data);
    node_data(changed.data, moved, int'(changed.address));

    table_settled = 1'b0;
    model.shape_map(mid, maps);
    migration_send(moved, target, maps, 1'b1, order_migration);
    command_write(REG_SEL_COMMAND, {7'd0, 1'b1, 8'(moved)});
    begin
      logic [63:0] words [PIPELINES];
      node_words(4'b0101, changed.data, words);
      order_node = model.open_node_change(4'b0101, int'(changed.stage), int'(changed.address), words, order_migration);
      widen_pending();
      command_write(REG_NODE_COMMAND, {8'd0, 1'b1, 3'(changed.stage), 4'b0001});
    end

    // refused selector write, and a second node command ignored while the first is held
    command_write(REG_NODE_COMMAND, {8'd0, 1'b1, 3'(changed.stage), 4'b1000});
    read_command_status(status);
    if (!status[STATUS_MIGRATION])
      fail("the migration ended before the host commands arrived, so their hold and refusal were not tested");
    if (status[STATUS_SELECTOR] || !status[STATUS_REFUSED])
      fail($sformatf("a selector write to the subtrie under migration was not refused (COMMAND_STATUS %h)", status));
    if (!status[STATUS_NODE])
      fail($sformatf("a node write to the subtrie under migration is not held (COMMAND_STATUS %h)", status));

    wait_command(STATUS_MIGRATION, 40000, waited);
    read_command_status(status);
    if (!status[STATUS_FLIPPED] || status[STATUS_STOPPED] || !status[STATUS_REFUSED])
      fail($sformatf("COMMAND_STATUS after the migration is %h", status));
    model.commit_change(order_migration);
    node_finish(order_node, 20000, waited);
    foreach (writes[i])
      if (i > 0)
        node_write(4'b0101, int'(writes[i].stage), int'(writes[i].address), moved, writes[i].data);
    shape_mask[mid] = 4'b0101;
    expect_selector(moved, model.selector_base[moved], "after the migration, with the host write refused");

    // bit 5 until written, then the host's second write
    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'hffdf);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0030, "COMMAND_STATUS written with bit 5 clear");
    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h0020);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0010, "COMMAND_STATUS written with bit 5 set");
    selector_write(moved, new_selector);
    table_settled = 1'b1;
    expect_selector(moved, new_selector, "after the host wrote the entry again");
    node_read(3, int'(changed.stage), int'(changed.address), data, flags);
    node_read(target, int'(changed.stage), int'(changed.address), data, flags);

    // both copies serve the subtrie now, at two keys a cycle
    hot_subtrie = moved;
    traffic_mode = TRAFFIC_HOT;
    expect_rate("migrated subtrie", 2000, 2000, rate);
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(1000);

    // a second migration back to pipeline 1 with no host command in between
    model.subtrie_owner[moved] = 0;
    model.shape_map(mid, maps);
    migration_send(moved, 1, maps, 1'b1, order_migration);
    wait_command(STATUS_MIGRATION, 40000, waited);
    model.commit_change(order_migration);
    model.subtrie_replica[moved] = 1;
    shape_mask[mid] = 4'b0111;
    expect_selector(moved, model.selector_base[moved], "after the second migration");
    wait_cycles(1500);

    // migration with no marked node
    empty_subtrie = solo_list[3][0];
    flipped_selector = model.selector_base[empty_subtrie];
    flipped_selector[4:2] = {2'd1, 1'b1};
    for (int s = 0; s < MAX_STAGES; s++)
      maps[s] = '0;
    migration_send(empty_subtrie, 1, maps, 1'b1, order_migration);
    wait_command(STATUS_MIGRATION, 2000, waited);
    read_command_status(status);
    if (status[STATUS_FLIPPED:STATUS_STOPPED] !== 2'b10)
      fail($sformatf("COMMAND_STATUS after a migration with no marked node is %h", status));
    model.commit_change(order_migration);
    model.subtrie_replica_valid[empty_subtrie] = 1'b1;
    model.subtrie_replica[empty_subtrie] = 1;
    expect_selector(empty_subtrie, flipped_selector, "after a migration with no marked node");
    wait_cycles(1000);

    // selector writes during a migration under full load
    hot_subtrie = moved;
    traffic_mode = TRAFFIC_HOT;
    table_settled = 1'b0;
    foreach (model.short_routes[i])
      if (model.short_routes[i].prefix == {8'(moved), 24'd0} && model.short_routes[i].length == 6'd8)
        model.short_routes[i].hop = 20'hc0ffe;
    model.subtrie_replica_valid[moved] = 1'b0;
    new_selector = model.subtrie_selector(moved);
    model.short_routes.push_back('{prefix: {8'(neighbor_subtrie), 24'd0}, length: 6'd8, hop: 20'h0d0d0});
    flipped_selector = model.selector_base[moved];
    flipped_selector[4:2] = {2'(target), 1'b1};
    model.shape_map(mid, maps);
    migration_send(moved, target, maps, 1'b1, order_migration);
    selector_write(neighbor_subtrie, model.subtrie_selector(neighbor_subtrie));
    read_command_status(status);
    if (!status[STATUS_MIGRATION])
      fail("bench: the migration ended before the write to another subtrie was done");
    if (status[STATUS_REFUSED])
      fail($sformatf("a selector write to another subtrie during a migration set the refusal bit (COMMAND_STATUS %h)", status));
    set_register(REG_SEL_DATA0, new_selector[15:0]);
    set_register(REG_SEL_DATA1, new_selector[31:16]);
    set_register(REG_SEL_DATA2, {14'd0, new_selector[33:32]});
    command_write(REG_SEL_COMMAND, {7'd0, 1'b1, 8'(moved)});
    read_command_status(status);
    if (!status[STATUS_MIGRATION])
      fail("bench: the migration ended before the host's selector write arrived");
    if (status[STATUS_SELECTOR] || !status[STATUS_REFUSED])
      fail($sformatf("a selector write sent during a migration was not refused (COMMAND_STATUS %h)", status));
    wait_command(STATUS_MIGRATION, 40000, waited);
    read_command_status(status);
    if (!status[STATUS_FLIPPED] || status[STATUS_STOPPED] || !status[STATUS_REFUSED])
      fail($sformatf("COMMAND_STATUS after a migration that refused a host write is %h", status));
    model.commit_change(order_migration);
    expect_selector(moved, flipped_selector, "after a migration that refused a host write");
    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h0020);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0010, "COMMAND_STATUS after clearing bit 5");

    // second write after the migration
    selector_write(moved, new_selector);
    expect_selector(moved, new_selector, "after the host wrote again");
    table_settled = 1'b1;
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(1000);
  endtask

  task automatic random_update();
    int kind;
    kind = random_range(0, 2);
    table_settled = 1'b0;
    if (kind == 0) begin
      // new next hop for one prefix of a shape
      int shape;
      int which;
      node_write_t writes [$];
      shape = random_range(0, model.shape_count - 1);
      while (!model.shape_valid[shape] || model.shape_tails[shape].size() == 0)
        shape = random_range(0, model.shape_count - 1);
      which = random_range(0, model.shape_tails[shape].size() - 1);
      model.shape_tails[shape][which].hop = model.shape_tails[shape][which].hop ^ 20'(random_range(1, 255) << 4);
      model.build_shape(shape, writes);
      foreach (writes[i])
        node_write(shape_mask[shape], int'(writes[i].stage), int'(writes[i].address), shape_tag[shape],
                   writes[i].data);
    end else if (kind == 1) begin
      // new default for the subtries under a short prefix
      int which;
      which = random_range(0, model.short_routes.size() - 1);
      model.short_routes[which].hop = model.short_routes[which].hop ^ 20'(random_range(1, 255) << 8);
      for (int b = 0; b < 256; b++)
        if (model.subtrie_used[b] && model.selector_base[b] !== model.subtrie_selector(b))
          selector_write(b, model.subtrie_selector(b));
    end else begin
      // another owner for a subtrie whose nodes every pipeline holds
      int subtrie;
      subtrie = pick(traffic_list);
      if (model.subtrie_shape[subtrie] < 0 || shape_mask[model.subtrie_shape[subtrie]] == 4'hf) begin
        model.subtrie_owner[subtrie] = random_range(0, PIPELINES - 1);
        model.subtrie_replica_valid[subtrie] = random_range(0, 1) == 1 && model.subtrie_shape[subtrie] >= 0;
        model.subtrie_replica[subtrie] = random_range(0, PIPELINES - 1);
        selector_write(subtrie, model.subtrie_selector(subtrie));
      end
    end
    table_settled = 1'b1;
  endtask

  task automatic test_updates();
    int flat;
    int mid;
    int moved;
    int other;
    int old_shape;
    int new_shape_id;
    int reuse_shape;
    int order;
    longint sent;
    logic [15:0] status;
    logic [15:0] used;
    bit cleared;

    add_short_routes(3);
    flat = shape_for(0, 4'hf);
    mid = shape_for(1, 4'hf);
    for (int p = 0; p < PIPELINES; p++) begin
      void'(add_subtrie(p, 1'b0, 0, p % 2 == 0 ? flat : mid, 1'b1));
      void'(add_subtrie(p, 1'b1, (p + 1) % PIPELINES, mid, 1'b1));
    end
    old_shape = shape_for(1, 4'b0100);
    moved = add_subtrie(2, 1'b0, 0, old_shape, 1'b1);
    program_table(1'b1);

    // updates under traffic with random back-pressure
    traffic_mode = TRAFFIC_MIX;
    single_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 7; i++) begin
      random_update();
      wait_cycles(random_range(50, 300));
    end
    drain_results(5000);

    // the new nodes of the moved subtrie are written before it points at them
    new_shape_id = shape_for(0, 4'b0100);
    shape_tag[new_shape_id] = moved;
    program_shape(new_shape_id);

    // stall until the reorder buffer is full, with the moved subtrie's keys waiting
    hot_subtrie = moved;
    traffic_mode = TRAFFIC_HOT;
    ready_mode = READY_NEVER;
    wait_cycles(600);
    if (key_ready !== 1'b0)
      fail("key_ready still 1 after 600 cycles with res_ready at 0");
    core_read(STATION_TOP, REG_REORDER_USED, used);
    if (used[6:0] != 7'd64)
      fail($sformatf("REORDER_USED reads %0d with the reorder buffer full", used[6:0]));

    // move the subtrie to its new root
    table_settled = 1'b0;
    model.subtrie_shape[moved] = new_shape_id;
    selector_send(moved, model.subtrie_selector(moved), -1, order);
    sent = selector_send_cycle;
    cleared = 1'b0;
    for (int i = 0; i < 30 && !cleared; i++) begin
      read_command_status(status);
      cleared = !status[STATUS_SELECTOR];
    end
    if (cleared) begin
      $display("the selector write stopped pending with the reorder buffer full");
    end else begin
      // keys that read the old entry cannot launch without a reorder entry, so the write stays pending
      $display("the selector write stays pending until res_ready rises");
      ready_mode = READY_ALWAYS;
    end
    selector_finish(order, sent);

    // another subtrie reuses the old root and child nodes
    model.release_shape(old_shape, 1'b1);
    reuse_shape = shape_for(1, 4'b0100);
    other = add_subtrie(2, 1'b0, 0, reuse_shape, 1'b0);
    shape_tag[reuse_shape] = other;
    program_shape(reuse_shape);
    selector_write(other, model.subtrie_selector(other));
    table_settled = 1'b1;
    ready_mode = READY_ALWAYS;
    drain_results(5000);

    traffic_list.push_back(other);
    traffic_list.push_back(moved);
    traffic_mode = TRAFFIC_MIX;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 3; i++) begin
      random_update();
      wait_cycles(200);
    end
  endtask

  task automatic test_backpressure();
    int flat;
    int mid;
    logic [15:0] value;
    add_short_routes(3);
    flat = shape_for(0, 4'hf);
    mid = shape_for(1, 4'hf);
    for (int p = 0; p < PIPELINES; p++) begin
      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
      void'(add_subtrie(p, 1'b1, (p + 2) % PIPELINES, mid, 1'b1));
    end
    void'(add_subtrie(3, 1'b0, 0, -1, 1'b1));
    program_table(1'b1);

    traffic_mode = TRAFFIC_MIX;
    single_percent = 25;
    change_percent = 30;
    ready_mode = READY_BURSTY;
    while (transfers < 2500)
      wait_cycles(100);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_cycles(3000);

    // a full reorder buffer
    ready_mode = READY_NEVER;
    wait_cycles(600);
    if (key_ready !== 1'b0)
      fail("key_ready still 1 after 600 cycles with res_ready at 0");
    core_read(STATION_TOP, REG_REORDER_USED, value);
    if (value[6:0] != 7'd64)
      fail($sformatf("REORDER_USED reads %0d with the reorder buffer full", value[6:0]));
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_cycles(2000);
    change_percent = 0;
    drain_results(5000);
    expect_core(STATION_TOP, REG_RESULTS_LEFT, 16'hffff, 16'(transfers_since_reset), "RESULTS_LEFT");
    expect_core(STATION_TOP, REG_REORDER_USED, 16'h007f, 16'h0000, "REORDER_USED when idle");

    // with res_ready at 0 the two oldest results retire into the egress and the rest stay allocated
    for (int i = 0; i < 5; i++) begin
      int pairs;
      int allocated;
      drain_results(5000);
      pairs = i < 4 ? i + 1 : random_range(5, 63);
      ready_mode = READY_NEVER;
      offer_budget = pairs;
      traffic_mode = TRAFFIC_MIX;
      while (offer_budget != 0)
        wait_cycles(1);
      wait_cycles(100);
      if (expect_tail - expect_head != pairs)
        fail($sformatf("bench: %0d key transfers outstanding, expected %0d", expect_tail - expect_head, pairs));
      allocated = pairs > 2 ? pairs - 2 : 0;
      core_read(STATION_TOP, REG_REORDER_USED, value);
      if (value[6:0] != 7'(allocated))
        fail($sformatf("REORDER_USED reads %0d with %0d key transfers outstanding, of which the egress holds %0d",
                       value[6:0], pairs, pairs - allocated));
      ready_mode = READY_ALWAYS;
      offer_budget = -1;
    end
    drain_results(5000);

    // one transfer beyond the reorder entries and the egress has read the selector and cannot
    // launch, so a write of its subtrie's entry stays pending until res_ready rises
    hot_subtrie = solo_list[0][0];
    ready_mode = READY_NEVER;
    offer_budget = REORDER_ENTRIES + 3;
    traffic_mode = TRAFFIC_HOT;
    while (offer_budget != 0)
      wait_cycles(1);
    wait_cycles(100);
    table_settled = 1'b0;
    begin
      int order;
      longint sent;
      logic [33:0] entry;
      entry = model.subtrie_selector(hot_subtrie);
      entry[29:10] = entry[29:10] ^ 20'h00f0f;
      selector_send(hot_subtrie, entry, -1, order);
      sent = selector_send_cycle;
      for (int i = 0; i < 6; i++) begin
        read_command_status(value);
        if (!value[STATUS_SELECTOR])
          fail("a selector write stopped pending while a key that read the old entry could not launch");
      end
      ready_mode = READY_ALWAYS;
      selector_finish(order, sent);
      offer_budget = -1;
      drain_results(5000);
      selector_write(hot_subtrie, model.subtrie_selector(hot_subtrie));
    end
    table_settled = 1'b1;
  endtask

  // error sweep: every code position in every stage of every pipeline

  localparam int SWEEP_SHAPE = 99;
  localparam int SWEEP_FIRST = 192;

  int          sweep_root [PIPELINES];
  int          sweep_stage_zero [PIPELINES][4];
  logic [56:0] sweep_data;
  logic [56:0] sweep_data_single;

  function automatic int sweep_first_node(input int stage);
    return SWEEP_FIRST >> stride(stage);
  endfunction

  function automatic int sweep_test_nodes(input int stage);
    return 64 >> stride(stage);
  endfunction

  // node 0 and its single-bit neighbours catch a flipped child bit
  function automatic bit sweep_near_zero(input int node);
    return (node & (node - 1)) == 0;
  endfunction

  function automatic int sweep_free_node(input int stage, input int skip);
    int node;
    node = sweep_first_node(stage) - 1;
    forever begin
      if (!sweep_near_zero(node)) begin
        if (skip == 0)
          return node;
        skip--;
      end
      node--;
    end
  endfunction

  function automatic int sweep_fans(input int stage);
    return (sweep_test_nodes(stage) + (1 << stride(stage - 1)) - 1) >> stride(stage - 1);
  endfunction

  function automatic logic [23:0] sweep_bits(input int entries [MAX_STAGES]);
    logic [23:0] bits;
    bits = 24'(random_word());
    for (int j = 0; j < STAGES; j++)
      if (entries[j] >= 0) begin
        logic [23:0] mask;
        mask = 24'(((1 << stride(j)) - 1) << (24 - stride_offset(j) - stride(j)));
        bits = (bits & ~mask) | (24'(entries[j]) << (24 - stride_offset(j) - stride(j)) & mask);
      end
    return bits;
  endfunction

  // a key that reads the word of one code position and then entry next of node 0 below it
  function automatic logic [31:0] sweep_dest(input int pipeline, input int stage, input int position,
                                             input int next);
    int entries [MAX_STAGES];
    int index;
    int fan;
    int subtrie;
    for (int j = 0; j < MAX_STAGES; j++)
      entries[j] = -1;
    index = ((SWEEP_FIRST + position) >> stride(stage)) - sweep_first_node(stage);
    entries[stage] = (SWEEP_FIRST + position) & ((1 << stride(stage)) - 1);
    subtrie = sweep_root[pipeline];
    if (stage == 0) begin
      subtrie = sweep_stage_zero[pipeline][index];
    end else if (stage == 1) begin
      entries[0] = 1 + sweep_fans(2) + index;
    end else begin
      fan = index >> stride(stage - 1);
      entries[stage - 1] = index & ((1 << stride(stage - 1)) - 1);
      entries[stage - 2] = 1 + fan;
      for (int j = 0; j < stage - 2; j++)
        entries[j] = 0;
    end
    if (stage + 1 < STAGES)
      entries[stage + 1] = next;
    return {8'(subtrie), sweep_bits(entries)};
  endfunction

  // the root, the chains and fan-outs, node 0 with its neighbours and the swept nodes
  function automatic void sweep_reserve();
    for (int s = 0; s < STAGES; s++)
      for (int n = 0; n < stage_nodes(s); n++)
        if (n >= sweep_first_node(s) || n == sweep_free_node(s, 0) || (s > 0 && sweep_near_zero(n)) ||
            (s > 0 && n >= sweep_free_node(s, 3)))
          model.slot_shape[s][n] = SWEEP_SHAPE;
  endfunction

  // the fields that a word does not use keep one value, so that most words differ only in NODE_DATA0
  logic [56:0] sweep_noise;

  function automatic logic [56:0] sweep_pointer(input int child);
    logic [56:0] data;
    data = sweep_noise;
    data[7:0] = {1'b0, 6'(child), 1'b1};
    return data;
  endfunction

  function automatic logic [56:0] sweep_leaf(input bit hop_valid, input logic [7:0] hop);
    logic [56:0] data;
    data = sweep_noise;
    data[15:0] = {hop, hop_valid, data[6:1], 1'b0};
    return data;
  endfunction

  // words of the tree that leads to the swept words, written once for every stage that holds them
  task automatic sweep_tree();
    node_write_t writes [$];
    bit done [$];
    int root;
    root = sweep_free_node(0, 0);
    sweep_noise = {23'(random_word()), 6'(random_range(9, 32)), 20'(random_word()), 8'd0};

    // from the root, entry 0 continues the chain and the next entries reach the fan-outs and the
    // swept nodes of stage 1
    writes.push_back('{stage: 3'd0, address: 8'(root * 16), data: sweep_pointer(sweep_free_node(1, 0))});
    for (int i = 0; i < sweep_fans(2); i++)
      writes.push_back('{stage: 3'd0, address: 8'(root * 16 + 1 + i), data: sweep_pointer(sweep_free_node(1, 1 + i))});
    for (int k = 0; k < sweep_test_nodes(1); k++)
      writes.push_back('{stage: 3'd0, address: 8'(root * 16 + 1 + sweep_fans(2) + k),
                         data: sweep_pointer(sweep_first_node(1) + k)});
    for (int j = 1; j + 2 < STAGES; j++) begin
      int chain;
      chain = sweep_free_node(j, 0);
      if (j + 3 < STAGES)
        writes.push_back('{stage: 3'(j), address: 8'(chain << stride(j)), data: sweep_pointer(sweep_free_node(j + 1, 0))});
      for (int i = 0; i < sweep_fans(j + 2); i++)
        writes.push_back('{stage: 3'(j), address: 8'((chain << stride(j)) + 1 + i),
                           data: sweep_pointer(sweep_free_node(j + 1, 1 + i))});
    end
    for (int j = 1; j + 1 < STAGES; j++)
      for (int k = 0; k < sweep_test_nodes(j + 1); k++)
        writes.push_back('{stage: 3'(j), address: 8'((sweep_free_node(j, 1 + (k >> stride(j))) << stride(j)) +
                                                     (k & ((1 << stride(j)) - 1))),
                           data: sweep_pointer(sweep_first_node(j + 1) + k)});

    // node 0 ends the walk with a match in entry 1 only, and its neighbours hold other matches
    for (int j = 1; j < STAGES; j++) begin
      writes.push_back('{stage: 3'(j), address: 8'd0, data: sweep_leaf(1'b0, 8'hff)});
      writes.push_back('{stage: 3'(j), address: 8'd1, data: sweep_leaf(1'b1, 8'hf0)});
      for (int b = 0; b < 8 - stride(j); b++)
        for (int e = 0; e < 2; e++)
          writes.push_back('{stage: 3'(j), address: 8'(((1 << b) << stride(j)) + e),
                             data: sweep_leaf(1'b1, 8'(b * 2 + e))});
    end

    // equal words at equal addresses share one data and address setting
    foreach (writes[i])
      done.push_back(1'b0);
    foreach (writes[i]) begin
      if (done[i])
        continue;
      node_data(writes[i].data, 0, int'(writes[i].address));
      for (int k = i; k < writes.size(); k++) begin
        if (done[k] || writes[k].address != writes[i].address || writes[k].data != writes[i].data)
          continue;
        command_write(REG_NODE_COMMAND, {8'd0, 1'b1, writes[k].stage, 4'hf});
        for (int p = 0; p < PIPELINES; p++) begin
          model.node_base[p][writes[k].stage][writes[k].address] = ecc_encode(writes[k].data);
          model.node_known[p][writes[k].stage][writes[k].address] = 1'b1;
        end
        done[k] = 1'b1;
      end
    end
  endtask

  // INJECT of every pipeline, then the node write once the four handshakes are surely over
  task automatic sweep_round(input int stage, input int address, input bit new_address,
                             input logic [15:0] inject [PIPELINES]);
    int id;
    for (int p = PIPELINES - 1; p >= 0; p--)
      ring_push_frame(1 + p, 1'b1, REG_INJECT, inject[p], id);
    if (new_address) begin
      ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_ADDRESS, {8'd0, 8'(address)}, id);
      ring_push_idle(7);
    end else begin
      ring_push_idle(8);
    end
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, {8'd0, 1'b1, 3'(stage), 4'hf}, id);
    ring_push_idle(1);
    for (int p = 0; p < PIPELINES; p++) begin
      logic [63:0] word;
      word = ecc_encode(sweep_data);
      if (inject[p][6])
        word[inject[p][5:0]] = ~word[inject[p][5:0]];
      if (inject[p][14])
        word[inject[p][13:8]] = ~word[inject[p][13:8]];
      model.node_base[p][stage][address] = word;
      model.node_known[p][stage][address] = 1'b1;
    end
    register_cache[REG_NODE_ADDRESS] = {8'd0, 8'(address)};
    last_node_command = {8'd0, 1'b1, 3'(stage), 4'hf};
  endtask

  // a node read and one NODE_DATA word read back, at the ring's pace, checked when it returns
  task automatic stream_node_read(input int pipeline, input int stage, input int index, input logic [15:0] expected,
                                  input logic [15:0] mask, input string what);
    int id;
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, {8'd0, 1'b0, 3'(stage), 4'(1 << pipeline)}, id);
    ring_push_idle(12);
    ring_push_frame(STATION_DISPATCHER, 1'b0, 8'(REG_NODE_DATA0 + index), 16'(random_word()), id);
    ring_push_idle(HANDSHAKE_LIMIT - 1);
    ring_push_frame(STATION_DISPATCHER, 1'b0, REG_RDATA, 16'(random_word()), id);
    capture_expected[id] = expected;
    capture_mask[id] = mask;
    capture_what[id] = what;
    last_node_command = {8'd0, 1'b0, 3'(stage), 4'(1 << pipeline)};
  endtask

  task automatic ecc_sweep();
    logic [15:0] inject [PIPELINES];
    logic [15:0] value;
    longint waited;
    logic [63:0] maps [MAX_STAGES];
    int scrub_stages [$];
    int position;

    scrub_stages = '{0, 2, STAGES - 3, STAGES - 1};

    // one subtrie for each pipeline through the root, and one for each swept node of stage 0
    for (int p = 0; p < PIPELINES; p++) begin
      sweep_root[p] = pick_subtrie();
      model.subtrie_used[sweep_root[p]] = 1'b1;
      model.subtrie_owner[sweep_root[p]] = p;
      selector_write(sweep_root[p], make_selector(p, 1'b0, 0, 1'b1, sweep_free_node(0, 0), 20'hd0000 + 20'(p),
                                                  random_range(0, 8)));
      for (int n = 0; n < sweep_test_nodes(0); n++) begin
        sweep_stage_zero[p][n] = pick_subtrie();
        model.subtrie_used[sweep_stage_zero[p][n]] = 1'b1;
        model.subtrie_owner[sweep_stage_zero[p][n]] = p;
        selector_write(sweep_stage_zero[p][n], make_selector(p, 1'b0, 0, 1'b1, sweep_first_node(0) + n,
                                                             20'hd1000 + 20'(p * 4 + n), random_range(9, 15)));
      end
    end
    sweep_tree();

    // a single error at each position of the swept words, then a double error in each stage
    sweep_data = make_node(1'b1, 0, 1'b1, 20'h5a000 + 20'(random_range(0, 4095)), random_range(9, 32),
                           23'(random_word()));
    sweep_data_single = sweep_data;
    node_data(sweep_data, 0, SWEEP_FIRST);
    ring_drain();
    for (int position = 0; position < 64; position++)
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int p = 0; p < PIPELINES; p++)
          inject[p] = {1'b0, 1'b0, 6'(random_word()), 1'b0, 1'b1, 6'(position)};
        sweep_round(stage, SWEEP_FIRST + position, stage == 0, inject);
      end
    ring_drain();
    sweep_data = sweep_leaf(1'b1, 8'he0);
    node_data(sweep_data, 0, 0);
    ring_drain();
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int p = 0; p < PIPELINES; p++) begin
        int first;
        first = random_range(0, 63);
        inject[p] = {1'b0, 1'b1, 6'((first + random_range(1, 63)) % 64), 1'b0, 1'b1, 6'(first)};
      end
      sweep_round(stage, stage == 0 ? sweep_free_node(0, 0) * 16 + 15 : (1 << stride(stage)) - 1, 1'b1, inject);
    end
    ring_drain();
    for (int station = 0; station <= PIPELINES; station++) begin
      ring_read(station, REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("station %0d STATUS is %h after the error sweep", station, value));
    end
    for (int p = 0; p < PIPELINES; p++)
      expect_core(1 + p, REG_INJECT, 16'h7f7f, inject[p] & 16'h3f3f, "INJECT after the error sweep");
    wait_command(STATUS_NODE, 200, waited);

    // both next entries below every swept word, and the double errors from the word above
    for (int p = 0; p < PIPELINES; p++)
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int position = 0; position < 64; position++)
          for (int next = 0; next < (stage + 1 < STAGES ? 2 : 1); next++)
            script.push_back('{lanes: 2'b01, dest_0: sweep_dest(p, stage, position, next), dest_1: '0});
        if (stage == 0) begin
          int entries [MAX_STAGES];
          for (int j = 0; j < MAX_STAGES; j++)
            entries[j] = -1;
          entries[0] = 15;
          script.push_back('{lanes: 2'b01, dest_0: {8'(sweep_root[p]), sweep_bits(entries)}, dest_1: '0});
        end else begin
          script.push_back('{lanes: 2'b01, dest_0: sweep_dest(p, stage - 1, random_range(0, 63), (1 << stride(stage)) - 1),
                             dest_1: '0});
        end
      end
    // shuffled into pairs
    begin
      transfer_t paired [$];
      for (int i = script.size() - 1; i > 0; i--) begin
        int other;
        transfer_t swap;
        other = random_range(0, i);
        swap = script[i];
        script[i] = script[other];
        script[other] = swap;
      end
      while (script.size() > 1) begin
        transfer_t first;
        transfer_t second;
        first = script.pop_front();
        second = script.pop_front();
        paired.push_back('{lanes: 2'b11, dest_0: first.dest_0, dest_1: second.dest_0});
      end
      while (script.size() > 0)
        paired.push_back(script.pop_front());
      script = paired;
    end
    table_settled = 1'b0;
    traffic_mode = TRAFFIC_SCRIPT;
    while (script.size() > 0)
      wait_cycles(16);
    drain_results(4000);
    table_settled = 1'b1;
    for (int p = 0; p < PIPELINES; p++)
      check_error_counts(p, "after the error sweep");

    // each pipeline copies swept nodes onto itself under a full load of keys while the host reads
    // one of its nodes as often as the ring allows, which is the only way to keep node operations
    // waiting long enough to hold the keys to four launches in five cycles.
    // a word of its own in each stage, read from every pipeline, shows a read that a later stage
    // takes as its own
    for (int stage = 0; stage < STAGES; stage++) begin
      node_data(sweep_leaf(1'b1, 8'(8'h40 + stage)), 0, stage == 0 ? sweep_free_node(0, 0) * 16 + 13 : 2);
      command_write(REG_NODE_COMMAND, {8'd0, 1'b1, 3'(stage), 4'hf});
      for (int p = 0; p < PIPELINES; p++) begin
        model.node_base[p][stage][stage == 0 ? sweep_free_node(0, 0) * 16 + 13 : 2] = ecc_encode(sweep_leaf(1'b1, 8'(8'h40 + stage)));
        model.node_known[p][stage][stage == 0 ? sweep_free_node(0, 0) * 16 + 13 : 2] = 1'b1;
      end
    end
    wait_command(STATUS_NODE, 200, waited);
    for (int stage = 0; stage < STAGES; stage++) begin
      set_register(REG_NODE_ADDRESS, {8'd0, 8'(stage == 0 ? sweep_free_node(0, 0) * 16 + 13 : 2)});
      for (int p = 0; p < PIPELINES; p++)
        stream_node_read(p, stage, 0, sweep_leaf(1'b1, 8'(8'h40 + stage)), 16'hffff,
                         $sformatf("NODE_DATA0 after a read of pipeline %0d stage %0d", p, stage));
    end
    ring_drain();

    // the reserved bits show only in NODE_DATA, so each stage has its words with an error in a
    // reserved bit read once, from one pipeline
    for (int position = 41; position < 64; position++) begin
      int index;
      logic [56:0] expected;
      set_register(REG_NODE_ADDRESS, {8'd0, 8'(SWEEP_FIRST + position)});
      index = position < 55 ? 2 : 3;
      expected = sweep_data_single;
      for (int stage = 0; stage < STAGES; stage++) begin
        stream_node_read(stage % PIPELINES, stage, index, 16'(expected >> (16 * index)), index == 3 ? 16'h01ff : 16'hffff,
                         $sformatf("NODE_DATA%0d after a read of pipeline %0d stage %0d word %0d", index,
                                   stage % PIPELINES, stage, SWEEP_FIRST + position));
        model_corrected[stage % PIPELINES]++;
      end
    end
    ring_drain();
    for (int i = 0; i < 4; i++)
      register_known[REG_NODE_DATA0 + i] = 1'b0;
    wait_command(STATUS_NODE, 200, waited);

    // pipeline 0 also copies every node of stage 1, whose marks pass every step that selects the
    // next stage's marks. Its unknown words get a single error each first, so that a node the
    // copy leaves out shows in CORRECTED_COUNT.
    sweep_data = sweep_leaf(1'b1, 8'ha5);
    node_data(sweep_data, 0, 0);
    ring_drain();
    for (int a = 0; a < 256; a++)
      if (!model.node_known[0][1][a]) begin
        int id;
        logic [63:0] word;
        position = random_range(0, 63);
        ring_push_frame(1, 1'b1, REG_INJECT, {8'd0, 1'b0, 1'b1, 6'(position)}, id);
        ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_ADDRESS, {8'd0, 8'(a)}, id);
        ring_push_idle(HANDSHAKE_LIMIT - 1);
        ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, {8'd0, 1'b1, 3'd1, 4'b0001}, id);
        ring_push_idle(5);
        word = ecc_encode(sweep_data);
        word[position] = ~word[position];
        model.node_base[0][1][a] = word;
        model.node_known[0][1][a] = 1'b1;
        register_cache[REG_NODE_ADDRESS] = {8'd0, 8'(a)};
      end
    ring_drain();
    last_node_command = {8'd0, 1'b1, 3'd1, 4'b0001};
    wait_command(STATUS_NODE, 200, waited);

    for (int p = 0; p < PIPELINES; p++) begin
      int order;
      int scrubbed;
      longint start;
      longint start_keys;
      longint active_cycle;
      longint active_keys;
      for (int s = 0; s < MAX_STAGES; s++)
        maps[s] = '0;
      foreach (scrub_stages[i])
        for (int n = 0; n < sweep_test_nodes(scrub_stages[i]); n++)
          maps[scrub_stages[i]][sweep_first_node(scrub_stages[i]) + n] = 1'b1;
      if (p == 0)
        for (int n = 0; n < stage_nodes(1); n++)
          maps[1][n] = 1'b1;

      // a node that holds a double error would stop the copy
      for (int s = 0; s < STAGES; s++)
        for (int a = 0; a < 256; a++)
          if (maps[s][a >> stride(s)]) begin
            logic [56:0] decoded;
            bit corrected;
            bit uncorrectable;
            ecc_decode(model.node_base[p][s][a], decoded, corrected, uncorrectable);
            if (uncorrectable)
              maps[s][a >> stride(s)] = 1'b0;
          end
      hot_subtrie = pipe_list[p][0];
      traffic_mode = TRAFFIC_HOT;
      wait_cycles(64);
      scrubbed = 0;
      for (int s = 0; s < STAGES; s++)
        for (int a = 0; a < 256; a++)
          if (maps[s][a >> stride(s)])
            scrubbed += model.node_base[p][s][a] !== ecc_clean(model.node_base[p][s][a]);
      set_register(REG_NODE_ADDRESS, {8'd0, 8'(sweep_free_node(0, 0) * 16)});
      migration_send(sweep_root[p], p, maps, 1'b1, order);

      // keys are counted from soon after the start to the last poll that found the copy running
      wait_cycles(20);
      start = cycle;
      start_keys = keys_accepted;
      active_cycle = cycle;
      active_keys = keys_accepted;
      do begin
        int id;
        longint poll_cycle;
        longint poll_keys;
        repeat (8) begin
          ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, {8'd0, 1'b0, 3'd0, 4'(1 << p)}, id);
          ring_push_idle(HANDSHAKE_LIMIT - 1);
        end
        while (ring_queue.size() > 0)
          @(negedge ring_clk);
        poll_cycle = cycle;
        poll_keys = keys_accepted;
        read_command_status(value);
        if (value[STATUS_MIGRATION]) begin
          active_cycle = poll_cycle;
          active_keys = poll_keys;
        end
        if (cycle - start > 40000)
          fail("a migration onto its own pipeline did not end");
      end while (value[STATUS_MIGRATION]);
      last_node_command = {8'd0, 1'b0, 3'd0, 4'(1 << p)};
      if (value[STATUS_FLIPPED:STATUS_STOPPED] !== 2'b10)
        fail($sformatf("COMMAND_STATUS after pipeline %0d copied its nodes onto itself is %h", p, value));
      $display("pipeline %0d copied its swept nodes onto itself in %0d cycles, %0d keys in %0d cycles of the copy", p,
               cycle - start, active_keys - start_keys, active_cycle - start);
      if (5 * (active_keys - start_keys) < 4 * (active_cycle - start) - 20)
        fail($sformatf("%0d keys in %0d cycles on pipeline %0d while its node operations wait, below four in five",
                       active_keys - start_keys, active_cycle - start, p));
      model.commit_change(order);
      model_corrected[p] += scrubbed;
    end
    drain_results(2000);
    wait_command(STATUS_NODE, 200, waited);
    for (int i = 0; i < 4; i++)
      register_known[REG_NODE_DATA0 + i] = 1'b0;
    for (int p = 0; p < PIPELINES; p++)
      check_error_counts(p, "after each pipeline copied swept nodes onto itself");

    // each key walks through a single error in every stage of pipeline 0, one key a cycle, which adds
    // eight to CORRECTED_COUNT a cycle until it saturates
    begin
      int entries [MAX_STAGES];
      logic [56:0] chain [MAX_STAGES];
      int chain_address [MAX_STAGES];
      for (int s = 0; s < STAGES; s++) begin
        int node;
        node = sweep_free_node(s, 0);
        chain_address[s] = s == 0 ? node * 16 + 14 : (s + 2 < STAGES ? (node << stride(s)) + 7 : node << stride(s));
        chain[s] = s + 1 < STAGES ? sweep_pointer(sweep_free_node(s + 1, 0)) : sweep_leaf(1'b1, 8'h5c);
        entries[s] = chain_address[s] & ((1 << stride(s)) - 1);
      end
      for (int s = 0; s < STAGES; s++) begin
        int id;
        logic [63:0] word;
        position = random_range(0, 63);
        node_data(chain[s], 0, chain_address[s]);
        ring_push_frame(1, 1'b1, REG_INJECT, {8'd0, 1'b0, 1'b1, 6'(position)}, id);
        ring_push_idle(HANDSHAKE_LIMIT + 2);
        ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, {8'd0, 1'b1, 3'(s), 4'b0001}, id);
        ring_push_idle(HANDSHAKE_LIMIT);
        ring_drain();
        word = ecc_encode(chain[s]);
        word[position] = ~word[position];
        model.node_base[0][s][chain_address[s]] = word;
        model.node_known[0][s][chain_address[s]] = 1'b1;
      end
      last_node_command = {8'd0, 1'b1, 3'(STAGES - 1), 4'b0001};
      wait_command(STATUS_NODE, 200, waited);
      repeat ((1 << 16) / (2 * STAGES) + 64)
        script.push_back('{lanes: 2'b11, dest_0: {8'(sweep_root[0]), sweep_bits(entries)},
                           dest_1: {8'(sweep_root[0]), sweep_bits(entries)}});
      table_settled = 1'b0;
      traffic_mode = TRAFFIC_SCRIPT;
      while (script.size() > 0)
        wait_cycles(64);
      drain_results(2000);
      table_settled = 1'b1;
      check_error_counts(0, "after a walk through an error in every stage");
    end
  endtask

  // double error in the stored word of a copy's last write. INJECT takes the next write and every
  // node has at least four entries, so MIG_COMMAND and INJECT go on ring edges whose take edges lie a
  // chosen distance apart, and each copy's outcome narrows the last write's edge until INJECT hits it.

  real clk_nominal_ns = 0.943;

  // clk edges after MIG_COMMAND's take edge of the read-back copy's selector read, its flip's
  // read and the INJECT that hit its last write
  longint readback_lookup = -1;
  longint readback_flip = -1;
  longint readback_inject = -1;

  // clk period within 1% of nominal at which some number of ring periods comes closest to `wanted`
  function automatic int period_for(input longint wanted);
    longint ring_ps;
    int best;
    real best_error;
    ring_ps = longint'(RING_PERIOD_NS * 1000.0 + 0.5);
    best = 0;
    best_error = 0.5;
    for (int step = -9; step <= 9; step++) begin
      longint period_ps;
      period_ps = longint'(clk_nominal_ns * 1000.0 + 0.5) + step;
      for (longint j = wanted * period_ps / ring_ps; j <= wanted * period_ps / ring_ps + 1; j++) begin
        real error;
        error = real'(j * ring_ps) / real'(period_ps) - real'(wanted);
        if (error < 0.0)
          error = -error;
        if (error < best_error) begin
          best = int'(period_ps);
          best_error = error;
        end
      end
    end
    return best;
  endfunction

  // Ring edges j apart are floor or ceil of j * 4.0 / 0.943 clk edges apart, which misses about half
  // of all distances, so clk moves within 1% of its period when the wanted one is missed.
  task automatic plan_inject(input int pipeline, input longint wanted, input bit exact, output longint ring_edge,
                             output int gap, output longint take, output longint offset);
    longint best;
    for (int attempt = 0; attempt < 2; attempt++) begin
      @(negedge clk);
      best = -1;
      for (longint c = ring_cycle + 1; c < ring_cycle + 40; c++)
        for (int g = 0; g < 200; g++) begin
          longint apart;
          apart = core_take_edge(c + g + 5 + 1 + pipeline) - core_take_edge(c + 3);
          if (best < 0 || (apart > wanted ? apart - wanted : wanted - apart) < best) begin
            best = apart > wanted ? apart - wanted : wanted - apart;
            ring_edge = c;
            gap = g;
            take = core_take_edge(c + 3);
            offset = apart;
          end
        end
      if (!exact || best == 0)
        return;
      if (attempt == 0 && period_for(wanted) > 0) begin
        clk_period_ns = period_for(wanted) / 1000.0;
        wait_cycles(3);
      end
    end
    fail($sformatf("bench: no pair of ring edges puts INJECT %0d clk edges after MIG_COMMAND", wanted));
  endtask

  task automatic readback_case(input int subtrie, input int shape, input int target);
    logic [63:0] maps [MAX_STAGES];
    logic [33:0] entry_before;
    logic [15:0] status;
    logic [15:0] inject;
    logic [56:0] data;
    logic [1:0] flags;
    longint lookup;
    longint low;
    longint high;
    longint waited;
    int node;
    int last_address;
    int trials;

    model.shape_map(shape, maps);
    for (int s = 0; s < STAGES - 1; s++)
      maps[s] = '0;
    if ($countones(maps[STAGES - 1]) != 1)
      fail("bench: the copied shape has not exactly one node in the last stage");
    node = 0;
    while (!maps[STAGES - 1][node])
      node++;
    last_address = (node << stride(STAGES - 1)) + (1 << stride(STAGES - 1)) - 1;
    entry_before = model.selector_base[subtrie];
    clk_nominal_ns = clk_period_ns;
    set_register(REG_MIG_TARGET, {6'd0, 2'(target), 8'(subtrie)});
    for (int s = 0; s < STAGES; s++)
      for (int w = 0; w < 4; w++)
        set_register(8'(REG_MIG_MAP + 4 * s + w), maps[s][16 * w +: 16]);

    // the last write lies after `low` and before `high`, counted from MIG_COMMAND's take edge
    low = -1;
    high = -1;
    lookup = -1;
    trials = 0;
    forever begin
      int order;
      longint ring_edge;
      longint wanted;
      longint offset;
      longint take;
      int gap;
      int id;
      bit armed;

      if (high >= 0 && high - low < 2)
        fail($sformatf("INJECT taken by a write %0d clk edges after MIG_COMMAND and by none at %0d, with no edge left for the copy's last write",
                       low, high));
      armed = high >= 0;
      // first guess: the read-back's 3 * STAGES + 5 edges and the flip's two before key_ready falls
      wanted = high - low == 2 ? low + 1 : (low + high) / 2;
      if (trials == 1)
        wanted = high - 3 * STAGES - 7;
      clear_error_counts(target);
      ring_drain();
      plan_inject(target, wanted, armed, ring_edge, gap, take, offset);
      if (armed && (offset <= low || offset >= high))
        fail($sformatf("bench: INJECT can be placed %0d clk edges after MIG_COMMAND, outside %0d to %0d", offset, low, high));
      order = model.open_migration_change(subtrie, model.subtrie_owner[subtrie], target, maps, 1'b1);
      check_model();
      watch_ready();
      ring_wait_edge(ring_edge);
      ring_push_frame(STATION_DISPATCHER, 1'b1, REG_MIG_COMMAND, 16'(random_word()), id);
      if (armed) begin
        ring_push_idle(gap);
        ring_push_frame(1 + target, 1'b1, REG_INJECT, {1'b0, 1'b1, 6'(random_range(32, 63)), 1'b0, 1'b1,
                                                      6'(random_range(0, 31))}, id);
      end
      ring_push_status(STATION_DISPATCHER);
      wait_command(STATUS_MIGRATION, 20000, waited);
      ready_watch = 1'b0;
      clk_period_ns = clk_nominal_ns;
      if (ready_falls.size() < (armed ? 1 : 2))
        fail("key_ready did not fall for the copy's selector read and flip");
      if (lookup >= 0 && ready_falls[0] - take != lookup)
        fail($sformatf("bench: the copy's selector read came %0d clk edges after MIG_COMMAND's take edge, in the first copy %0d",
                       ready_falls[0] - take, lookup));
      trials++;
      read_command_status(status);
      core_read(1 + target, REG_INJECT, inject);
      if (!armed) begin
        lookup = ready_falls[0] - take;
        low = lookup;
        high = ready_falls[1] - take;
        readback_lookup = lookup;
        readback_flip = high;
      end

      if (status[STATUS_STOPPED] && !status[STATUS_FLIPPED]) begin
        if (!armed || inject[6] || inject[14])
          fail($sformatf("the copy stopped without a double error (INJECT %h)", inject));
        $display("INJECT taken by the copy's last write %0d clk edges after MIG_COMMAND, found in %0d copies", offset,
                 trials);
        readback_inject = offset;
        model_reset_change(order);
        break;
      end
      if (!status[STATUS_FLIPPED] || status[STATUS_STOPPED] || status[STATUS_MIGRATION])
        fail($sformatf("COMMAND_STATUS %h after a copy with INJECT %0d clk edges after MIG_COMMAND", status, offset));
      if (armed && (inject[6] || inject[14])) begin
        high = offset;
        core_write(1 + target, REG_INJECT, 16'h0000);
      end else if (armed) begin
        node_read(target, STAGES - 1, last_address, data, flags);
        if (flags[1])
          fail($sformatf("the copy's last write was stored with a double error (INJECT %0d clk edges after MIG_COMMAND) and the copy flipped the entry",
                         offset));
        low = offset;
      end
      model_reset_change(order);
      selector_write(subtrie, entry_before);
      if (trials > 30)
        fail("bench: the copy's last write was not hit in 30 copies");
    end

    // outcome of the stopped copy
    expect_core(1 + target, REG_UNCORRECTABLE_COUNT, 16'hffff, 16'h0001, "UNCORRECTABLE_COUNT after the read-back");
    expect_core(1 + target, REG_CORRECTED_COUNT, 16'hffff, 16'h0000, "CORRECTED_COUNT after the read-back");
    expect_selector(subtrie, entry_before, "after the copy stopped at its read-back");
    node_read(target, STAGES - 1, last_address, data, flags);
    if (flags !== 2'b10)
      fail($sformatf("the last word of the stopped copy reads NODE_FLAGS %b, not uncorrectable", flags));
    traffic_list.delete();
    traffic_list.push_back(subtrie);
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(1000);
    drain_results(2000);
    clear_error_counts(target);
  endtask

  task automatic test_ecc();
    int mid;
    int deep;
    int flat;
    int checked;
    int stopped;
    int other;
    int order_migration;
    int order_node;
    logic [63:0] maps [MAX_STAGES];
    logic [15:0] status;
    logic [56:0] data;
    logic [1:0] flags;
    longint waited;
    node_write_t writes [$];
    int bad_stage;
    int bad_address;
    logic [56:0] bad_data;
    logic [33:0] selector_before;
    logic [56:0] update;

    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    mid = shape_for(2, 4'b0010);
    deep = shape_for(1, 4'b0100);
    checked = add_subtrie(1, 1'b0, 0, mid, 1'b0);
    stopped = add_subtrie(2, 1'b0, 0, deep, 1'b0);
    for (int p = 0; p < PIPELINES; p++)
      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
    other = add_subtrie(2, 1'b0, 0, flat, 1'b0);
    sweep_reserve();
    program_table(1'b1);
    for (int p = 0; p < PIPELINES; p++)
      clear_error_counts(p);
    ecc_sweep();

    // single errors at both ends of the word, in check bits and in a data bit, and flips that cancel
    model.build_shape(mid, writes);
    for (int i = 0; i < 7; i++) begin
      int stage;
      int address;
      int position;
      stage = i % STAGES;
      address = model.shape_root[mid] * 16;
      foreach (model.shape_image[key])
        if (key[63:56] == 8'(mid) && int'(key[55:48]) == stage && key[47:32] == 16'd1) begin
          address = int'(key[31:0]);
          if (random_range(0, 3) == 0)
            break;
        end
      case (i)
        0: position = random_range(3, 62);
        1: position = 32;
        2: position = 0;
        3: position = 63;
        4: position = 1;
        5: position = 3;
        default: position = random_range(0, 63);
      endcase
      if (i == 6)
        arm_inject(1, position, 1'b1, position, 1'b1);
      else
        arm_inject(1, position, 1'b1, random_range(0, 63), 1'b0);
      node_write(4'b0010, stage, address, checked, model.shape_image[model.image_key(mid, stage, address)]);
      expect_core(2, REG_INJECT, 16'h4040, 16'h0000, "INJECT flips after a node write");
    end
    traffic_list.delete();
    traffic_list.push_back(checked);
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(3000);
    drain_results(2000);
    check_error_counts(1, "after lookups over single errors");
    for (int s = 0; s < STAGES; s++)
      for (int a = 0; a < 256; a++)
        if (model.node_known[1][s][a] && model.node_base[1][s][a] !== ecc_clean(model.node_base[1][s][a]) &&
            model.slot_shape[s][a >> stride(s)] != SWEEP_SHAPE)
          node_read(1, s, a, data, flags);
    check_error_counts(1, "after node reads of single errors");

    // double errors: the walk stops with the match found so far
    for (int i = 0; i < 3; i++) begin
      int stage;
      int address;
      int first;
      stage = i == 0 ? 1 : (i == 1 ? 0 : 3);
      address = 0;
      foreach (model.shape_image[key])
        if (key[63:56] == 8'(mid) && int'(key[55:48]) == stage && key[47:32] == 16'd1)
          address = int'(key[31:0]);
      first = i == 2 ? 0 : random_range(0, 63);
      arm_inject(1, first, 1'b1, i == 2 ? 63 : (first + random_range(1, 63)) % 64, 1'b1);
      node_write(4'b0010, stage, address, checked, model.shape_image[model.image_key(mid, stage, address)]);
    end
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(3000);
    drain_results(2000);
    check_error_counts(1, "after lookups over double errors");
    for (int s = 0; s < STAGES; s++)
      for (int a = 0; a < 256; a++)
        if (model.node_known[1][s][a] && model.node_base[1][s][a] !== ecc_clean(model.node_base[1][s][a]) &&
            model.slot_shape[s][a >> stride(s)] != SWEEP_SHAPE)
          node_read(1, s, a, data, flags);
    check_error_counts(1, "after node reads of double errors");
    clear_error_counts(1);
    check_error_counts(1, "after clearing");

    // a double error deep in a subtrie stops its migration
    model.shape_map(deep, maps);
    bad_stage = 0;
    for (int s = 0; s < STAGES; s++)
      if (maps[s] != 0)
        bad_stage = s;
    bad_address = 0;
    for (int n = 0; n < stage_nodes(bad_stage); n++)
      if (maps[bad_stage][n])
        bad_address = n * (1 << stride(bad_stage)) + random_range(0, (1 << stride(bad_stage)) - 1);
    bad_data = model.shape_image[model.image_key(deep, bad_stage, bad_address)];
    arm_inject(2, 5, 1'b1, 40, 1'b1);
    node_write(4'b0100, bad_stage, bad_address, stopped, bad_data);
    expect_selector(stopped, model.selector_base[stopped], "before the migration");
    selector_before = model.selector_base[stopped];

    // the migration copies from pipeline 2 while another of its subtries is busy
    hot_subtrie = other;
    traffic_mode = TRAFFIC_HOT;
    update = bad_data;
    update[27:8] = update[27:8] ^ 20'h11111;
    update[7] = 1'b1;
    update[33:28] = 6'(8 + stride_offset(bad_stage) + stride(bad_stage));
    node_data(update, stopped, bad_address);
    table_settled = 1'b0;
    migration_send(stopped, 3, maps, 1'b0, order_migration);
    begin
      logic [63:0] words [PIPELINES];
      node_words(4'b0100, update, words);
      order_node = model.open_node_change(4'b0100, bad_stage, bad_address, words, order_migration);
      widen_pending();
      command_write(REG_NODE_COMMAND, {8'd0, 1'b1, 3'(bad_stage), 4'b0100});
    end
    read_command_status(status);
    if (!status[STATUS_MIGRATION])
      fail("the migration stopped before the host node write arrived, so its hold was not tested");
    if (!status[STATUS_NODE])
      fail($sformatf("a node write to the subtrie under migration is not held (COMMAND_STATUS %h)", status));
    wait_command(STATUS_MIGRATION, 40000, waited);
    read_command_status(status);
    if (!status[STATUS_STOPPED] || status[STATUS_FLIPPED])
      fail($sformatf("COMMAND_STATUS after a migration over a double error is %h", status));
    model.commit_change(order_migration);
    node_finish(order_node, 20000, waited);
    model_uncorrectable[2]++;
    expect_selector(stopped, selector_before, "after the stopped migration");

    // the released write replaced the bad word
    traffic_list.delete();
    traffic_list.push_back(stopped);
    traffic_list.push_back(other);
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(2000);
    drain_results(2000);
    node_read(2, bad_stage, bad_address, data, flags);
    check_error_counts(2, "after the stopped migration");
    read_command_status(status);
    if (status[STATUS_STOPPED] !== 1'b1)
      fail("COMMAND_STATUS[3] cleared before the next migration start");
    table_settled = 1'b1;

    readback_case(checked, mid, 3);
    stop_clear_case(checked, mid, 3);

    // the register sweep's write of 1 clears bit 3
    read_command_status(status);
    if (!status[STATUS_STOPPED])
      fail($sformatf("bench: COMMAND_STATUS %h before the register sweep, with bit 3 clear", status));
    register_sweep();
  endtask

  // COMMAND_STATUS[3] cleared by a write of 1
  // The read-back copy is repeated with INJECT on the edge that hit its last write. The stop comes one
  // edge before the edge at which key_ready fell for the unarmed copy's flip read, and a write of 1 to
  // bit 3 is taken on the stop's edge or the next.
  task automatic stop_clear_case(input int subtrie, input int shape, input int target);
    logic [63:0] maps [MAX_STAGES];
    logic [33:0] entry_before;
    logic [15:0] status;
    longint stop;

    if (readback_inject < 0 || readback_flip < 0)
      fail("bench: the read-back case found no edge for INJECT or the flip");
    model.shape_map(shape, maps);
    for (int s = 0; s < STAGES - 1; s++)
      maps[s] = '0;
    entry_before = model.selector_base[subtrie];
    stop = readback_flip - 1;

    // writes of 0 and 1 after the stop
    timed_copy(subtrie, target, maps, entry_before, readback_inject, -1, status);
    if (status[5:0] !== 6'h08)
      fail($sformatf("COMMAND_STATUS %h after a copy stopped at its read-back", status));
    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'hfff7);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0008, "COMMAND_STATUS written with bit 3 clear");
    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h0008);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0000, "COMMAND_STATUS written with bit 3 set");

    // writes at the stop's edge and one edge later
    timed_copy(subtrie, target, maps, entry_before, readback_inject, stop + 1, status);
    if (status[5:0] !== 6'h00)
      fail($sformatf("COMMAND_STATUS %h after a write of 1 to bit 3 one edge after the copy stopped", status));
    timed_copy(subtrie, target, maps, entry_before, readback_inject, stop, status);
    if (status[5:0] !== 6'h08)
      fail($sformatf("COMMAND_STATUS %h after a write of 1 to bit 3 on the edge at which the copy stopped", status));
    $display("writes of 1 to COMMAND_STATUS[3] taken %0d and %0d clk edges after MIG_COMMAND, on the stop's edge and the next (INJECT at %0d)",
             stop, stop + 1, readback_inject);

    // the next start clears bit 3, and the stop sets it again
    timed_copy(subtrie, target, maps, entry_before, -1, -1, status);
    if (status[5:0] !== 6'h10)
      fail($sformatf("COMMAND_STATUS %h after a copy that followed a stopped one", status));
    timed_copy(subtrie, target, maps, entry_before, readback_inject, -1, status);
    if (status[5:0] !== 6'h08)
      fail($sformatf("COMMAND_STATUS %h after a stopped copy that followed a flipped one", status));
  endtask

  // Two take edges a given distance apart can lie off the ring's grid at every clk period within 1%
  // (41 clk edges do), so clk's next low phase is stretched by less than a ring period to put the
  // take edge of a write of 1 to COMMAND_STATUS[3] on `clear_edge`, however far it is from INJECT's.
  task automatic place_clear(input longint clear_edge);
    realtime low;
    realtime restart;
    longint data_edge;
    int id;
    clk_stop = 1'b1;
    wait (clk_idle);
    low = clk_period_ns - clk_high_ns(clk_period_ns);
    data_edge = ring_cycle + 3;
    do begin
      data_edge++;
      restart = ring_edge_at(data_edge) - clk_period_ns / 2.0 - low - (clear_edge - 5 - cycle) * clk_period_ns;
    end while (restart < $realtime);
    #(restart - $realtime);
    clk_stop = 1'b0;
    ring_wait_edge(data_edge - 3);
    if (core_take_edge(data_edge) != clear_edge)
      fail($sformatf("bench: the COMMAND_STATUS write is taken at edge %0d, not %0d", core_take_edge(data_edge),
                     clear_edge));
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_COMMAND_STATUS, 16'h0008, id);
  endtask

  // one read-back copy, with INJECT and a write of 1 to COMMAND_STATUS[3] at the given clk edges
  // after MIG_COMMAND's take edge (-1 for none)
  task automatic timed_copy(input int subtrie, input int target, input logic [63:0] maps [MAX_STAGES],
                            input logic [33:0] entry_before, input longint inject_at, input longint clear_at,
                            output logic [15:0] status);
    longint ring_edge;
    longint take;
    longint offset;
    longint waited;
    int inject_gap;
    int order;
    int id;
    logic [15:0] inject;

    clear_error_counts(target);
    ring_drain();
    if (inject_at >= 0) begin
      plan_inject(target, inject_at, 1'b1, ring_edge, inject_gap, take, offset);
    end else begin
      @(negedge clk);
      ring_edge = ring_cycle + 2;
      take = core_take_edge(ring_edge + 3);
    end
    order = model.open_migration_change(subtrie, model.subtrie_owner[subtrie], target, maps, 1'b1);
    check_model();
    watch_ready();
    ring_wait_edge(ring_edge);
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_MIG_COMMAND, 16'(random_word()), id);
    if (inject_at >= 0) begin
      ring_push_idle(inject_gap);
      ring_push_frame(1 + target, 1'b1, REG_INJECT, {1'b0, 1'b1, 6'(random_range(32, 63)), 1'b0, 1'b1,
                                                    6'(random_range(0, 31))}, id);
    end
    if (clear_at >= 0) begin
      while (cycle <= take + inject_at)
        @(negedge clk);
      place_clear(take + clear_at);
    end
    ring_push_status(STATION_DISPATCHER);
    wait_command(STATUS_MIGRATION, 20000, waited);
    ready_watch = 1'b0;
    clk_period_ns = clk_nominal_ns;
    if (ready_falls.size() < 1 || ready_falls[0] - take != readback_lookup)
      fail("bench: the copy's selector read did not come where it came in the read-back case");
    if (inject_at < 0 && (ready_falls.size() < 2 || ready_falls[1] - take != readback_flip))
      fail("bench: the copy's flip did not come where it came in the read-back case");
    read_command_status(status);
    if (inject_at >= 0) begin
      core_read(1 + target, REG_INJECT, inject);
      if (inject[6] || inject[14])
        fail($sformatf("the copy's last write did not take INJECT (%h)", inject));
      model_uncorrectable[target]++;
    end
    check_error_counts(target, "after a timed read-back copy");
    model_reset_change(order);
    if (status[STATUS_FLIPPED])
      selector_write(subtrie, entry_before);
    clear_error_counts(target);
  endtask

  // reset sweep over a copy's end

  localparam int CHAIN_SHAPE = 98;
  localparam int CHAIN_OWNER = 0;
  localparam int CHAIN_TARGET = 2;
  localparam int CHAIN_OTHER = 3;

  int          chain_node [MAX_STAGES];
  int          chain_entry [MAX_STAGES];
  int          chain_subtrie = 0;
  int          chain_other = 0;
  logic [33:0] chain_selector = '0;
  logic [33:0] chain_flipped = '0;
  logic [63:0] chain_maps [MAX_STAGES];

  function automatic int chain_words_before(input int stage);
    int count;
    count = 0;
    for (int s = 0; s < stage; s++)
      count += 1 << stride(s);
    return count;
  endfunction

  // every entry matches with a hop of its own, and the other contents end each walk at once
  function automatic logic [56:0] chain_word(input bit other, input int stage, input int entry);
    bit child_valid;
    child_valid = !other && stage + 1 < STAGES && entry == chain_entry[stage];
    return make_node(child_valid, child_valid ? chain_node[stage + 1] : 0, 1'b1,
                     {other ? 12'h7c3 : 12'h3a5, 8'(chain_words_before(stage) + entry)}, 32, 23'h2b1e5);
  endfunction

  function automatic logic [31:0] chain_dest(input int stage, input int entry);
    int entries [MAX_STAGES];
    for (int s = 0; s < MAX_STAGES; s++)
      entries[s] = s < stage ? chain_entry[s] : (s == stage ? entry : -1);
    return {8'(chain_subtrie), sweep_bits(entries)};
  endfunction

  // the words of one image at the ring's pace; the owner's stage 0 words take a single error each,
  // so that CORRECTED_COUNT counts the keys that the owner served
  task automatic chain_write(input logic [3:0] mask, input bit other);
    int id;
    longint waited;
    logic [15:0] value;
    node_data(chain_word(other, 0, 0), 0, 0);
    ring_drain();
    for (int s = 0; s < STAGES; s++)
      for (int e = 0; e < (1 << stride(s)); e++) begin
        logic [56:0] data;
        logic [63:0] word;
        int address;
        data = chain_word(other, s, e);
        address = (chain_node[s] << stride(s)) + e;
        word = ecc_encode(data);
        if (!other && s == 0) begin
          int position;
          position = random_range(0, 63);
          ring_push_frame(1 + CHAIN_OWNER, 1'b1, REG_INJECT, {9'd0, 1'b1, 6'(position)}, id);
          word[position] = ~word[position];
        end
        ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_DATA0, data[15:0], id);
        ring_push_idle(HANDSHAKE_LIMIT - 1);
        ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_ADDRESS, {8'd0, 8'(address)}, id);
        ring_push_idle(HANDSHAKE_LIMIT - 1);
        ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, {8'd0, 1'b1, 3'(s), mask}, id);
        ring_push_idle(HANDSHAKE_LIMIT - 1);
        for (int p = 0; p < PIPELINES; p++)
          if (mask[p]) begin
            model.node_base[p][s][address] = word;
            model.node_known[p][s][address] = 1'b1;
          end
        register_cache[REG_NODE_DATA0] = data[15:0];
        register_cache[REG_NODE_ADDRESS] = {8'd0, 8'(address)};
        last_node_command = {8'd0, 1'b1, 3'(s), mask};
      end
    ring_drain();
    wait_command(STATUS_NODE, 200, waited);
    for (int station = 0; station <= 1 + CHAIN_OWNER; station++) begin
      ring_read(station, REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("station %0d STATUS is %h after the chain's node writes", station, value));
    end
  endtask

  // one key per marked entry, behind keys that keep the owner's launch queue the longer one
  task automatic chain_keys();
    logic [31:0] dests [$];
    for (int s = 0; s < STAGES; s++)
      for (int e = 0; e < (1 << stride(s)); e++)
        dests.push_back(chain_dest(s, e));
    for (int i = dests.size() - 1; i > 0; i--) begin
      int other;
      logic [31:0] swap;
      other = random_range(0, i);
      swap = dests[i];
      dests[i] = dests[other];
      dests[other] = swap;
    end
    repeat (6)
      script.push_back(solo_pair(CHAIN_OWNER));
    while (dests.size() > 1) begin
      script.push_back('{lanes: 2'b11, dest_0: dests.pop_front(), dest_1: dests.pop_front()});
      script.push_back(solo_pair(CHAIN_OWNER));
    end
    traffic_mode = TRAFFIC_SCRIPT;
  endtask

  // keys served by the target, from the owner's CORRECTED_COUNT
  task automatic chain_results(output int target_keys);
    int waited;
    logic [15:0] owner_reads;
    logic [15:0] target_reads;
    waited = 0;
    while (script.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000)
        fail("bench: the chain's keys were not taken");
    end
    drain_results(2000);
    core_read(1 + CHAIN_OWNER, REG_CORRECTED_COUNT, owner_reads);
    core_read(1 + CHAIN_TARGET, REG_CORRECTED_COUNT, target_reads);
    if (owner_reads > chain_words_before(STAGES) || target_reads != 0)
      fail($sformatf("CORRECTED_COUNT reads %0d at the owner and %0d at the target after %0d keys, each of which reads one single error at the owner alone",
                     owner_reads, target_reads, chain_words_before(STAGES)));
    target_keys = chain_words_before(STAGES) - int'(owner_reads);
  endtask

  task automatic chain_counts_cleared();
    clear_error_counts(CHAIN_OWNER);
    clear_error_counts(CHAIN_TARGET);
  endtask

  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // data registers at their reset values
  task automatic registers_after_reset();
    for (int a = REG_SEL_DATA0; a <= REG_SEL_DATA2; a++)
      register_known[a] = 1'b1;
    for (int a = REG_NODE_DATA0; a <= REG_NODE_ADDRESS; a++)
      register_known[a] = 1'b1;
    for (int a = REG_MIG_TARGET; a < REG_MIG_MAP + 4 * STAGES; a++)
      register_known[a] = a != REG_MIG_COMMAND;
    for (int a = 0; a < 256; a++)
      if (register_known[a])
        register_cache[a] = '0;
  endtask

  // other contents back into the target
  task automatic chain_restore(input bit flipped);
    int order;
    longint waited;
    logic [15:0] status;
    if (flipped)
      selector_write(chain_subtrie, chain_selector);
    migration_send(chain_other, CHAIN_TARGET, chain_maps, 1'b1, order);
    wait_command(STATUS_MIGRATION, 20000, waited);
    read_command_status(status);
    if (!status[STATUS_FLIPPED] || status[STATUS_STOPPED])
      fail($sformatf("COMMAND_STATUS after the copy of the other contents is %h", status));
    model.commit_change(order);
  endtask

  task automatic reset_sweep();
    int order;
    int offset;
    int first_offset;
    int stored_offset;
    int flip_offset;
    int offsets [$];
    bit flips [$];
    bit stores [$];
    int target_keys;
    int total_keys;
    int sent_keys;
    longint start;
    longint waited;
    logic [15:0] status;
    int last_address;

    table_settled = 1'b0;
    ready_mode = READY_ALWAYS;
    // the last stage's node is its last, so that the copy's walk ends with the last write
    for (int s = 0; s < STAGES; s++) begin
      int n;
      n = s + 1 < STAGES ? random_range(0, stage_nodes(s) - 1) : stage_nodes(s) - 1;
      while (model.slot_shape[s][n] >= 0 && s + 1 < STAGES)
        n = (n + 1) % stage_nodes(s);
      if (model.slot_shape[s][n] >= 0)
        fail("bench: the last node of the last stage is taken");
      model.slot_shape[s][n] = CHAIN_SHAPE;
      chain_node[s] = n;
      chain_entry[s] = random_range(0, (1 << stride(s)) - 1);
    end
    for (int s = 0; s < MAX_STAGES; s++)
      chain_maps[s] = '0;
    for (int s = 0; s < STAGES; s++)
      chain_maps[s][chain_node[s]] = 1'b1;
    last_address = (chain_node[STAGES - 1] << stride(STAGES - 1)) + (1 << stride(STAGES - 1)) - 1;

    chain_subtrie = pick_subtrie();
    model.subtrie_used[chain_subtrie] = 1'b1;
    model.subtrie_owner[chain_subtrie] = CHAIN_OWNER;
    chain_other = pick_subtrie();
    model.subtrie_used[chain_other] = 1'b1;
    model.subtrie_owner[chain_other] = CHAIN_OTHER;
    chain_selector = make_selector(CHAIN_OWNER, 1'b0, 0, 1'b1, chain_node[0], 20'h5d000, 12);
    chain_flipped = chain_selector;
    chain_flipped[4:2] = {2'(CHAIN_TARGET), 1'b1};
    chain_write(4'(1 << CHAIN_OWNER), 1'b0);
    chain_write(4'(1 << CHAIN_TARGET | 1 << CHAIN_OTHER), 1'b1);
    selector_write(chain_subtrie, chain_selector);
    selector_write(chain_other, make_selector(CHAIN_OTHER, 1'b0, 0, 1'b1, chain_node[0], 20'h5d001, 12));

    // calibration copy, timed by key_ready
    chain_counts_cleared();
    chain_keys();
    chain_results(target_keys);
    if (target_keys != 0)
      fail($sformatf("%0d keys of a subtrie without a replica went to another pipeline", target_keys));
    chain_counts_cleared();
    watch_ready();
    migration_send(chain_subtrie, CHAIN_TARGET, chain_maps, 1'b1, order);
    wait_ready_falls(2, 20000);
    start = ready_falls[0];
    first_offset = int'(ready_falls[1] - start) - 3 * STAGES - 8;
    wait_command(STATUS_MIGRATION, 20000, waited);
    ready_watch = 1'b0;
    read_command_status(status);
    if (!status[STATUS_FLIPPED] || status[STATUS_STOPPED])
      fail($sformatf("COMMAND_STATUS after the chain's copy is %h", status));
    model.commit_change(order);
    expect_selector(chain_subtrie, chain_flipped, "after the chain's copy");
    chain_keys();
    chain_results(target_keys);
    $display("reset sweep: the copy flipped %0d edges after its selector read, %0d of %0d keys went to the target",
             ready_falls[1] - start, target_keys, chain_words_before(STAGES));
    chain_restore(1'b1);

    // Which writes a reset spares depends on launch edges that no port shows, so the model takes
    // only what the specification fixes. A flipped entry means the whole copy was stored, and an
    // entry not flipped sends no key to the target, whose copy is then left unknown. The last
    // write's launch E is found afterwards from the first offset at which it is stored.
    offset = first_offset;
    stored_offset = -1;
    flip_offset = -1;
    total_keys = 0;
    sent_keys = 0;
    forever begin
      logic [33:0] entry;
      logic [15:0] word [3];
      longint ring_edge;
      int id;
      bit flipped;
      bit stored;

      ring_drain();
      watch_ready();
      migration_send(chain_subtrie, CHAIN_TARGET, chain_maps, 1'b1, order);
      wait_ready_falls(1, 2000);
      start = ready_falls[0];
      ready_watch = 1'b0;
      run_context = $sformatf("reset sweep: rst_n falls %0d edges after the copy's selector read", offset);
      core_reset_after(start + offset, 2);
      registers_after_reset();

      // first key transfer and ring access allowed
      chain_keys();
      start = cycle;
      while (!core_taken) begin
        wait_cycles(1);
        if (cycle - start > 20)
          fail("bench: the core reset's release was not taken");
      end
      ring_edge = ring_edge_from(core_take_time);
      ring_wait_edge(ring_edge);
      ring_push_frame(STATION_DISPATCHER, 1'b1, REG_SEL_COMMAND, {7'd0, 1'b0, 8'(chain_subtrie)}, id);
      ring_push_status(STATION_DISPATCHER);
      while (ring_queue.size() > 0)
        @(negedge ring_clk);
      if (ring_entry_edge[id] != ring_edge + 3)
        fail($sformatf("bench: the selector read's data word entered at ring edge %0d, not %0d", ring_entry_edge[id],
                       ring_edge + 3));
      last_selector_command = {7'd0, 1'b0, 8'(chain_subtrie)};
      wait_command(STATUS_SELECTOR, 200, waited);
      for (int i = 0; i < 3; i++)
        core_read(STATION_DISPATCHER, 8'(REG_SEL_DATA0 + i), word[i]);
      entry = {word[2][1:0], word[1], word[0]};
      flipped = entry === chain_flipped;
      if (!flipped && entry !== chain_selector)
        fail($sformatf("selector entry %h after a core reset %0d edges into the copy, neither %h nor the flipped %h",
                       entry, offset, chain_selector, chain_flipped));
      if (flipped)
        model.commit_change(order);
      else
        model_reset_change(order);
      // the two images differ in NODE_DATA1
      set_register(REG_NODE_ADDRESS, {8'd0, 8'(last_address)});
      command_write(REG_NODE_COMMAND, {8'd0, 1'b0, 3'(STAGES - 1), 4'(1 << CHAIN_TARGET)});
      wait_command(STATUS_NODE, 200, waited);
      core_read(STATION_DISPATCHER, REG_NODE_DATA1, word[0]);
      core_read(STATION_DISPATCHER, REG_NODE_FLAGS, word[1]);
      register_known[REG_NODE_DATA1] = 1'b0;
      stored = word[0] === 16'(chain_word(1'b0, STAGES - 1, (1 << stride(STAGES - 1)) - 1) >> 16) && word[1][1:0] === 2'b00;
      if (flipped && !stored)
        fail($sformatf("the target's last word reads NODE_DATA1 %h and NODE_FLAGS %b with the entry flipped after a core reset %0d edges into the copy",
                       word[0], word[1][1:0], offset));

      chain_results(target_keys);
      if (!flipped && target_keys != 0)
        fail($sformatf("%0d keys went to the target with the entry not flipped", target_keys));
      total_keys += target_keys;
      sent_keys += chain_words_before(STAGES);
      offsets.push_back(offset);
      flips.push_back(flipped);
      stores.push_back(stored);
      if (stored && stored_offset < 0)
        stored_offset = offset;
      if (flipped && flip_offset < 0)
        flip_offset = offset;
      run_context = "";

      // E to two edges past the end, which is two edges after the flip's write
      if (stored_offset >= 0 && flip_offset >= 0 && offset >= flip_offset + 5 &&
          offset >= stored_offset - 1 - 3 * (STAGES - 1) + 3 * STAGES + 9)
        break;
      if (offsets.size() > 3 * STAGES + 40)
        fail("bench: the reset sweep found no end to the copy");
      chain_restore(flipped);
      offset++;
    end

    // order of events
    begin
      int launch;
      launch = stored_offset - 1 - 3 * (STAGES - 1);
      if (first_offset > launch)
        fail($sformatf("bench: the reset sweep began %0d edges after the last write's launch", first_offset - launch));
      foreach (offsets[i]) begin
        if (i > 0 && (flips[i - 1] && !flips[i] || stores[i - 1] && !stores[i]))
          fail($sformatf("a core reset %0d edges into the copy left the entry flipped %0d and the last write stored %0d, one edge earlier %0d and %0d",
                         offsets[i], flips[i], stores[i], flips[i - 1], stores[i - 1]));
        if (flips[i] && offsets[i] <= launch + 3 * STAGES + 2)
          fail($sformatf("the entry was flipped by a core reset %0d edges after the last write's launch, before its read-back can have returned",
                         offsets[i] - launch));
      end
      if (!flips[flips.size() - 1])
        fail("the copy had not flipped the entry two edges past its end");
      if (total_keys == 0)
        fail("no key of the subtrie went to the target over the reset sweep");
      $display("reset sweep: %0d offsets from E%s to E%s; E is %0d edges after the copy's selector read, the flip is written at E%s and the copy ends at E%s; %0d of %0d keys went to the target",
               offsets.size(), signed_text(first_offset - launch), signed_text(offset - launch), launch,
               signed_text(flip_offset + 1 - launch), signed_text(flip_offset + 3 - launch), total_keys, sent_keys);
    end
  endtask

  // Core resets under lookups at full rate, with rst_n falling at phases spread over the clk
  // cycle. E1 takes the pair offered, which the reset loses, and the key port checks that no
  // later edge takes one.
  localparam int KEY_RESET_PHASES = 8;

  task automatic key_port_resets();
    longint dropped;
    traffic_mode = TRAFFIC_DISTINCT;
    ready_mode = READY_ALWAYS;
    for (int phase = 0; phase < KEY_RESET_PHASES; phase++) begin
      wait_ready_after_reset();
      wait_cycles(40);
      @(posedge clk);
      #(clk_period_ns * (phase + 0.5) / KEY_RESET_PHASES);
      if (key_ready !== 1'b1 || key_valid !== 2'b11)
        fail($sformatf("bench: key_ready %b and key_valid %b before rst_n falls, not a pair that E1 takes", key_ready,
                       key_valid));
      run_context = $sformatf("key port: rst_n fell %0d/%0d of a clk period after a rising edge", 2 * phase + 1,
                              2 * KEY_RESET_PHASES);
      dropped = keys_dropped;
      rst_n = 1'b0;
      #(clk_period_ns * (2 + phase % 3));
      rst_n = 1'b1;
      core_reset_taken();
      if (keys_dropped < dropped + 2)
        fail("bench: E1 took no key pair");
    end
    wait_ready_after_reset();
    wait_cycles(200);
    run_context = "";
  endtask

  task automatic test_core_reset();
    int moved;
    int mid;
    int flat;
    int quiet;
    int target;
    int order;
    logic [63:0] maps [MAX_STAGES];
    logic [15:0] status;
    logic [15:0] value;
    logic [33:0] selector_before;
    logic [31:0] count_before;
    logic [31:0] count_after;
    node_write_t poison_writes [$];
    int poison;
    int id;

    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    mid = shape_for(1, 4'b0001);
    target = 2;
    moved = add_subtrie(0, 1'b0, 0, mid, 1'b1);
    quiet = add_subtrie(3, 1'b0, 0, flat, 1'b0);
    for (int p = 0; p < PIPELINES; p++)
      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
    program_table(1'b1);
    poison = shape_for(0, 4'b0100);
    share_slots(mid, poison);
    model.build_shape(poison, poison_writes);
    foreach (poison_writes[i])
      node_write(4'b0100, int'(poison_writes[i].stage), int'(poison_writes[i].address), 0, poison_writes[i].data);

    // state that a core reset must keep or clear
    hit_read(quiet, count_before);
    core_write(STATION_DISPATCHER, REG_SAMPLE, 16'h0013);
    core_write(STATION_DISPATCHER, REG_MIG_TARGET, 16'h02ab);
    core_write(1, REG_INJECT, 16'h0a05);
    ring_write(2, REG_CORRECTED_COUNT, 16'h1111);
    ring_write(2, REG_CORRECTED_COUNT, 16'h2222);
    ring_drain();
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    ring_read(2, REG_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("two back-to-back core writes left station 2 STATUS at %h", value));
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'h001f, 16'h0013, "SAMPLE");

    // reset in mid-traffic
    traffic_mode = TRAFFIC_MIX;
    single_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_cycles(700);
    core_reset(5);
    wait_cycles(300);
    ring_read(STATION_DISPATCHER, REG_RDATA, value);
    if (value !== 16'h0013)
      fail($sformatf("RDATA changed by a core reset: %h", value));
    ring_read(2, REG_STATUS, value);
    if (value[1] !== 1'b1)
      fail("the overrun bit did not survive a core reset");
    ring_write(2, REG_STATUS, 16'h0002);
    ring_drain();
    ring_read(2, REG_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("writing 1 to the overrun bit left STATUS at %h", value));
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'hffff, 16'h0016, "SAMPLE after a core reset");
    expect_core(STATION_DISPATCHER, REG_MIG_TARGET, 16'hffff, 16'h0000, "MIG_TARGET after a core reset");
    expect_core(STATION_DISPATCHER, REG_SEL_DATA0, 16'hffff, 16'h0000, "SEL_DATA0 after a core reset");
    expect_core(STATION_DISPATCHER, REG_NODE_DATA1, 16'hffff, 16'h0000, "NODE_DATA1 after a core reset");
    expect_core(STATION_DISPATCHER, REG_NODE_ADDRESS, 16'hffff, 16'h0000, "NODE_ADDRESS after a core reset");
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0000, "COMMAND_STATUS after a core reset");
    expect_core(STATION_DISPATCHER, REG_SEL_COMMAND, 16'hffff, 16'h0000, "SEL_COMMAND after a core reset");
    expect_core(STATION_DISPATCHER, REG_HIT_ADDRESS, 16'hffff, 16'h0000, "HIT_ADDRESS after a core reset");
    expect_core(1, REG_INJECT, 16'h7f7f, 16'h0000, "INJECT after a core reset");
    for (int p = 0; p < PIPELINES; p++)
      check_error_counts(p, "after a core reset");

    // reset in mid-migration
    traffic_list.push_back(moved);
    traffic_list.push_back(moved);
    hot_subtrie = moved;
    traffic_mode = TRAFFIC_HOT;
    ready_mode = READY_ALWAYS;
    selector_before = model.selector_base[moved];
    model.shape_map(mid, maps);
    migration_send(moved, target, maps, 1'b1, order);
    read_command_status(status);
    if (!status[STATUS_MIGRATION])
      fail("the migration ended before the core reset, so the reset was not tested mid-migration");
    core_reset(4);
    model_reset_change(order);
    wait_cycles(200);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0000, "COMMAND_STATUS after a reset mid-migration");
    expect_selector(moved, selector_before, "after a core reset mid-migration");
    for (int s = 0; s < STAGES; s++)
      expect_core(STATION_DISPATCHER, 8'(REG_MIG_MAP + 4 * s), 16'hffff, 16'h0000, "MIG_MAP after a core reset");
    traffic_mode = TRAFFIC_MIX;
    wait_cycles(2000);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h003f, 16'h0000, "COMMAND_STATUS long after the reset");
    expect_selector(moved, selector_before, "long after a core reset mid-migration");

    // reset with every reorder entry and the egress taken and the pipelines busy
    ready_mode = READY_NEVER;
    wait_cycles(300);
    core_reset(3);
    ready_mode = READY_ALWAYS;
    wait_cycles(300);

    // reset during a ring handshake
    ring_drain();
    @(negedge ring_clk);
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_SAMPLE, 16'h0014, id);
    wait_ring_cycles(3);
    core_reset(4);
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    ring_read(STATION_DISPATCHER, REG_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("station 0 STATUS is %h after a core reset cancelled its handshake", value));
    ring_write(STATION_DISPATCHER, REG_STATUS, 16'h0002);
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'hffff, 16'h0016, "SAMPLE after a reset during its write");
    core_write(STATION_DISPATCHER, REG_SAMPLE, 16'h0015);
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'hffff, 16'h0015, "SAMPLE written after the reset");

    // a core write whose data word reaches its station while rst_n is low is cut short with
    // overrun, wherever rst_n rises in the clk cycle after that word. rst_n falls in the ring
    // cycle before, so that the station still starts the handshake.
    for (int i = 0; i < 10; i++) begin
      int station;
      logic [7:0] address;
      logic [15:0] mask;
      longint entry;
      station = i % (PIPELINES + 1);
      address = station == STATION_DISPATCHER ? REG_MIG_TARGET : REG_INJECT;
      mask = station == STATION_DISPATCHER ? 16'h03ff : 16'h7f7f;
      ring_drain();
      @(negedge ring_clk);
      ring_push_frame(station, 1'b1, address, 16'h0a01 + 16'(i), id);

      // the header enters at the second edge from here, and its data word reaches the station
      // one edge later for every station before it
      repeat (2) @(posedge ring_clk);
      #0.01;
      entry = ring_cycle + 1;
      #(RING_PERIOD_NS * (1 + station) - 3.7 - 0.01);
      rst_n = 1'b0;
      #(3.75 + 0.09 * i);
      clear_of_clk_edge();
      rst_n = 1'b1;
      core_reset_taken();
      if (ring_entry_edge[id] != entry)
        fail($sformatf("bench: the data word entered at ring cycle %0d, not %0d", ring_entry_edge[id], entry));
      wait_ring_cycles(RING_IGNORE);
      ring_read(station, REG_STATUS, value);
      if (value[1:0] !== 2'b10)
        fail($sformatf("station %0d STATUS is %h after a core reset around its write's data word", station, value));
      ring_write(station, REG_STATUS, 16'h0002);
      expect_core(station, address, mask, 16'h0000,
                  $sformatf("a write cancelled by a core reset that rose %0d ps after its data word", 50 + 90 * i));
    end

    key_port_resets();

    drain_results(3000);
    hit_read(quiet, count_after);
    if (count_after !== count_before)
      fail($sformatf("hit count of an idle subtrie changed from %0d to %0d over core resets", count_before,
                     count_after));
    expect_core(STATION_TOP, REG_RESULTS_LEFT, 16'hffff, 16'(transfers_since_reset), "RESULTS_LEFT");
    if (keys_dropped == 0)
      $display("no key was accepted after rst_n fell");

    reset_sweep();
  endtask

  // core-domain accesses at each ring edge around a core reset

  localparam int RESET_RING_CYCLES = 2;
  // from the last edge before rst_n falls to the 6th after it rises
  localparam int WINDOW_EDGES = RESET_RING_CYCLES + 7;

  localparam int WINDOW_READ = 0;
  localparam int WINDOW_WRITE = 1;
  localparam int WINDOW_STATUS = 2;

  // an access refused, or a STATUS read that found busy
  bit window_seen [3][STATIONS][WINDOW_EDGES];

  function automatic logic [7:0] window_address(input int station, input int op);
    if (op == WINDOW_STATUS)
      return REG_STATUS;
    if (station == STATION_DISPATCHER)
      return op == WINDOW_WRITE ? REG_MIG_TARGET : REG_SAMPLE;
    if (station == STATION_TOP)
      return REG_RESULTS_LEFT;
    return REG_INJECT;
  endfunction

  // the value of a window register after a core reset
  function automatic logic [15:0] window_reset_value(input int station, input int op);
    return station == STATION_DISPATCHER && op == WINDOW_READ ? 16'h0016 : 16'h0000;
  endfunction

  // the flip bits of INJECT stay clear, so that no node write is changed
  function automatic logic [15:0] window_write_value(input int station, input int round);
    if (station == STATION_DISPATCHER)
      return 16'h0100 | 16'(round + 1);
    return {2'b00, 6'(station), 2'b00, 6'(round + 1)};
  endfunction

  function automatic string window_edge_name(input int position);
    if (position <= RESET_RING_CYCLES)
      return $sformatf("fall+%0d", position);
    return $sformatf("rise+%0d", position - RESET_RING_CYCLES);
  endfunction

  // rst_n falls 1.5 ns after ring edge fall and rises RESET_RING_CYCLES later, and station s
  // takes its access at edge fall + round - s
  task automatic reset_access_round(input int op, input int round);
    int access_id [STATIONS];
    int status_id [STATIONS];
    int rdata_id [STATIONS];
    bit offered [STATIONS];
    logic [15:0] status [STATIONS];
    logic [15:0] value;
    int other_id;
    longint last_access;
    longint fall;
    longint take;
    bit on_edge;

    // markers in RDATA, which only a read that completes replaces
    ring_drain();
    if (op == WINDOW_READ)
      for (int station = 0; station < STATIONS; station++)
        ring_write_now(station, REG_RDATA, 16'hc0de ^ 16'(station));
    ring_drain();

    // one idle word, then a frame or two idle words for each station from 5 down to 0, so that
    // station s takes its data word at edge last_access - s
    @(negedge ring_clk);
    last_access = ring_cycle + 2 + 2 * STATIONS;
    ring_push_idle(1);
    for (int station = STATIONS - 1; station >= 0; station--) begin
      offered[station] = round - station >= 0 && round - station < WINDOW_EDGES;
      if (offered[station])
        ring_push_frame(station, op == WINDOW_WRITE, window_address(station, op),
                        op == WINDOW_WRITE ? window_write_value(station, round) : 16'(random_word()),
                        access_id[station]);
      else
        ring_push_idle(2);
    end
    fall = last_access - round;
    #((fall - ring_cycle) * RING_PERIOD_NS - 0.5);
    rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD_NS);
    clear_of_clk_edge();
    rst_n = 1'b1;
    core_reset_taken();
    ring_drain();
    while (ring_cycle < last_access + HANDSHAKE_LIMIT + 2)
      @(negedge ring_clk);
    if (core_edges != TAKE_EDGES)
      fail("bench: the partitions had not taken the release");
    take = ring_edge_before(core_take_time, on_edge);
    for (int station = 0; station < STATIONS; station++)
      if (offered[station] && ring_entry_edge[access_id[station]] + station != fall + round - station)
        fail($sformatf("bench: station %0d took its access at fall+%0d, not fall+%0d", station,
                       ring_entry_edge[access_id[station]] + station - fall, round - station));

    // STATUS, then overrun cleared
    for (int station = 0; station < STATIONS; station++)
      ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), status_id[station]);
    for (int station = 0; station < STATIONS; station++)
      ring_push_frame(station, 1'b1, REG_STATUS, 16'h0002, other_id);
    for (int station = 0; station < STATIONS; station++)
      ring_wait_capture(status_id[station], status[station]);

    // what each write left in its register, and what each read left in RDATA
    if (op == WINDOW_WRITE) begin
      for (int station = 0; station < STATION_TOP; station++)
        ring_push_frame(station, 1'b0, window_address(station, WINDOW_WRITE), 16'(random_word()), other_id);
      ring_push_idle(HANDSHAKE_LIMIT);
      for (int station = 0; station < STATIONS; station++)
        ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), other_id);
    end
    for (int station = 0; station < STATIONS; station++)
      ring_push_frame(station, 1'b0, REG_RDATA, 16'(random_word()), rdata_id[station]);

    for (int station = 0; station < STATIONS; station++) begin
      int position;
      logic [15:0] expected;
      logic [15:0] mask;
      string what;
      position = round - station;
      what = $sformatf("%s at station %0d, %s", op == WINDOW_WRITE ? "a write" : "a read", station,
                       window_edge_name(position));
      ring_wait_capture(rdata_id[station], value);
      if (!offered[station] || op == WINDOW_STATUS) begin
        if (status[station][1:0] !== 2'b00)
          fail($sformatf("station %0d STATUS is %h after no core-domain access", station, status[station]));
        if (offered[station]) begin
          ring_wait_capture(access_id[station], value);
          window_seen[op][station][position] = value[0];
        end
        continue;
      end
      if (status[station][0] !== 1'b0)
        fail($sformatf("%s: STATUS %h still busy", what, status[station]));
      window_seen[op][station][position] = status[station][1];
      if (op == WINDOW_WRITE) begin
        if (station == STATION_TOP)
          continue;
        mask = station == STATION_DISPATCHER ? 16'h03ff : 16'h3f3f;
        expected = status[station][1] ? window_reset_value(station, op) : window_write_value(station, round);
      end else begin
        mask = 16'hffff;
        expected = status[station][1] ? 16'hc0de ^ 16'(station) : window_reset_value(station, op);
      end
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: STATUS %h, but %s reads %h, expected %h", what, status[station],
                       op == WINDOW_WRITE ? "the register" : "RDATA", value & mask, expected & mask));
      if (station_model.outcome(station, fall + position) == OUTCOME_TAKEN && status[station][1])
        fail($sformatf("%s was refused where the model has it taken", what));
      if (station_model.outcome(station, fall + position) == OUTCOME_REFUSED && !status[station][1])
        fail($sformatf("%s was taken where the model has it refused", what));

      // the engine's reset section: from one ring edge after the fall to the third after C
      // refused, from the fourth after C taken
      if (position >= 1) begin
        if (take_rule(fall + position, take, on_edge) == OUTCOME_TAKEN && status[station][1])
          fail($sformatf("%s was refused at the %0dth ring edge after C", what, fall + position - take));
        if (take_rule(fall + position, take, on_edge) == OUTCOME_REFUSED && !status[station][1])
          fail($sformatf("%s was taken at ring edge %0d after C", what, fall + position - take));
      end
    end
  endtask

  // What the engine's reset section leaves open for a core-domain access whose data word a
  // station takes at ring edge at_edge, where C falls in the ring cycle of edge take_edge:
  // refused to the third rising edge of ring_clk after C, taken from the fourth. Where C is on
  // an edge of ring_clk, the third edge may go either way.
  function automatic int take_rule(input longint at_edge, input longint take_edge, input bit on_edge);
    if (at_edge >= take_edge + 4)
      return OUTCOME_TAKEN;
    if (at_edge <= take_edge + 2 || (at_edge == take_edge + 3 && !on_edge))
      return OUTCOME_REFUSED;
    return OUTCOME_EITHER;
  endfunction

  // Core-domain accesses at every ring edge after a reset released while clk runs slower than
  // ring_clk (10 ns and 20 ns, as a reference clock before the core PLL locks), or while clk
  // stops after the edge at which the reset's synchronizer output rises (its second after the
  // release), or after the first, and runs again at its own period STOP_RING_CYCLES after the
  // release's ring cycle. Each case comes once with rst_n alone and once with
  // ring_rst_n alone. The port rises in ring cycle rise, at a phase swept across the ring
  // cycle, and round r accesses station s at ring edge rise + 1 + r - s, a write in even rounds
  // and a read in odd ones. The rounds go on until every station has been accessed at each
  // edge up to the fourth after the last core side takes the release (C, counted by the bench
  // from clk's edges), and past the ring's quiet time after a ring reset.

  localparam int SLOW_PHASES = 4;
  localparam int STOP_PHASES = 1;
  localparam int STOP_RING_CYCLES = 20;

  real         run_period_ns = 0.943;
  bit          case_ring = 1'b0;
  bit          case_stop = 1'b0;
  int          case_stop_edges = 0;
  real         case_period = 0.943;
  int          case_phase = 0;
  int          case_phases = 1;
  int          case_last = -1;
  longint      case_take = -1;
  bit          case_on_edge = 1'b0;
  realtime     case_take_delay = 0.0;
  logic [15:0] case_value [2][STATIONS];
  int          case_first [STATIONS];
  int          case_refused = 0;
  int          case_taken = 0;
  int          case_dropped = 0;
  int          release_cases = 0;
  int          release_accesses = 0;

  function automatic string release_name();
    string reset_name;
    string clock;
    reset_name = "core";
    if (case_ring)
      reset_name = "ring";
    clock = $sformatf("at %.0f ns", case_period);
    if (case_stop)
      clock = $sformatf("stopped after its %0d%s edge", case_stop_edges, case_stop_edges == 1 ? "st" : "nd");
    return $sformatf("%s reset, clk %s, phase %0d", reset_name, clock, case_phase);
  endfunction

  // what a window register or RDATA holds after an access that had no effect, and after one
  // that was taken
  function automatic logic [15:0] release_kept(input int station, input int op);
    if (op == WINDOW_WRITE)
      return case_ring ? case_value[WINDOW_WRITE][station] : window_reset_value(station, op);
    return case_ring ? 16'h0000 : 16'hc0de ^ 16'(station);
  endfunction

  function automatic logic [15:0] release_taken(input int station, input int op, input int round);
    if (op == WINDOW_WRITE)
      return window_write_value(station, round);
    return case_ring ? case_value[WINDOW_READ][station] : window_reset_value(station, op);
  endfunction

  // ring edges that cover a time, and a number of clk periods at the present period
  function automatic int ring_cycles_for_period(input real time_ns);
    return int'($ceil(time_ns / RING_PERIOD_NS));
  endfunction

  function automatic int ring_cycles_for_clk(input int count);
    return ring_cycles_for_period(count * clk_period_ns);
  endfunction

  task automatic release_round(input int round);
    int access_id [STATIONS];
    int status_id [STATIONS];
    int rdata_id [STATIONS];
    bit offered [STATIONS];
    logic [15:0] status [STATIONS];
    logic [15:0] value;
    int other_id;
    int op;
    string op_name;
    longint rise;
    longint last_access;
    longint take;
    longint settled;
    bit on_edge;
    realtime release_time;
    realtime take_time;
    realtime first_edge;
    realtime low;
    real period;

    op = round % 2 == 0 ? WINDOW_WRITE : WINDOW_READ;
    op_name = "read";
    if (op == WINDOW_WRITE)
      op_name = "write";

    // markers in RDATA, which only a read that completes replaces; a ring reset clears it
    ring_drain();
    if (op == WINDOW_READ && !case_ring) begin
      for (int station = 0; station < STATIONS; station++)
        ring_write_now(station, REG_RDATA, 16'hc0de ^ 16'(station));
      ring_drain();
    end

    @(negedge ring_clk);
    period = case_stop ? run_period_ns : case_period;
    low = period - clk_high_ns(period);
    rise = ring_cycle + (ring_cycles_for_period(4 * period) + 4 > 14 ? ring_cycles_for_period(4 * period) + 4 : 14);
    last_access = rise + 1 + round;
    run_context = $sformatf("%s, round %0d: station s takes its %s at rise+%0d-s, rise is ring cycle %0d",
                            release_name(), round, op_name, 1 + round, rise);
    ring_push_idle(int'(last_access - ring_cycle - 1 - 2 * STATIONS));
    for (int station = STATIONS - 1; station >= 0; station--) begin
      int position;
      position = 1 + round - station;
      offered[station] = position >= 1 && (case_last < 0 || position <= case_last);
      if (offered[station])
        ring_push_frame(station, op == WINDOW_WRITE, window_address(station, op),
                        op == WINDOW_WRITE ? window_write_value(station, round) : 16'(random_word()),
                        access_id[station]);
      else
        ring_push_idle(2);
    end

    // the reset, released (phase + 1/2) / phases of a ring cycle after edge rise, with clk
    // realigned so that its first rising edge after the release comes (2 * phase + 1) / (2 *
    // phases) of a period after it, three periods after the first edge in reset
    if (case_ring)
      ring_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    release_time = ring_edge_time + (rise - ring_cycle) * RING_PERIOD_NS +
                   RING_PERIOD_NS * (case_phase + 0.5) / case_phases;
    first_edge = release_time + period * (2 * case_phase + 1) / (2.0 * case_phases) - 3 * period;
    clk_stop = 1'b1;
    wait (clk_idle);
    clk_period_ns = period;
    if (first_edge - low < $realtime)
      fail("bench: no time to realign clk before the release");
    #(first_edge - low - $realtime);
    clk_stop = 1'b0;
    #(release_time - $realtime);
    clear_of_clk_edge();
    if ($realtime != release_time)
      fail("bench: the release is on an edge of clk");
    if (case_ring) begin
      ring_rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      core_reset_taken();
    end

    // clk stops after the edge at which the synchronizer's output rises (its 2nd), or the one
    // before, and its next edge comes STOP_RING_CYCLES after rise
    if (case_stop) begin
      realtime restart;
      wait ((case_ring ? ring_core_edges : core_edges) == case_stop_edges);
      clk_stop = 1'b1;
      wait (clk_idle);
      if ((case_ring ? ring_core_edges : core_edges) != case_stop_edges)
        fail("bench: clk did not stop where the case stops it");
      restart = ring_edge_time + (rise + STOP_RING_CYCLES - ring_cycle) * RING_PERIOD_NS +
                RING_PERIOD_NS * (case_phase + 0.25) / case_phases - low;
      if (restart < $realtime)
        fail("bench: clk stopped too late to restart it on time");
      #(restart - $realtime);
      clk_stop = 1'b0;
    end

    // C, the same in every round of a case
    wait ((case_ring ? ring_core_edges : core_edges) == TAKE_EDGES);
    take_time = case_ring ? ring_core_take_time : core_take_time;
    take = ring_edge_before(take_time, on_edge);
    if (case_last < 0) begin
      case_take = take - rise;
      case_on_edge = on_edge;
      case_take_delay = take_time - release_time;
      case_last = int'(case_take) + 4;
      if (case_ring && case_last < RING_IGNORE + 2 + STATIONS)
        case_last = RING_IGNORE + 2 + STATIONS;
    end else if (take - rise != case_take || on_edge != case_on_edge) begin
      fail($sformatf("bench: C came in ring cycle rise+%0d, not rise+%0d as in the first round", take - rise,
                     case_take));
    end

    // every handshake ends: the ring's limit, and a few clk cycles at the case's period
    settled = (take > last_access ? take : last_access) + HANDSHAKE_LIMIT + 2 + ring_cycles_for_clk(6);
    while (ring_cycle < settled)
      @(negedge ring_clk);

    // STATUS, then overrun cleared
    for (int station = 0; station < STATIONS; station++)
      ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), status_id[station]);
    for (int station = 0; station < STATIONS; station++)
      ring_push_frame(station, 1'b1, REG_STATUS, 16'h0002, other_id);
    for (int station = 0; station < STATIONS; station++)
      ring_wait_capture(status_id[station], status[station]);

    // what each write left in its register, and what each read left in RDATA
    if (op == WINDOW_WRITE) begin
      for (int station = 0; station < STATION_TOP; station++)
        ring_push_frame(station, 1'b0, window_address(station, WINDOW_WRITE), 16'(random_word()), other_id);
      ring_push_idle(HANDSHAKE_LIMIT + ring_cycles_for_clk(6));
    end
    for (int station = 0; station < STATIONS; station++)
      ring_push_frame(station, 1'b0, REG_RDATA, 16'(random_word()), rdata_id[station]);

    for (int station = 0; station < STATIONS; station++) begin
      int position;
      int outcome;
      bit dropped;
      bit refused;
      bit taken;
      logic [15:0] mask;
      logic [15:0] expected;
      string what;
      string result;
      string place;
      position = 1 + round - station;
      ring_wait_capture(rdata_id[station], value);
      if (!offered[station]) begin
        if (status[station][1:0] !== 2'b00)
          fail($sformatf("station %0d STATUS is %h after no core-domain access", station, status[station]));
        continue;
      end
      what = $sformatf("a %s at station %0d, rise+%0d", op_name, station, position);

      // a frame whose header enters in the ring's quiet time after its reset is dropped
      dropped = case_ring && rise + position - station - 1 < ring_rise_edge + RING_IGNORE;
      if (!dropped && ring_entry_edge[access_id[station]] + station != rise + position)
        fail($sformatf("bench: station %0d took its access at rise+%0d, not rise+%0d", station,
                       ring_entry_edge[access_id[station]] + station - rise, position));
      if (status[station][0] !== 1'b0)
        fail($sformatf("%s was never answered: STATUS reads %h at ring cycle rise+%0d, %0d ring cycles after C",
                       what, status[station], ring_entry_edge[status_id[station]] + station - rise,
                       ring_entry_edge[status_id[station]] + station - take));
      refused = status[station][1];
      taken = !dropped && !refused;
      place = "RDATA";
      if (op == WINDOW_WRITE)
        place = "the register";
      result = "taken";
      if (dropped)
        result = "dropped";
      else if (refused)
        result = "refused";

      // its effect, where the register or RDATA can show one
      mask = op == WINDOW_READ ? 16'hffff : station == STATION_DISPATCHER ? 16'h03ff : 16'h3f3f;
      expected = taken ? release_taken(station, op, round) : release_kept(station, op);
      if ((op == WINDOW_READ || station != STATION_TOP) && (value & mask) !== (expected & mask))
        fail($sformatf("%s was %s: STATUS %h, but %s reads %h, expected %h", what, result, status[station],
                       place, value & mask, expected & mask));
      if (dropped && refused)
        fail($sformatf("%s in the ring's quiet time set overrun: STATUS %h", what, status[station]));
      if (case_ring && !dropped && refused)
        fail($sformatf("%s was refused after a ring reset alone: STATUS %h", what, status[station]));

      // the engine's reset section: refused to the third ring edge after C, taken from the fourth
      if (!case_ring) begin
        outcome = take_rule(rise + position, take, on_edge);
        if (outcome == OUTCOME_TAKEN && !taken)
          fail($sformatf("%s was refused, with C in ring cycle rise+%0d", what, take - rise));
        if (outcome == OUTCOME_REFUSED && taken)
          fail($sformatf("%s was taken, with C in ring cycle rise+%0d", what, take - rise));
      end

      // and the station model
      outcome = station_model.outcome(station, rise + position);
      if (outcome == OUTCOME_TAKEN && !taken)
        fail($sformatf("%s was %s where the model has it taken", what, result));
      if (outcome == OUTCOME_REFUSED && !refused)
        fail($sformatf("%s was %s where the model has it refused", what, result));
      if (outcome < 0 && !dropped)
        fail($sformatf("%s reached a station that the model has in the ring's quiet time", what));

      if (taken && case_first[station] < 0)
        case_first[station] = position;
      if (op == WINDOW_WRITE && station != STATION_TOP)
        for (int other = 0; other < 2; other++)
          if (window_address(station, other) == window_address(station, WINDOW_WRITE))
            case_value[other][station] = value;
      case_dropped += dropped;
      case_refused += refused;
      case_taken += taken;
      release_accesses++;
    end
    run_context = "";
  endtask

  // one reset, clock and phase
  task automatic release_case(input bit ring, input int stop_edges, input real period, input int phase);
    logic [15:0] value;
    string first;
    string where;
    case_ring = ring;
    case_stop = stop_edges > 0;
    case_stop_edges = stop_edges;
    case_period = period;
    case_phase = phase;
    case_phases = case_stop ? STOP_PHASES : SLOW_PHASES;
    case_last = -1;
    case_take = -1;
    case_refused = 0;
    case_taken = 0;
    case_dropped = 0;
    for (int station = 0; station < STATIONS; station++) begin
      case_first[station] = -1;
      if (ring)
        for (int op = 0; op < 2; op++)
          core_read(station, window_address(station, op), case_value[op][station]);
    end
    for (int round = 0; case_last < 0 || 1 + round - (STATIONS - 1) <= case_last; round++)
      release_round(round);

    // each station took an access, then free, and a write reads back at the run's clock
    clk_period_ns = run_period_ns;
    first = "";
    for (int station = 0; station < STATIONS; station++) begin
      logic [7:0] address;
      logic [15:0] written;
      if (case_first[station] < 0)
        fail($sformatf("%s: station %0d took no access up to rise+%0d", release_name(), station, case_last));
      first = {first, $sformatf(" %0d", case_first[station])};
      ring_read(station, REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("%s: station %0d STATUS is %h after the case", release_name(), station, value));
      address = window_address(station, WINDOW_WRITE);
      if (station == STATION_TOP) begin
        core_read(station, address, value);
        continue;
      end
      written = window_write_value(station, 40 + release_cases % 20);
      core_write(station, address, written);
      expect_core(station, address, station == STATION_DISPATCHER ? 16'h03ff : 16'h3f3f, written,
                  $sformatf("%s: a write after the case", release_name()));
    end
    where = "in";
    if (case_on_edge)
      where = "on the edge of";
    $display("release %s: C %.3f ns after the release, %s ring cycle rise+%0d; first taken at rise+(%s); %0d taken, %0d refused, %0d dropped",
             release_name(), case_take_delay, where, case_take, first.substr(1, first.len() - 1),
             case_taken, case_refused, case_dropped);
    release_cases++;
  endtask

  // lookups first, so that RESULTS_LEFT holds a value that a ring reset leaves
  task automatic release_traffic();
    int flat;
    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    for (int p = 0; p < PIPELINES; p++)
      void'(add_subtrie(p, 1'b0, 0, flat, 1'b1));
    program_table(1'b1);
    traffic_mode = TRAFFIC_DISTINCT;
    wait_cycles(200);
    drain_results(2000);
    traffic_mode = TRAFFIC_IDLE;
    if (16'(transfers_since_reset) == 16'h0000)
      fail("bench: no result transfer before the ring resets");
  endtask

  task automatic test_release_cases();
    real periods [2];
    periods[0] = 10.0;
    periods[1] = 20.0;
    run_period_ns = clk_period_ns;
    release_traffic();
    for (int ring = 1; ring >= 0; ring--) begin
      for (int p = 0; p < 2; p++)
        for (int phase = 0; phase < SLOW_PHASES; phase++)
          release_case(ring, 0, periods[p], phase);
      for (int stop_edges = TAKE_EDGES - 1; stop_edges >= TAKE_EDGES - 2; stop_edges--)
        for (int phase = 0; phase < STOP_PHASES; phase++)
          release_case(ring, stop_edges, run_period_ns, phase);
    end
    $display("%0d release cases, %0d accesses", release_cases, release_accesses);
  endtask

  // Held access across resets, with clk at 10 ns and 20 ns. The data word of a NODE_COMMAND write
  // (stage 5, pipeline 0) is taken at ring edge D, the core side samples the request at c1, the
  // first clk edge after D, and the core takes the write at c4. A ring or core reset falls between
  // the ring edge before D and c4, once for each place of its first clk edge and its second ring
  // edge among c1 to c4, so that the second ring edge comes before, between and after them. A ring
  // reset that falls after c2 holds the core side from c4 on, too late to stop the write, which
  // must then stand whole. An earlier ring reset cancels it, and a core reset loses it with the
  // core registers and sets overrun.
  localparam int HELD_STAGE = 5;
  localparam int HELD_SHAPE = 98;

  int          held_address = 0;
  logic [56:0] held_word = '0;
  int          held_cases = 0;
  int          held_taken = 0;

  function automatic logic [15:0] held_command(input bit write);
    return {8'd0, write, 3'(HELD_STAGE), 4'b0001};
  endfunction

  // the word at the held address of pipeline 0, through a node read
  task automatic held_read(output logic [56:0] data, output logic [1:0] flags);
    longint waited;
    logic [15:0] word [4];
    logic [15:0] flag_word;
    wait_command(STATUS_NODE, 2000, waited);
    set_register(REG_NODE_ADDRESS, {8'd0, 8'(held_address)});
    command_write(REG_NODE_COMMAND, held_command(1'b0));
    wait_command(STATUS_NODE, 2000, waited);
    for (int i = 0; i < 4; i++) begin
      core_read(STATION_DISPATCHER, 8'(REG_NODE_DATA0 + i), word[i]);
      register_cache[REG_NODE_DATA0 + i] = word[i];
    end
    core_read(STATION_DISPATCHER, REG_NODE_FLAGS, flag_word);
    data = {word[3][8:0], word[2], word[1], word[0]};
    flags = flag_word[1:0];
  endtask

  // time from a ring edge to the next rising edge of clk, at the present period
  function automatic real held_phase(input longint ring_edge);
    realtime at;
    at = ring_edge_at(ring_edge);
    return clk_last_rise + clk_period_ns * ($floor((at - clk_last_rise) / clk_period_ns + 1.0e-6) + 1.0) - at;
  endfunction

  // clk restarted at a period, rising 1 ns after a ring edge, so that with an even number of ns
  // no clk edge comes within 1 ns of a ring edge
  task automatic held_clock(input real period);
    realtime low;
    realtime rise;
    clk_stop = 1'b1;
    wait (clk_idle);
    clk_period_ns = period;
    low = period - clk_high_ns(period);
    rise = ring_edge_at(ring_edge_from($realtime + low)) + 1.0;
    #(rise - low - $realtime);
    clk_stop = 1'b0;
    @(posedge clk);
    handshake_wait = HANDSHAKE_LIMIT + ring_cycles_for_clk(8);
    station_model.handshake_limit = handshake_wait;
  endtask

  // one reset, falling offset ns after D, where c1 comes phase ns after D
  task automatic held_case(input bit ring, input real phase, input real offset);
    logic [56:0] word;
    logic [56:0] data;
    logic [1:0] flags;
    logic [15:0] value;
    longint push;
    longint d_edges;
    longint late;
    realtime fall;
    bit taken;
    int id;
    string what;

    // a new word in each of the four data registers
    word = {random_word(), random_word()};
    for (int i = 0; i < 4; i++)
      if (word[16 * i +: 9] == held_word[16 * i +: 9])
        word[16 * i] = !word[16 * i];
    node_data(word, 0, held_address);

    push = ring_cycle + 2;
    while (held_phase(push + 3) < phase - 0.01 || held_phase(push + 3) > phase + 0.01) begin
      push++;
      if (push > ring_cycle + 40) begin
        fail("bench: no ring edge gives c1 its phase");
        break;
      end
    end
    ring_wait_edge(push);
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_NODE_COMMAND, held_command(1'b1), id);
    fall = ring_edge_at(push + 3) + offset;
    d_edges = clk_edges_by(ring_edge_at(push + 3));
    #(fall - $realtime);
    late = cycle - d_edges;
    what = $sformatf("%s reset at clk %.0f ns, falling at D%s%.1f ns, ", ring ? "ring" : "core", clk_period_ns,
                     offset < 0.0 ? "-" : "+", offset < 0.0 ? -offset : offset);
    what = {what, late == 0 ? "before c1" : $sformatf("after c%0d", late)};
    run_context = {"held access: ", what};

    // from c2 on the core side takes the request up to c4, its second edge after the fall
    if (ring) begin
      ring_rst_n = 1'b0;
      #(3 * RING_PERIOD_NS);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(negedge ring_clk);
      while (ring_cycle <= ring_rise_edge + RING_IGNORE || ring_core_edges < TAKE_EDGES)
        @(negedge ring_clk);
    end else begin
      rst_n = 1'b0;
      #(3 * clk_period_ns);
      rst_n = 1'b1;
      core_reset_taken();
      wait (core_taken);
      wait_ring_cycles(6);
    end
    taken = ring && late >= 2;
    if (offset > 0.0 && ring_entry_edge[id] != push + 3)
      fail($sformatf("bench: the data word of NODE_COMMAND entered at ring edge %0d, not %0d", ring_entry_edge[id],
                     push + 3));

    // the ring side ends the handshake, with overrun after a core reset
    ring_read(STATION_DISPATCHER, REG_STATUS, value);
    if (value[1:0] !== {!ring, 1'b0})
      fail($sformatf("%s: station 0 STATUS reads %h", what, value));
    if (value[1])
      ring_write(STATION_DISPATCHER, REG_STATUS, 16'h0002);

    held_read(data, flags);
    if (flags !== 2'b00 || (data !== held_word && data !== word))
      fail($sformatf("%s: the word reads %h with NODE_FLAGS %b, neither the old %h nor the written %h", what, data,
                     flags, held_word, word));
    else if (taken && data !== word)
      fail($sformatf("%s: the core took NODE_COMMAND at c4, before its side was held, but the word reads the old %h, not %h",
                     what, data, word));
    else if (!taken && data !== held_word)
      fail($sformatf("%s: the word reads the written %h, not the old %h, after a write that the reset cancelled",
                     what, data, held_word));
    if (flags === 2'b00 && (data === held_word || data === word))
      held_word = data;
    held_cases++;
    held_taken += taken;
    run_context = "";
  endtask

  // The fall is placed in the middle of a gap between ring and clk edges. Gaps with the same
  // count of c edges before the fall and before its second ring edge give the same case, so only
  // the first of them is taken.
  task automatic held_group(input bit ring, input real period);
    realtime events [$];
    real phase;
    real best;
    longint ring_edge;
    int clk_edge;
    int cases;
    int taken;
    int place;
    int last_place;
    held_clock(period);

    // c1 at about 0.3 of a period after D for a ring reset and 0.7 for a core reset
    phase = 0.0;
    best = period;
    for (longint n = ring_cycle + 5; n < ring_cycle + 25; n++) begin
      real distance;
      distance = held_phase(n) - period * (ring ? 0.3 : 0.7);
      if (distance < 0.0)
        distance = -distance;
      if (distance < best) begin
        best = distance;
        phase = held_phase(n);
      end
    end

    ring_edge = -1;
    clk_edge = 0;
    while (clk_edge < 4) begin
      realtime ring_time;
      realtime clk_time;
      ring_time = RING_PERIOD_NS * ring_edge;
      clk_time = phase + period * clk_edge;
      if (ring_time < clk_time) begin
        events.push_back(ring_time);
        ring_edge++;
      end else begin
        events.push_back(clk_time);
        clk_edge++;
      end
    end
    cases = held_cases;
    taken = held_taken;
    last_place = -1;
    for (int i = 0; i + 1 < events.size(); i++) begin
      realtime fall;
      realtime second;
      fall = (events[i] + events[i + 1]) / 2.0;
      second = RING_PERIOD_NS * ($ceil(fall / RING_PERIOD_NS) + 1.0);
      place = fall < 0.0 ? 0 : 1;
      for (int c = 0; c < 4; c++)
        place += 10 * (phase + period * c < fall) + 100 * (phase + period * c < second);
      if (place != last_place)
        held_case(ring, phase, fall);
      last_place = place;
    end
    $display("held access, %s reset, clk at %.0f ns: c1 at D+%.1f ns, %0d falls, the write stood after %0d",
             ring ? "ring" : "core", period, phase, held_cases - cases, held_taken - taken);
  endtask

  task automatic test_held_access();
    real period;
    real periods [2];
    int node;
    longint waited;
    logic [56:0] data;
    logic [1:0] flags;

    // a word of a stage-5 node that no trie of pipeline 0 uses
    node = 0;
    while (node + 1 < stage_nodes(HELD_STAGE) && model.slot_shape[HELD_STAGE][node] >= 0)
      node++;
    if (model.slot_shape[HELD_STAGE][node] >= 0)
      fail("bench: every node of stage 5 is taken");
    model.slot_shape[HELD_STAGE][node] = HELD_SHAPE;
    held_address = (node << stride(HELD_STAGE)) + random_range(0, (1 << stride(HELD_STAGE)) - 1);
    held_word = {random_word(), random_word()};
    node_data(held_word, 0, held_address);
    command_write(REG_NODE_COMMAND, held_command(1'b1));
    wait_command(STATUS_NODE, 2000, waited);
    held_read(data, flags);
    if (data !== held_word || flags !== 2'b00)
      fail($sformatf("held access: the first word reads %h with NODE_FLAGS %b, not %h", data, flags, held_word));

    period = clk_period_ns;
    periods[0] = 10.0;
    periods[1] = 20.0;
    for (int ring = 1; ring >= 0; ring--)
      for (int p = 0; p < 2; p++)
        held_group(ring, periods[p]);
    clk_period_ns = period;
    handshake_wait = HANDSHAKE_LIMIT;
    station_model.handshake_limit = HANDSHAKE_LIMIT;
    forget_registers();
    wait_cycles(4);
    $display("held access: %0d resets, the write stood after %0d", held_cases, held_taken);
  endtask

  task automatic test_reset_access();
    string kind [3];
    kind[WINDOW_READ] = "read refused";
    kind[WINDOW_WRITE] = "write refused";
    kind[WINDOW_STATUS] = "busy";
    for (int op = 0; op < 3; op++)
      for (int station = 0; station < STATIONS; station++)
        for (int position = 0; position < WINDOW_EDGES; position++)
          window_seen[op][station][position] = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_cycles(100);
    if ($test$plusargs("release_only")) begin
      test_release_cases();
      return;
    end

    for (int op = 0; op < 3; op++)
      for (int round = 0; round < WINDOW_EDGES + STATIONS - 1; round++)
        reset_access_round(op, round);

    // while rst_n is low every access sets overrun, and STATUS reads busy from the second edge
    // after the fall, since a read at the first edge still shows the level from before it. from
    // the 5th edge after the rise neither holds.
    for (int op = 0; op < 3; op++)
      for (int station = 0; station < STATIONS; station++) begin
        string list;
        list = "";
        for (int position = 0; position < WINDOW_EDGES; position++) begin
          if (window_seen[op][station][position])
            list = {list, " ", window_edge_name(position)};
          if (position >= (op == WINDOW_STATUS ? 2 : 1) && position <= RESET_RING_CYCLES &&
              !window_seen[op][station][position])
            fail($sformatf("station %0d: not %s at %s, while rst_n was low", station, kind[op],
                           window_edge_name(position)));
          if (position >= RESET_RING_CYCLES + 5 && window_seen[op][station][position])
            fail($sformatf("station %0d: %s at %s", station, kind[op], window_edge_name(position)));
        end
        $display("station %0d %s at%s", station, kind[op], list);
      end

    test_release_cases();
    test_held_access();
  endtask

  // a migration cancelled by reset leaves its target's copy unknown and the selector unchanged
  function automatic void model_reset_change(input int order);
    int slot;
    slot = model.change_slot(order);
    if (slot >= 0) begin
      model.change_flips[slot] = 1'b0;
      model.commit_change(order);
    end
  endfunction

  task automatic ring_reset_at(input int length);
    @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1'b0;
    wait_ring_cycles(length);
    #0.3;
    ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    int flat;
    int id;
    logic [15:0] value;
    logic [15:0] sample_before;
    logic [15:0] target_before;
    longint rise;
    int rate;

    add_short_routes(2);
    flat = shape_for(0, 4'hf);
    for (int p = 0; p < PIPELINES; p++)
      for (int i = 0; i < 2; i++)
        void'(add_subtrie(p, 1'b0, 0, i == 0 ? flat : -1, 1'b1));
    program_table(1'b1);
    traffic_mode = TRAFFIC_DISTINCT;
    ready_mode = READY_ALWAYS;
    wait_cycles(100);
    require_ready = 1'b1;
    register_sweep();

    // frames that start no access or address no station
    core_read(STATION_DISPATCHER, REG_MIG_TARGET, target_before);
    ring_drain();
    @(negedge ring_clk);
    ring_push_word(1'b1, header_word(STATION_DISPATCHER, 1'b1, REG_MIG_TARGET), ring_new_id());
    ring_push_word(1'b1, header_word(3, 1'b0, REG_STATION), ring_new_id());
    id = ring_new_id();
    ring_push_word(1'b0, 16'h1234, id);
    ring_push_word(1'b0, 16'h0155, ring_new_id());
    ring_push_word(1'b1, header_word(6, 1'b1, REG_STATUS), ring_new_id());
    ring_push_word(1'b0, 16'hffff, ring_new_id());
    ring_push_word(1'b1, header_word(7, 1'b0, REG_RDATA), ring_new_id());
    ring_push_word(1'b0, 16'h5555, ring_new_id());
    ring_wait_capture(id, value);
    if (value[2:0] !== 3'd3)
      fail($sformatf("a read after a header with no data word returned %h, not station 3", value));
    ring_drain();
    expect_core(STATION_DISPATCHER, REG_MIG_TARGET, 16'hffff, target_before, "MIG_TARGET after a header with no data");

    // idle words between a header and its data word
    ring_drain();
    @(negedge ring_clk);
    ring_push_word(1'b1, header_word(STATION_DISPATCHER, 1'b1, REG_MIG_TARGET), ring_new_id());
    ring_push_idle(3);
    id = ring_new_id();
    ring_push_word(1'b0, 16'h0123, id);
    ring_push_word(1'b1, header_word(2, 1'b0, REG_STATION), ring_new_id());
    ring_push_idle(1);
    id = ring_new_id();
    ring_push_word(1'b0, 16'hfff0, id);
    ring_wait_capture(id, value);
    if (value[2:0] !== 3'd2)
      fail($sformatf("a read with an idle word before its data word returned %h, not station 2", value));
    ring_drain();
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    expect_core(STATION_DISPATCHER, REG_MIG_TARGET, 16'hffff, 16'h0123, "MIG_TARGET written with idle words in the frame");

    // handshakes at four stations at once
    ring_drain();
    @(negedge ring_clk);
    for (int p = 0; p < PIPELINES; p++)
      ring_push_frame(1 + p, 1'b1, REG_INJECT, 16'h0a00 | 16'(p * 9), id);
    ring_drain();
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    for (int p = 0; p < PIPELINES; p++) begin
      ring_read(1 + p, REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("station %0d STATUS is %h after its handshake ran beside three others", 1 + p, value));
      expect_core(1 + p, REG_INJECT, 16'h7f7f, 16'h0a00 | 16'(p * 9), "INJECT written beside three other stations");
      core_write(1 + p, REG_INJECT, 16'h0000);
    end

    // ring-domain state to lose: overrun and RDATA
    core_write(STATION_DISPATCHER, REG_SAMPLE, 16'h0017);
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'hffff, 16'h0017, "SAMPLE");
    ring_write(4, REG_INJECT, 16'h0101);
    ring_write(4, REG_INJECT, 16'h0202);
    ring_drain();
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    ring_read(4, REG_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("two back-to-back core writes left station 4 STATUS at %h", value));
    expect_core(4, REG_INJECT, 16'h7f7f, 16'h0101, "INJECT after two back-to-back writes");

    // reset between the header and the data word of a frame
    sample_before = 16'h0017;
    ring_drain();
    @(negedge ring_clk);
    ring_push_word(1'b1, header_word(STATION_DISPATCHER, 1'b1, REG_MIG_TARGET), ring_new_id());
    @(negedge ring_clk);
    ring_hold = 1'b1;
    ring_reset_at(3);
    ring_hold = 1'b0;
    ring_push_word(1'b0, 16'h0301, ring_new_id());
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_MIG_TARGET, 16'h0302, id);
    wait_ring_cycles(2);
    ring_drain();
    rise = ring_rise_edge;

    // a write and a read in the first ring cycle allowed after the reset
    ring_hold = 1'b1;
    ring_reset_at(2);
    while (ring_rise_edge == rise)
      @(negedge ring_clk);
    while (ring_cycle < ring_rise_edge + RING_IGNORE - 2)
      @(negedge ring_clk);
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_MIG_TARGET, 16'h0203, id);
    ring_push_frame(3, 1'b0, REG_STATION, 16'hffff, id);
    ring_hold = 1'b0;
    ring_wait_capture(id, value);
    if (ring_entry_edge[id] != ring_rise_edge + RING_IGNORE + 3)
      fail($sformatf("bench: the first frame after the ring reset entered %0d cycles after it",
                     ring_entry_edge[id] - ring_rise_edge));
    if (value[2:0] !== 3'd3)
      fail($sformatf("a read right after the ring reset returned %h", value));
    ring_drain();
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    ring_read(4, REG_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("station 4 STATUS is %h after a ring reset", value));
    ring_read(STATION_DISPATCHER, REG_RDATA, value);
    if (value !== 16'h0000)
      fail($sformatf("RDATA is %h after a ring reset", value));
    expect_core(STATION_DISPATCHER, REG_MIG_TARGET, 16'hffff, 16'h0203, "MIG_TARGET written right after the ring reset");
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'hffff, sample_before, "SAMPLE after a ring reset");

    // a header in the last ignored cycle leaves its data word without a header
    rise = ring_rise_edge;
    ring_hold = 1'b1;
    ring_reset_at(3);
    while (ring_rise_edge == rise)
      @(negedge ring_clk);
    while (ring_cycle < ring_rise_edge + RING_IGNORE - 3)
      @(negedge ring_clk);
    ring_push_word(1'b1, header_word(STATION_DISPATCHER, 1'b1, REG_MIG_TARGET), ring_new_id());
    ring_push_word(1'b0, 16'h0204, ring_new_id());
    ring_push_frame(1, 1'b0, REG_STATION, 16'hffff, id);
    ring_hold = 1'b0;
    ring_wait_capture(id, value);
    if (ring_entry_edge[id] != ring_rise_edge + RING_IGNORE + 2)
      fail($sformatf("bench: the frame after the ignored header entered %0d cycles after the ring reset",
                     ring_entry_edge[id] - ring_rise_edge));
    if (value[2:0] !== 3'd1)
      fail($sformatf("a read after a header in the last ignored cycle returned %h", value));
    ring_drain();
    wait_ring_cycles(2 * HANDSHAKE_LIMIT);
    expect_core(STATION_DISPATCHER, REG_MIG_TARGET, 16'hffff, 16'h0203, "MIG_TARGET after a header in the last ignored cycle");

    // reset during a handshake: the write stands only if the core took it
    ring_drain();
    @(negedge ring_clk);
    ring_push_frame(STATION_DISPATCHER, 1'b1, REG_SAMPLE, 16'h0018, id);
    wait_ring_cycles(3);
    ring_reset_at(2);
    wait_ring_cycles(RING_IGNORE + 2);
    ring_read(STATION_DISPATCHER, REG_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("station 0 STATUS is %h after a ring reset cancelled its handshake", value));
    core_read(STATION_DISPATCHER, REG_SAMPLE, value);
    if (value !== 16'h0018 && value !== sample_before)
      fail($sformatf("SAMPLE reads %h after a ring reset during its write", value));
    core_write(STATION_DISPATCHER, REG_SAMPLE, 16'h0016);
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'hffff, 16'h0016, "SAMPLE written after the ring reset");

    // a reset just after the edge that takes the data word, before any clk edge could take the write
    for (int station = 0; station <= PIPELINES; station += PIPELINES) begin
      logic [7:0] address;
      logic [15:0] kept;
      address = station == 0 ? REG_MIG_TARGET : REG_INJECT;
      core_read(station, address, kept);
      ring_drain();
      @(negedge ring_clk);
      ring_push_frame(station, 1'b1, address, kept ^ 16'h0101, id);
      ring_entry_edge[id] = -1;
      while (ring_entry_edge[id] != ring_cycle) begin
        @(posedge ring_clk);
        #0.01;
      end
      for (int i = 0; i < station; i++)
        @(posedge ring_clk);
      #0.01;
      ring_rst_n = 1'b0;
      wait_ring_cycles(2);
      #0.3;
      ring_rst_n = 1'b1;
      wait_ring_cycles(RING_IGNORE + 2);
      ring_read(station, REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("station %0d STATUS is %h after a ring reset cancelled its handshake", station, value));
      expect_core(station, address, 16'hffff, kept, "a core write cancelled by a ring reset at its data word");
    end

    // lookups ran at full rate throughout
    expect_rate("lookups after ring resets", 1000, 2000, rate);
    require_ready = 1'b0;
    drain_results(2000);
    traffic_mode = TRAFFIC_IDLE;
    register_sweep();
  endtask

  // A core-register write whose handshake a ring reset cancels, and the same register written
  // again by the first frame that the ring takes after the reset: with clk at 20 ns and the
  // fall swept over every ring cycle from D to past the end of the handshake, and with clk
  // stopped after its N-th edge after D and restarted once the new write is held. The new
  // write is refused only while the acknowledge of a write that the core took before the
  // ring reset's copy held its side still reaches the ring side.
  localparam int HANDSHAKE_POLLS = 30;
  localparam int HANDSHAKE_STOP_EDGES = 8;
  localparam real HANDSHAKE_RESTART_NS = 1.0;

  int          handshake_index = 0;
  int          handshake_cases = 0;
  int          handshake_refused = 0;
  bit          clk_rise_log = 1'b0;
  realtime     clk_rises [$];

  always @(posedge clk)
    if (clk_rise_log)
      clk_rises.push_back($realtime);

  // the count-th logged rising edge of clk after a time, or a time far ahead if it has not come
  function automatic realtime clk_rise_after(input realtime at, input int count);
    foreach (clk_rises[i])
      if (clk_rises[i] > at + 0.001) begin
        count--;
        if (count == 0)
          return clk_rises[i];
      end
    return 1.0e9;
  endfunction

  function automatic int clk_rises_between(input realtime from, input realtime to);
    int count;
    count = 0;
    foreach (clk_rises[i])
      if (clk_rises[i] > from + 0.001 && clk_rises[i] < to)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] handshake_address(input int station);
    return station == STATION_DISPATCHER ? REG_SEL_DATA0 : REG_INJECT;
  endfunction

  function automatic logic [15:0] handshake_mask(input int station);
    return station == STATION_DISPATCHER ? 16'hffff : 16'h7f7f;
  endfunction

  function automatic string handshake_register(input int station);
    return station == STATION_DISPATCHER ? "SEL_DATA0" : "INJECT";
  endfunction

  // a new value for each write, with the flip bits of INJECT clear
  function automatic logic [15:0] handshake_value(input int station);
    handshake_index++;
    if (station == STATION_DISPATCHER)
      return 16'ha000 | 16'(handshake_index % 4096);
    return {2'b00, 6'(handshake_index / 64), 2'b00, 6'(handshake_index)};
  endfunction

  // clk stopped, then restarted at a period with its next rising edge at a given time
  task automatic clk_rise_at(input realtime at, input real period);
    realtime low;
    clk_stop = 1'b1;
    wait (clk_idle);
    clk_period_ns = period;
    low = period - clk_high_ns(period);
    if (at - low < $realtime)
      fail("bench: no time to restart clk at the asked edge");
    #(at - low - $realtime);
    clk_stop = 1'b0;
  endtask

  // The station model clears its handshakes at a ring reset, so it cannot see the acknowledge
  // of a cancelled write that is still up when the next access arrives. An access refused
  // that way is entered here, after the model has taken its edge.
  task automatic model_refusal(input int station, input longint ring_edge);
    handshake_t kept [$];
    foreach (station_model.handshakes[station][i])
      if (station_model.handshakes[station][i].start != ring_edge)
        kept.push_back(station_model.handshakes[station][i]);
    station_model.handshakes[station] = kept;
    station_model.overrun_may[station] = 1'b1;
    station_model.overrun_must[station] = 1'b1;
    station_model.outcomes[station_model.access_key(station, ring_edge)] = OUTCOME_REFUSED;
  endtask

  // a write frame whose data word the station takes at D, with c1 phase ns after D
  task automatic handshake_frame(input int station, input logic [15:0] value, input real phase, output int id,
                                 output longint data_edge);
    longint push;
    ring_drain();
    push = ring_cycle + 2;
    while (held_phase(push + 3 + station) < phase - 0.01 || held_phase(push + 3 + station) > phase + 0.01) begin
      push++;
      if (push > ring_cycle + 40) begin
        fail("bench: no ring edge gives c1 its phase");
        break;
      end
    end
    ring_wait_edge(push);
    ring_push_frame(station, 1'b1, handshake_address(station), value, id);
    data_edge = push + 3 + station;
  endtask

  // the same register written by the first frame after the ring reset that falls now
  task automatic handshake_ring_reset(input int station, input logic [15:0] value, output int id,
                                      output longint write_edge);
    longint rise;
    ring_rst_n = 1'b0;
    wait_ring_cycles(RESET_RING_CYCLES);
    #0.3;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    rise = ring_rise_edge;
    if (rise != ring_cycle)
      fail("bench: the ring reset's release was not seen at the next edge");
    while (ring_cycle < rise + RING_IGNORE - 2)
      @(negedge ring_clk);
    ring_push_frame(station, 1'b1, handshake_address(station), value, id);
    write_edge = rise + RING_IGNORE + 1 + station;
  endtask

  // busy, polled at every other ring edge after a write, with c1 phase ns after D
  task automatic handshake_busy_length(input int station, input real phase, output int length);
    int id;
    int status_id [HANDSHAKE_POLLS];
    logic [15:0] value;
    longint data_edge;
    handshake_frame(station, handshake_value(station), phase, id, data_edge);
    for (int i = 0; i < HANDSHAKE_POLLS; i++)
      ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), status_id[i]);
    length = -1;
    for (int i = 0; i < HANDSHAKE_POLLS; i++) begin
      ring_wait_capture(status_id[i], value);
      if (length < 0 && value[0] === 1'b0)
        length = int'(ring_entry_edge[status_id[i]] + station - data_edge);
    end
    if (length < 0)
      fail($sformatf("station %0d stayed busy for %0d ring cycles after a write", station, 2 * HANDSHAKE_POLLS));
  endtask

  task automatic handshake_status(input int station, input logic [15:0] status, input string what);
    logic [15:0] read;
    ring_read(station, REG_STATUS, read);
    if (read !== status)
      fail($sformatf("%s: station %0d STATUS reads %h, expected %h", what, station, read, status));
  endtask

  task automatic handshake_read_back(input int station, input logic [15:0] value, input string what);
    logic [15:0] read;
    core_read(station, handshake_address(station), read);
    if ((read & handshake_mask(station)) !== (value & handshake_mask(station)))
      fail($sformatf("%s: %s reads %h, expected %h", what, handshake_register(station),
                     read & handshake_mask(station), value & handshake_mask(station)));
  endtask

  // a refused write: overrun cleared, the first write found whole in the register, then the
  // write repeated
  task automatic handshake_repeat(input int station, input logic [15:0] first, input logic [15:0] value,
                                  input string what);
    logic [15:0] read;
    ring_write(station, REG_STATUS, 16'h0002);
    core_read(station, handshake_address(station), read);
    if ((read & handshake_mask(station)) !== (first & handshake_mask(station)))
      fail($sformatf("%s: after the refusal %s reads %h, not the first write's %h", what,
                     handshake_register(station), read & handshake_mask(station), first & handshake_mask(station)));
    core_write(station, handshake_address(station), value);
  endtask

  // clk at 20 ns: the fall in ring cycle D + position, 0.7 ns after its falling edge
  task automatic handshake_reset_case(input int station, input real phase, input int position);
    int id;
    int write_id;
    logic [15:0] first;
    logic [15:0] value;
    longint data_edge;
    longint write_edge;
    longint drop_edge;
    realtime fall;
    realtime take;
    realtime hold;
    realtime release_edge;
    int edges;
    bit refused;
    string what;
    string outcome;

    first = handshake_value(station);
    value = handshake_value(station);
    clk_rises.delete();
    clk_rise_log = 1'b1;
    handshake_frame(station, first, phase, id, data_edge);
    while (ring_cycle < data_edge + position || ring_clk === 1'b1)
      @(negedge ring_clk);
    #0.7;
    fall = $realtime;
    edges = clk_rises_between(ring_edge_at(data_edge), fall);
    what = $sformatf("station %0d %s, clk at 20 ns, c1 at D+%.0f ns, fall in ring cycle D+%0d (%s)", station,
                     handshake_register(station), phase, position,
                     edges == 0 ? "before c1" : $sformatf("after c%0d", edges));
    run_context = {"ring reset handshake: ", what};
    handshake_ring_reset(station, value, write_id, write_edge);
    while (ring_cycle <= write_edge)
      @(negedge ring_clk);
    if (ring_entry_edge[id] + station != data_edge || ring_entry_edge[write_id] + station != write_edge)
      fail("bench: a write's data word was not taken at its edge");

    // The core took the first write at c4 if its side was not yet held, which it is from the
    // second clk edge after the fall. The acknowledge then stays up until that edge, or until
    // the third clk edge after the ring side dropped the request on seeing it, and the ring
    // side sees its level at edge W - 2 at W.
    take = clk_rise_after(ring_edge_at(data_edge), 4);
    hold = clk_rise_after(fall, 2);
    drop_edge = ring_edge_from(take) + 2;
    release_edge = clk_rise_after(ring_edge_at(drop_edge), 3);
    refused = take < hold && (release_edge < hold ? release_edge : hold) > ring_edge_at(write_edge - 2);
    if (refused)
      model_refusal(station, write_edge);

    while (ring_cycle < write_edge + handshake_wait + 4)
      @(negedge ring_clk);
    clk_rise_log = 1'b0;
    handshake_status(station, refused ? 16'h0002 : 16'h0000, what);
    outcome = "taken";
    if (refused) begin
      handshake_repeat(station, first, value, what);
      handshake_status(station, 16'h0000, what);
      outcome = "refused with overrun, the first write whole, repeated and taken";
      handshake_refused++;
    end
    handshake_read_back(station, value, what);
    $display("ring reset handshake: %s: %s", what, outcome);
    handshake_cases++;
    run_context = "";
  endtask

  // Clk at the run's period, stopped after its N-th edge after D. After a refusal the first
  // core access after the stop is placed at the third ring edge after clk's second edge: the
  // repeated write, or a read of the register when read_first is set.
  task automatic handshake_stop_case(input int station, input int stop_edges, input bit read_first);
    int id;
    int write_id;
    int status_id;
    int access_id;
    int other_id;
    logic [15:0] first;
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] read;
    longint push;
    longint data_edge;
    longint write_edge;
    longint start;
    real period;
    bit refused;
    string what;
    string outcome;

    first = handshake_value(station);
    value = handshake_value(station);
    period = clk_period_ns;
    refused = stop_edges >= 4;
    what = $sformatf("station %0d %s, clk at %.3f ns stopped after c%0d", station, handshake_register(station),
                     period, stop_edges);
    if (refused)
      what = {what, read_first ? ", read first" : ", write first"};
    run_context = {"ring reset handshake: ", what};
    ring_drain();
    @(negedge ring_clk);
    push = ring_cycle + 1;
    ring_wait_edge(push);
    ring_push_frame(station, 1'b1, handshake_address(station), first, id);
    data_edge = push + 3 + station;

    // c1 half a nanosecond after D, and the stop once cN has risen
    clk_rise_at(ring_edge_at(data_edge) + 0.5, period);
    start = cycle;
    repeat (stop_edges)
      @(posedge clk);
    clk_stop = 1'b1;
    wait (clk_idle);
    if (cycle - start != stop_edges || ring_entry_edge[id] + station != data_edge)
      fail("bench: clk did not stop at its edge after D");

    // the ring reset, the new write at W and STATUS at W + 2, then after a refusal the clear
    // of overrun at W + 4 and the first core access at W + 6
    @(negedge ring_clk);
    #0.7;
    handshake_ring_reset(station, value, write_id, write_edge);
    ring_push_frame(station, 1'b0, REG_STATUS, 16'(random_word()), status_id);
    if (refused) begin
      ring_push_frame(station, 1'b1, REG_STATUS, 16'h0002, other_id);
      ring_push_frame(station, !read_first, handshake_address(station), read_first ? 16'(random_word()) : value,
                      access_id);
    end
    while (ring_cycle <= write_edge)
      @(negedge ring_clk);
    if (refused)
      model_refusal(station, write_edge);
    if (clk_idle !== 1'b1 || ring_entry_edge[write_id] + station != write_edge)
      fail("bench: the write was not taken at its edge while clk stood");

    // clk runs again HANDSHAKE_RESTART_NS after edge W + 3, so that its second edge comes
    // before edge W + 4
    while (ring_cycle < write_edge + 2)
      @(negedge ring_clk);
    clk_rise_at(ring_edge_at(write_edge + 3) + HANDSHAKE_RESTART_NS, period);
    ring_wait_capture(status_id, status);
    if (ring_entry_edge[status_id] + station != write_edge + 2)
      fail("bench: the STATUS read was not taken at its edge");
    if (status !== (refused ? 16'h0002 : 16'h0001))
      fail($sformatf("%s: STATUS reads %h while clk is stopped, expected %h", what, status,
                     refused ? 16'h0002 : 16'h0001));
    if (refused && (ring_entry_edge[access_id] + station != write_edge + 6 ||
                    ring_edge_from(ring_edge_at(write_edge + 3) + HANDSHAKE_RESTART_NS + period) != write_edge + 4))
      fail("bench: the first access after the stop is not at the third ring edge after clk's second edge");
    while (ring_cycle < write_edge + handshake_wait + 6)
      @(negedge ring_clk);

    outcome = "taken";
    if (refused && read_first) begin
      ring_read(station, REG_RDATA, read);
      if ((read & handshake_mask(station)) !== (first & handshake_mask(station)))
        fail($sformatf("%s: the read after the refusal found %s at %h, not the first write's %h", what,
                       handshake_register(station), read & handshake_mask(station), first & handshake_mask(station)));
      handshake_status(station, 16'h0000, what);
      core_write(station, handshake_address(station), value);
      outcome = "refused with overrun, the first write whole, read then written again";
    end else if (refused) begin
      outcome = "refused with overrun, written again at once and taken";
    end
    handshake_refused += refused;
    handshake_status(station, 16'h0000, what);
    handshake_read_back(station, value, what);
    $display("ring reset handshake: %s: STATUS %h while stopped, %s", what, status, outcome);
    handshake_cases++;
    run_context = "";
  endtask

  // Clk stopped after c3, and restarted with its first edge 0.5 ns after the new write's data
  // word, inside the 1 ns that the held access needs before the core acts on the cancelled
  // request. held_access must stop this run.
  task automatic handshake_early_case(input int station);
    int id;
    int write_id;
    longint push;
    longint data_edge;
    longint write_edge;
    real period;
    period = clk_period_ns;
    ring_drain();
    @(negedge ring_clk);
    push = ring_cycle + 1;
    ring_wait_edge(push);
    ring_push_frame(station, 1'b1, handshake_address(station), handshake_value(station), id);
    data_edge = push + 3 + station;
    clk_rise_at(ring_edge_at(data_edge) + 0.5, period);
    repeat (3)
      @(posedge clk);
    clk_stop = 1'b1;
    wait (clk_idle);
    @(negedge ring_clk);
    #0.7;
    handshake_ring_reset(station, handshake_value(station), write_id, write_edge);
    clk_rise_at(ring_edge_at(write_edge) + 0.5, period);
    wait_cycles(20);
    $display("ring reset handshake: station %0d, clk stopped after c3 and restarted 0.5 ns after the data word", station);
  endtask

  task automatic test_ring_reset_handshake();
    real period;
    int length;
    period = clk_period_ns;
    ready_mode = READY_ALWAYS;
    wait_cycles(100);

    // the held access's limit, broken on purpose
    if ($test$plusargs("handshake_restart_early")) begin
      handshake_early_case(STATION_DISPATCHER);
      return;
    end

    // clk stopped
    handshake_wait = HANDSHAKE_LIMIT + 8;
    station_model.handshake_limit = handshake_wait;
    for (int station = 0; station <= 1; station++)
      for (int stop_edges = 1; stop_edges <= HANDSHAKE_STOP_EDGES; stop_edges++)
        for (int read_first = 0; read_first <= (stop_edges >= 4); read_first++)
          handshake_stop_case(station, stop_edges, read_first);

    // clk at 20 ns
    held_clock(20.0);
    for (int station = 0; station <= 1; station++) begin
      real phase;
      phase = station == STATION_DISPATCHER ? 1.0 : 9.0;
      handshake_busy_length(station, phase, length);
      $display("ring reset handshake: station %0d %s, clk at 20 ns, c1 at D+%.0f ns: busy reads 0 from D+%0d",
               station, handshake_register(station), phase, length);
      for (int position = 0; position <= length + 3; position++)
        handshake_reset_case(station, phase, position);
    end

    clk_period_ns = period;
    handshake_wait = HANDSHAKE_LIMIT;
    station_model.handshake_limit = HANDSHAKE_LIMIT;
    wait_cycles(4);
    core_write(1, REG_INJECT, 16'h0000);
    $display("ring reset handshake: %0d cases, %0d refused and repeated", handshake_cases, handshake_refused);
  endtask

  // every register of every station is read and written
  task automatic register_sweep();
    logic [15:0] value;
    logic [15:0] reference;
    for (int station = 0; station < 6; station++) begin
      ring_read(station, REG_STATION, value);
      if (value[2:0] !== 3'(station))
        fail($sformatf("station %0d reads STATION %h", station, value));
      ring_write(station, REG_STATION, 16'h0007 ^ 16'(station));
      ring_write(station, REG_STATUS, 16'h0001);
      ring_write(station, REG_RDATA, 16'hdead);
      ring_read(station, REG_STATION, value);
      if (value[2:0] !== 3'(station))
        fail($sformatf("station %0d STATION changed by a write to %h", station, value));
      ring_read(station, REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("station %0d STATUS reads %h after writing its read-only busy bit", station, value));
      ring_read(station, 8'h0f, value);
      ring_write(station, 8'h0f, 16'h1234);
      core_read(station, 8'h7e, value);
      if (value !== 16'h0000)
        fail($sformatf("station %0d reads %h at an empty core-domain address", station, value));
      core_write(station, 8'h7e, 16'h4321);
    end

    // dispatcher
    for (int i = 0; i < 4; i++) begin
      logic [15:0] mask;
      value = 16'(random_word());
      mask = i == 3 ? 16'h01ff : 16'hffff;
      core_write(STATION_DISPATCHER, 8'(REG_NODE_DATA0 + i), value);
      register_cache[REG_NODE_DATA0 + i] = value & mask;
      register_known[REG_NODE_DATA0 + i] = 1'b1;
      expect_core(STATION_DISPATCHER, 8'(REG_NODE_DATA0 + i), mask, value, "NODE_DATA readback");
    end
    for (int i = 0; i < 3; i++) begin
      logic [15:0] mask;
      value = 16'(random_word());
      mask = i == 2 ? 16'h0003 : 16'hffff;
      core_write(STATION_DISPATCHER, 8'(REG_SEL_DATA0 + i), value);
      register_known[REG_SEL_DATA0 + i] = 1'b0;
      expect_core(STATION_DISPATCHER, 8'(REG_SEL_DATA0 + i), mask, value, "SEL_DATA readback");
    end
    value = 16'(random_word());
    core_write(STATION_DISPATCHER, REG_NODE_ADDRESS, value);
    register_known[REG_NODE_ADDRESS] = 1'b0;
    expect_core(STATION_DISPATCHER, REG_NODE_ADDRESS, 16'hffff, value, "NODE_ADDRESS readback");
    // a stage has one word for every 16 nodes, and the addresses past its last word read 0
    for (int s = 0; s < STAGES; s++)
      for (int w = 0; w < 4; w++) begin
        value = 16'(random_word());
        core_write(STATION_DISPATCHER, 8'(REG_MIG_MAP + 4 * s + w), value);
        register_known[REG_MIG_MAP + 4 * s + w] = 1'b0;
        expect_core(STATION_DISPATCHER, 8'(REG_MIG_MAP + 4 * s + w), 16'hffff, 16 * w < stage_nodes(s) ? value : 16'h0000,
                    "MIG_MAP readback");
      end
    value = {6'd0, 10'(random_word())};
    core_write(STATION_DISPATCHER, REG_MIG_TARGET, value);
    register_known[REG_MIG_TARGET] = 1'b0;
    expect_core(STATION_DISPATCHER, REG_MIG_TARGET, 16'h03ff, value, "MIG_TARGET readback");
    core_read(STATION_DISPATCHER, REG_SAMPLE, reference);
    core_write(STATION_DISPATCHER, REG_SAMPLE, 16'h0003);
    expect_core(STATION_DISPATCHER, REG_SAMPLE, 16'h001f, 16'h0003, "SAMPLE readback");
    core_write(STATION_DISPATCHER, REG_SAMPLE, reference);
    core_read(STATION_DISPATCHER, REG_NODE_FLAGS, reference);
    core_write(STATION_DISPATCHER, REG_NODE_FLAGS, ~reference);
    expect_core(STATION_DISPATCHER, REG_NODE_FLAGS, 16'h0003, reference, "NODE_FLAGS is read only");
    core_read(STATION_DISPATCHER, REG_COMMAND_STATUS, reference);
    core_write(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h001f);
    expect_core(STATION_DISPATCHER, REG_COMMAND_STATUS, 16'h001f, reference & 16'h0017,
                "COMMAND_STATUS is read only but for bit 3");
    for (int i = 0; i < 2; i++) begin
      core_read(STATION_DISPATCHER, 8'(REG_HIT_DATA0 + i), reference);
      core_write(STATION_DISPATCHER, 8'(REG_HIT_DATA0 + i), reference);
    end
    expect_core(STATION_DISPATCHER, 8'h20, 16'hffff, 16'h0000, "the address that held DROP_COUNT");

    // command registers read back their last write, MIG_COMMAND reads 0
    expect_core(STATION_DISPATCHER, REG_SEL_COMMAND, 16'hffff, last_selector_command, "SEL_COMMAND readback");
    expect_core(STATION_DISPATCHER, REG_NODE_COMMAND, 16'hffff, last_node_command, "NODE_COMMAND readback");
    expect_core(STATION_DISPATCHER, REG_HIT_ADDRESS, 16'hffff, last_hit_address, "HIT_ADDRESS readback");
    expect_core(STATION_DISPATCHER, REG_MIG_COMMAND, 16'hffff, 16'h0000, "MIG_COMMAND readback");

    // pipelines
    for (int p = 0; p < PIPELINES; p++) begin
      value = {1'b0, 1'b0, 6'(random_word()), 1'b0, 1'b0, 6'(random_word())};
      core_write(1 + p, REG_INJECT, value);
      expect_core(1 + p, REG_INJECT, 16'h7f7f, value, "INJECT readback");
      core_write(1 + p, REG_INJECT, 16'h0000);
      check_error_counts(p, "register sweep");
      clear_error_counts(p);
      check_error_counts(p, "register sweep after clearing");
    end

    // top, whose registers are read only
    if (traffic_mode == TRAFFIC_IDLE) begin
      core_write(STATION_TOP, REG_RESULTS_LEFT, 16'(random_word()));
      core_write(STATION_TOP, REG_REORDER_USED, 16'(random_word()));
      expect_core(STATION_TOP, REG_RESULTS_LEFT, 16'hffff, 16'(transfers_since_reset), "RESULTS_LEFT is read only");
      expect_core(STATION_TOP, REG_REORDER_USED, 16'h007f, 16'h0000, "REORDER_USED is read only");
    end else begin
      core_read(STATION_TOP, REG_RESULTS_LEFT, value);
      core_read(STATION_TOP, REG_REORDER_USED, value);
    end
  endtask

  task automatic test_hitcount();
    int hot;
    int flat;
    int subtries [$];
    logic [31:0] counts_before [$];
    logic [31:0] counts_after [$];
    longint start_keys;
    longint groups [256];
    int group_size;
    logic [31:0] seen [int];
    int family;
    int relatives [$];

    add_short_routes(2);
    flat = shape_for(0, 4'hf);

    // a subtrie and the eight that differ from it in one bit each, all in the mixed traffic
    family = random_range(0, 255);
    for (int b = -1; b < 8; b++)
      void'(add_subtrie(random_range(0, PIPELINES - 1), 1'b0, 0, b % 2 == 0 ? flat : -1, 1'b1,
                        b < 0 ? family : family ^ (1 << b)));
    relatives = traffic_list;
    traffic_list.delete();
    hot = add_subtrie(1, 1'b0, 0, flat, 1'b1);
    for (int p = 0; p < PIPELINES; p++)
      void'(add_subtrie(p, 1'b0, 0, p % 2 == 0 ? flat : -1, 1'b1));
    void'(add_subtrie(2, 1'b1, 3, flat, 1'b1));
    program_table(1'b1);
    subtries = traffic_list;
    foreach (relatives[i]) begin
      logic [31:0] count;
      traffic_list.push_back(relatives[i]);
      hit_read(relatives[i], count);
      check_hits(relatives[i], count, "before any key");
    end

    for (int round = 0; round < 6; round++) begin
      logic [15:0] sample;
      int group_count;
      // N = 3, 4, 0 and 2 (both act as 3), 5, and sampling off
      case (round)
        0: sample = 16'h0013;
        1: sample = 16'h0014;
        2: sample = 16'h0010;
        3: sample = 16'h0012;
        4: sample = 16'h0015;
        default: sample = 16'h0003;
      endcase
      group_size = round == 1 ? 16 : (round == 4 ? 32 : 8);
      group_count = 1920 / group_size;
      set_sample(sample);
      traffic_mode = TRAFFIC_MIX;
      wait_cycles(200);
      drain_results(2000);

      counts_before.delete();
      foreach (subtries[i]) begin
        logic [31:0] count;
        hit_read(subtries[i], count);
        counts_before.push_back(count);
        check_hits(subtries[i], count, $sformatf("SAMPLE %h before the window", sample));
      end

      // runs of keys to one subtrie, so that every sample of the run counts for it
      for (int b = 0; b < 256; b++)
        groups[b] = 0;
      start_keys = keys_accepted;
      group_left = 0;
      group_queue.delete();
      for (int g = 0; g < group_count; g++) begin
        int subtrie;
        subtrie = random_range(0, 2) == 0 ? hot : pick(subtries);
        groups[subtrie]++;
        for (int k = 0; k < group_size / 8; k++)
          group_queue.push_back(subtrie);
      end
      // counts read during the window only ever grow, and never past their final value
      traffic_mode = TRAFFIC_GROUPS;
      seen.delete();
      while (group_queue.size() != 0 || group_left != 0) begin
        int which;
        logic [31:0] count;
        which = random_range(0, subtries.size() - 1);
        hit_read(subtries[which], count);
        if (count - counts_before[which] > 32'(groups[subtries[which]]))
          fail($sformatf("hit count of subtrie %0d rose by %0d during a window of %0d samples", subtries[which],
                         count - counts_before[which], groups[subtries[which]]));
        if (seen.exists(which) && count - seen[which] > 32'h8000_0000)
          fail($sformatf("hit count of subtrie %0d fell from %0d to %0d", subtries[which], seen[which], count));
        seen[which] = count;
      end
      drain_results(2000);
      if (keys_accepted - start_keys != 1920)
        fail($sformatf("bench: %0d keys in the sampled window, expected 1920", keys_accepted - start_keys));

      counts_after.delete();
      foreach (subtries[i]) begin
        logic [31:0] count;
        longint expected;
        hit_read(subtries[i], count);
        counts_after.push_back(count);
        check_hits(subtries[i], count, $sformatf("SAMPLE %h after the window", sample));
        expected = round == 5 ? 0 : groups[subtries[i]];
        if (count - counts_before[i] != 32'(expected))
          fail($sformatf("SAMPLE %h: hit count of subtrie %0d rose by %0d, expected %0d", sample, subtries[i],
                         count - counts_before[i], expected));
      end
    end

    // sampling resumes where it stood when it was turned off, and N = 15 takes all the countdown bits
    single_percent = 20;
    for (int round = 0; round < 2; round++) begin
      longint needed;
      set_sample(round == 0 ? 16'h0014 : 16'h001f);
      needed = keys_accepted + (round == 0 ? 600 : sample_countdown + (1 << 15) + 64);
      traffic_mode = TRAFFIC_MIX;
      while (keys_accepted < needed)
        wait_cycles(50);
      drain_results(2000);
      foreach (traffic_list[i]) begin
        logic [31:0] count;
        hit_read(traffic_list[i], count);
        check_hits(traffic_list[i], count, round == 0 ? "sampling resumed" : "N = 15");
      end
    end
  endtask

  task automatic finish_run();
    traffic_mode = TRAFFIC_IDLE;
    ready_mode = READY_ALWAYS;
    change_percent = 0;
    drain_results(5000);
    ring_drain();
    for (int p = 0; p < PIPELINES; p++)
      check_error_counts(p, "at the end of the run");
    check_model();
    if (model.change_count != 0)
      fail("bench: a table change was never completed");
    $display("%0d keys accepted, %0d result transfers, %0d cycles, %0d handshakes checked", keys_accepted, transfers,
             cycle, handshakes_checked);
    if (failures > 0) begin
      keep_going = 1'b0;
      fail($sformatf("%0d failures", failures));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #0;
    random_seed(seed);
    model_self_test();
    random_seed(seed);
    model.model_reset();
    model.table_reset();
    start_up();
    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "hot": test_hot();
      "latency": test_latency();
      "migration": test_migration();
      "updates": test_updates();
      "backpressure": test_backpressure();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "reset_access": test_reset_access();
      "ring_reset": begin
        test_ring_reset();
        test_ring_reset_handshake();
      end
      "hitcount": test_hitcount();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
