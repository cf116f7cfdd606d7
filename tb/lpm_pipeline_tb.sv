`timescale 1ns/1ps

module lpm_pipeline_tb;

  import lpm_pkg::*;
  import lpm_pipeline_model_pkg::*;

  localparam real RING_PERIOD_NS = 4.0;
  localparam int RING_ACCESS_GAP = 9;

  // run settings
  string  test_name = "";
  int     seed = 1;
  real    clk_period_ns = 0.943;
  longint watchdog_cycles = 400000;

  // ports
  logic                       clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       rst_sync_n = 1'b0;
  logic                       ring_rst_sync_n = 1'b0;
  logic                       rst_ring_sync_n = 1'b0;
  logic                       ring_rst_core_sync_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic [PIPELINE_CHAINS-1:0] scan_in = '0;
  logic [PIPELINE_CHAINS-1:0] scan_out;
  logic [1:0]                 pipe_id = 2'd0;
  logic                       key_in_valid = 1'b0;
  logic [23:0]                key_in_dest = '0;
  logic [3:0]                 key_in_root = '0;
  logic                       key_in_root_valid = 1'b0;
  logic [TAG_BITS-1:0]        key_in_tag = '0;
  logic                       credit_out;
  logic                       node_in_valid = 1'b0;
  logic                       node_in_write = 1'b0;
  logic                       node_in_tag = 1'b0;
  logic [2:0]                 node_in_stage = '0;
  logic [7:0]                 node_in_address = '0;
  logic [DATA_BITS-1:0]       node_in_data = '0;
  logic                       node_out_valid;
  logic                       node_out_tag;
  logic [DATA_BITS-1:0]       node_out_data;
  logic                       node_out_corrected;
  logic                       node_out_uncorrectable;
  logic                       result_out_valid;
  logic [TAG_BITS-1:0]        result_out_tag;
  logic                       result_out_hit;
  logic                       result_out_fault;
  logic [HOP_BITS-1:0]        result_out_next_hop;
  logic [LENGTH_BITS-1:0]     result_out_length;
  logic                       ring_in_valid = 1'b0;
  logic                       ring_in_header = 1'b0;
  logic [15:0]                ring_in_data = '0;
  logic                       ring_out_valid;
  logic                       ring_out_header;
  logic [15:0]                ring_out_data;

  lpm_pipeline dut (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_sync_n             (rst_sync_n),
    .ring_rst_sync_n        (ring_rst_sync_n),
    .rst_ring_sync_n        (rst_ring_sync_n),
    .ring_rst_core_sync_n   (ring_rst_core_sync_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .pipe_id                (pipe_id),
    .key_in_valid           (key_in_valid),
    .key_in_dest            (key_in_dest),
    .key_in_root            (key_in_root),
    .key_in_root_valid      (key_in_root_valid),
    .key_in_tag             (key_in_tag),
    .credit_out             (credit_out),
    .node_in_valid          (node_in_valid),
    .node_in_write          (node_in_write),
    .node_in_tag            (node_in_tag),
    .node_in_stage          (node_in_stage),
    .node_in_address        (node_in_address),
    .node_in_data           (node_in_data),
    .node_out_valid         (node_out_valid),
    .node_out_tag           (node_out_tag),
    .node_out_data          (node_out_data),
    .node_out_corrected     (node_out_corrected),
    .node_out_uncorrectable (node_out_uncorrectable),
    .result_out_valid       (result_out_valid),
    .result_out_tag         (result_out_tag),
    .result_out_hit         (result_out_hit),
    .result_out_fault       (result_out_fault),
    .result_out_next_hop    (result_out_next_hop),
    .result_out_length      (result_out_length),
    .ring_in_valid          (ring_in_valid),
    .ring_in_header         (ring_in_header),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_header        (ring_out_header),
    .ring_out_data          (ring_out_data)
  );

  pipeline_model model;
  longint checked_cycles = 0;
  longint checked_ring_cycles = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d, ring edge %0d, time %0t)", test_name, message,
             model == null ? 0 : model.clk_edge, model == null ? 0 : model.ring_edge, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // Random numbers of the bench's own, one stream for the tests and one for each driver's
  // idle fields, so that a run repeats whatever order a simulator gives processes at one instant.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  longint unsigned core_noise_state = 64'h6A09E667F3BCC909;
  longint unsigned ring_noise_state = 64'hBB67AE8584CAA73B;

  function automatic logic [31:0] next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic logic [31:0] random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // whole picoseconds keep the period exact
  initial begin
    realtime high;
    realtime low;
    #0;
    high = $floor(clk_period_ns * 500.0) / 1000.0;
    low = clk_period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // ring clock at an odd phase against clk
  initial begin
    #1.313;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // the top's reset synchronizers
  // Each input changes at a falling edge of its own clock, so that no input of the partition
  // moves at the instant of an edge that samples it.
  logic       core_block_n = 1'b0;
  logic       ring_block_n = 1'b0;
  logic [1:0] core_sync_clk = 2'b00;
  logic [1:0] core_sync_ring = 2'b00;
  logic [1:0] ring_sync_ring = 2'b00;
  logic [1:0] ring_sync_clk = 2'b00;

  always @(posedge clk or negedge core_block_n)
    if (!core_block_n)
      core_sync_clk <= 2'b00;
    else
      core_sync_clk <= {core_sync_clk[0], 1'b1};

  always @(posedge ring_clk or negedge core_block_n)
    if (!core_block_n)
      core_sync_ring <= 2'b00;
    else
      core_sync_ring <= {core_sync_ring[0], 1'b1};

  always @(posedge ring_clk or negedge ring_block_n)
    if (!ring_block_n)
      ring_sync_ring <= 2'b00;
    else
      ring_sync_ring <= {ring_sync_ring[0], 1'b1};

  always @(posedge clk or negedge ring_block_n)
    if (!ring_block_n)
      ring_sync_clk <= 2'b00;
    else
      ring_sync_clk <= {ring_sync_clk[0], 1'b1};

  always @(negedge clk) begin
    rst_sync_n <= core_sync_clk[1];
    ring_rst_core_sync_n <= ring_sync_clk[1];
  end

  // With ring_fall_late set, ring_rst_sync_n falls just after the first ring edge after the
  // assertion rather than at the falling edge before it. The pairing rules allow this, and it
  // lets the core side hold up to a ring cycle ahead of the ring side.
  bit ring_fall_late = 1'b0;

  always @(posedge ring_clk or negedge ring_clk)
    if (!ring_clk) begin
      rst_ring_sync_n <= core_sync_ring[1];
      if (!ring_fall_late || ring_sync_ring[1])
        ring_rst_sync_n <= ring_sync_ring[1];
    end else if (ring_fall_late && !ring_sync_ring[1]) begin
      ring_rst_sync_n <= #0.05 1'b0;
    end

  // core bus driver

  typedef struct {
    bit                   node_op;
    bit                   write;
    logic [TAG_BITS-1:0]  tag;
    logic [2:0]           stage;
    logic [7:0]           address;
    logic [DATA_BITS-1:0] data;
    logic [23:0]          dest;
    logic [3:0]           root;
    bit                   root_valid;
    int                   gap;
    realtime              queued;
  } offer_t;

  offer_t core_queue [$];
  offer_t core_schedule [longint];
  int     credits = 8;
  int     credit_lag = 0;
  int     gap_left = 0;
  longint credit_due [$];

  function automatic void drive_offer(input offer_t offer);
    if (offer.node_op) begin
      node_in_valid = 1'b1;
      node_in_write = offer.write;
      node_in_tag = offer.tag[0];
      node_in_stage = offer.stage;
      node_in_address = offer.address;
      node_in_data = offer.data;
    end else begin
      key_in_valid = 1'b1;
      key_in_dest = offer.dest;
      key_in_root = offer.root;
      key_in_root_valid = offer.root_valid;
      key_in_tag = offer.tag;
    end
  endfunction

  // An entry queued at the instant of a driver's edge waits for the next edge, so that the
  // order of the two processes at that instant does not matter.
  function automatic void send(input offer_t offer);
    offer.queued = $realtime;
    core_queue.push_back(offer);
  endfunction

  // the fields of a bus are random while its valid is low
  always @(negedge clk) begin
    offer_t offer;
    longint first_scheduled;
    key_in_valid = 1'b0;
    node_in_valid = 1'b0;
    key_in_dest = 24'(next_random(core_noise_state));
    key_in_root = 4'(next_random(core_noise_state));
    key_in_root_valid = next_random(core_noise_state) % 2 == 1;
    key_in_tag = TAG_BITS'(next_random(core_noise_state));
    node_in_write = next_random(core_noise_state) % 2 == 1;
    node_in_tag = next_random(core_noise_state) % 2 == 1;
    node_in_stage = 3'(next_random(core_noise_state));
    node_in_address = 8'(next_random(core_noise_state));
    node_in_data = {25'(next_random(core_noise_state)), next_random(core_noise_state)};
    if (model != null && core_schedule.first(first_scheduled) && first_scheduled <= model.clk_edge)
      fail("a scheduled entry was missed");
    if (model != null && core_schedule.exists(model.clk_edge + 1)) begin
      if (credits <= 0)
        fail("a scheduled entry finds no credit");
      drive_offer(core_schedule[model.clk_edge + 1]);
      core_schedule.delete(model.clk_edge + 1);
      credits--;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (core_queue.size() > 0 && core_queue[0].queued < $realtime && credits > 0) begin
      offer = core_queue[0];
      if (offer.gap > 0) begin
        gap_left = offer.gap - 1;
        core_queue[0].gap = 0;
      end else begin
        void'(core_queue.pop_front());
        drive_offer(offer);
        credits--;
      end
    end
  end

  // ring driver

  typedef struct {
    bit          valid;
    bit          header;
    logic [15:0] data;
    realtime     queued;
  } word_t;

  word_t ring_queue [$];
  word_t ring_schedule [longint];

  function automatic word_t scheduled_word(input bit header, input logic [15:0] data);
    return '{valid: 1'b1, header: header, data: data, queued: 0.0};
  endfunction

  always @(negedge ring_clk) begin
    word_t word;
    longint first_scheduled;
    ring_in_valid = 1'b0;
    ring_in_header = next_random(ring_noise_state) % 2 == 1;
    ring_in_data = 16'(next_random(ring_noise_state));
    if (model != null && ring_schedule.first(first_scheduled) && first_scheduled <= model.ring_edge)
      fail("a scheduled ring word was missed");
    if (model != null && ring_schedule.exists(model.ring_edge + 1)) begin
      word = ring_schedule[model.ring_edge + 1];
      ring_schedule.delete(model.ring_edge + 1);
      ring_in_valid = word.valid;
      ring_in_header = word.header;
      ring_in_data = word.data;
    end else if (ring_queue.size() > 0 && ring_queue[0].queued < $realtime) begin
      word = ring_queue.pop_front();
      ring_in_valid = word.valid;
      if (word.valid) begin
        ring_in_header = word.header;
        ring_in_data = word.data;
      end
    end
  end

  // reference model and checks

  always @(posedge clk) begin
    bit held;
    if (model != null) begin
      held = !model.core_on;
      model.step_clk($realtime, rst_sync_n, ring_rst_core_sync_n, key_in_valid, key_in_dest, key_in_root,
                      key_in_root_valid, key_in_tag, node_in_valid, node_in_write, node_in_tag, node_in_stage,
                      node_in_address, node_in_data);
      if (model.error != "")
        fail({"reference model: ", model.error});
      if (held) begin
        credits = 8;
        credit_due.delete();
      end else if (credit_out) begin
        credit_due.push_back(model.clk_edge + credit_lag);
      end
      while (credit_due.size() > 0 && credit_due[0] <= model.clk_edge) begin
        void'(credit_due.pop_front());
        credits++;
      end
      if (credits > 8)
        fail("more credits returned than entries sent");
    end
  end

  always @(posedge ring_clk)
    if (model != null) begin
      model.step_ring($realtime, ring_rst_sync_n, rst_ring_sync_n, ring_in_valid, ring_in_header, ring_in_data);
      if (model.error != "")
        fail({"reference model: ", model.error});
    end

  task automatic expect_bit(input string name, input logic value, input logic expected);
    if (value !== expected)
      fail($sformatf("%s is %b, expected %b", name, value, expected));
  endtask

  task automatic expect_bits(input string name, input logic [63:0] value, input logic [63:0] expected);
    if (value !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", name, value, expected));
  endtask

  always @(negedge clk)
    if (model != null && model.core_known) begin
      expect_bit("credit_out", credit_out, model.credit);
      expect_bit("result_out_valid", result_out_valid, model.result_valid);
      expect_bits("result_out_tag", 64'(result_out_tag), 64'(model.result_tag));
      expect_bit("result_out_hit", result_out_hit, model.result_hit);
      expect_bit("result_out_fault", result_out_fault, model.result_fault);
      expect_bits("result_out_next_hop", 64'(result_out_next_hop), 64'(model.result_hop));
      expect_bits("result_out_length", 64'(result_out_length), 64'(model.result_length));
      expect_bit("node_out_valid", node_out_valid, model.node_valid);
      expect_bit("node_out_tag", node_out_tag, model.node_tag);
      expect_bits("node_out_data", 64'(node_out_data), 64'(model.node_data));
      expect_bit("node_out_corrected", node_out_corrected, model.node_corrected);
      expect_bit("node_out_uncorrectable", node_out_uncorrectable, model.node_uncorrectable);
      checked_cycles++;
    end

  always @(negedge ring_clk)
    if (model != null && model.ring_known) begin
      if (model.rdata_read_out && model.rdata_read_guarded && ring_out_data !== model.rdata_read_kept &&
          ring_out_data !== 16'd0)
        fail($sformatf("RDATA reads 0x%0h after a read that the ring reset cancelled, not its old value 0x%0h or 0",
                       ring_out_data, model.rdata_read_kept));
      expect_bit("ring_out_valid", ring_out_valid, model.ring_valid);
      expect_bit("ring_out_header", ring_out_header, model.ring_header);
      expect_bits("ring_out_data", 64'(ring_out_data), 64'(model.ring_data));
      checked_ring_cycles++;
    end

  // watchdog
  always @(posedge clk)
    if (model != null && model.clk_edge > watchdog_cycles)
      fail($sformatf("still running after %0d cycles", watchdog_cycles));

  // waiting

  task automatic clk_edges(input int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  task automatic ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
    #0.05;
  endtask

  task automatic wait_core_idle();
    while (core_queue.size() > 0 || core_schedule.size() > 0 || gap_left > 0)
      clk_edges(1);
    clk_edges(RESULT_DELAY + COUNT_DELAY + 2);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0 || ring_schedule.size() > 0)
      ring_edges(1);
    ring_edges(RING_ACCESS_GAP);
  endtask

  // block resets, changed just after a clk edge as an asynchronous reset would be

  task automatic assert_core_reset();
    @(posedge clk);
    #0.1;
    core_block_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #0.1;
    core_block_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #0.1;
    ring_block_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #0.1;
    ring_block_n = 1'b1;
  endtask

  // entries

  function automatic offer_t key_offer(input logic [3:0] root, input logic [23:0] dest, input int gap = 0);
    offer_t offer;
    offer = '{default: '0};
    offer.tag = TAG_BITS'(random_word());
    offer.root = root;
    offer.root_valid = 1'b1;
    offer.dest = dest;
    offer.gap = gap;
    return offer;
  endfunction

  function automatic offer_t node_offer(input bit write, input int stage, input int address,
                                        input logic [DATA_BITS-1:0] data = '0, input int gap = 0);
    offer_t offer;
    offer = '{default: '0};
    offer.node_op = 1'b1;
    offer.write = write;
    offer.tag = TAG_BITS'(random_word());
    offer.stage = 3'(stage);
    offer.address = 8'(address);
    offer.data = data;
    offer.gap = gap;
    return offer;
  endfunction

  // one random call a statement, so that the order of evaluation is the same everywhere
  function automatic logic [DATA_BITS-1:0] random_node(input int stage);
    bit child_valid;
    int child;
    bit hop_valid;
    logic [19:0] hop;
    int length;
    child_valid = chance(70);
    child = random_range(0, 63);
    hop_valid = chance(50);
    hop = 20'(random_word());
    length = random_range(9, 32);
    return make_node(stage < STAGES - 1 && child_valid, child, hop_valid, hop, length, 23'(random_word()));
  endfunction

  // a random entry that leads on to node child of the next stage
  function automatic logic [DATA_BITS-1:0] chain_node(input bit child_valid, input int child, input bit hop_valid);
    node_entry_t entry;
    entry = node_entry_t'(random_node(0));
    entry.child_valid = child_valid;
    entry.child = 6'(child);
    entry.hop_valid = entry.hop_valid || hop_valid;
    return DATA_BITS'(entry);
  endfunction

  function automatic offer_t random_write(input int gap = 0);
    int stage;
    int address;
    stage = random_range(0, STAGES - 1);
    address = random_range(0, 255);
    return node_offer(1'b1, stage, address, random_node(stage), gap);
  endfunction

  function automatic offer_t random_read(input int gap = 0);
    int stage;
    stage = random_range(0, STAGES - 1);
    return node_offer(1'b0, stage, random_range(0, 255), '0, gap);
  endfunction

  function automatic logic [15:0] random_inject();
    int bit_a;
    bit_a = random_range(0, 63);
    return {2'b00, 6'(random_range(0, 63)), 2'b00, 6'(bit_a)};
  endfunction

  function automatic offer_t random_key(input int gap = 0);
    offer_t offer;
    logic [3:0] root;
    root = 4'(random_word());
    offer = key_offer(root, 24'(random_word()), gap);
    offer.root_valid = chance(90);
    return offer;
  endfunction

  task automatic fill_memory();
    for (int stage = 0; stage < STAGES; stage++)
      for (int address = 0; address < 256; address++)
        send(node_offer(1'b1, stage, address, random_node(stage)));
    wait_core_idle();
  endtask

  // A chain of words that leads a key to word address of stage: returns its root and destination.
  task automatic make_path(input int stage, input int address, output logic [3:0] root, output logic [23:0] dest);
    int node [STAGES];
    int bits [STAGES];
    int width;
    dest = 24'(random_word());
    for (int s = 0; s <= stage; s++) begin
      if (s == stage) begin
        node[s] = address >> stride(s);
        bits[s] = address & ((1 << stride(s)) - 1);
      end else begin
        node[s] = random_range(0, (256 >> stride(s)) - 1);
        bits[s] = random_range(0, (1 << stride(s)) - 1);
      end
      width = 24 - stride_offset(s);
      dest = dest & ~(24'(((1 << stride(s)) - 1)) << (width - stride(s)));
      dest = dest | (24'(bits[s]) << (width - stride(s)));
    end
    for (int s = 0; s < stage; s++)
      send(node_offer(1'b1, s, (node[s] << stride(s)) | bits[s], chain_node(1'b1, node[s + 1], 1'b0)));
    root = 4'(node[0]);
  endtask

  // ring frames

  function automatic void ring_word(input bit header, input logic [15:0] data);
    ring_queue.push_back('{valid: 1'b1, header: header, data: data, queued: $realtime});
  endfunction

  function automatic void ring_idle(input int count);
    repeat (count)
      ring_queue.push_back('{valid: 1'b0, header: 1'b0, data: 16'd0, queued: $realtime});
  endfunction

  function automatic logic [15:0] header_word(input int station, input bit write, input logic [7:0] address);
    return {3'(station), write, 4'(random_word()), address};
  endfunction

  function automatic void ring_frame(input int station, input bit write, input logic [7:0] address,
                                     input logic [15:0] data);
    ring_word(1'b1, header_word(station, write, address));
    ring_word(1'b0, data);
  endfunction

  function automatic void ring_frame_to(input int station, input bit write, input int low, input int high);
    logic [7:0] address;
    address = 8'(random_range(low, high));
    ring_frame(station, write, address, 16'(random_word()));
  endfunction

  function automatic int own_station();
    return 1 + int'(pipe_id);
  endfunction

  // a core-register access, then idle words until its handshake is over
  function automatic void core_access(input bit write, input logic [7:0] address, input logic [15:0] data);
    ring_frame(own_station(), write, address, data);
    ring_idle(RING_ACCESS_GAP);
  endfunction

  function automatic void read_back_registers();
    core_access(1'b0, CORRECTED_ADDRESS, 16'(random_word()));
    ring_frame(own_station(), 1'b0, RDATA_ADDRESS, 16'(random_word()));
    core_access(1'b0, UNCORRECTABLE_ADDRESS, 16'(random_word()));
    ring_frame(own_station(), 1'b0, RDATA_ADDRESS, 16'(random_word()));
    core_access(1'b0, INJECT_ADDRESS, 16'(random_word()));
    ring_frame(own_station(), 1'b0, RDATA_ADDRESS, 16'(random_word()));
    ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
  endfunction

  function automatic logic [15:0] inject_value(input int bit_a, input bit flip_a, input int bit_b, input bit flip_b);
    return {1'b0, flip_b, 6'(bit_b), 1'b0, flip_a, 6'(bit_a)};
  endfunction

  // a random ring word or frame, for this station or another
  function automatic void random_ring_traffic();
    int kind;
    int station;
    bit write;
    logic [7:0] address;
    kind = random_range(0, 15);
    station = chance(60) ? own_station() : random_range(0, 7);
    case (kind)
      0, 1: ring_frame(station, 1'b0, STATUS_ADDRESS, 16'(random_word()));
      2: ring_frame(station, 1'b0, RDATA_ADDRESS, 16'(random_word()));
      3: ring_frame(station, 1'b0, STATION_ADDRESS, 16'(random_word()));
      4: ring_frame(station, 1'b1, RDATA_ADDRESS, 16'(random_word()));
      5: ring_frame(station, 1'b1, STATUS_ADDRESS, 16'(random_word()));
      6: ring_frame_to(station, 1'b1, 2, 15);
      7: ring_frame_to(station, 1'b0, 3, 15);
      8: begin
        write = random_word() % 2 == 1;
        address = 8'(random_word());
        ring_word(1'b1, header_word(station, write, address));
        ring_idle(random_range(1, 3));
        ring_word(1'b0, 16'(random_word()));
      end
      9: ring_word(1'b0, 16'(random_word()));
      10: begin
        ring_word(1'b1, header_word(station, 1'b0, STATION_ADDRESS));
        ring_word(1'b1, header_word(station, 1'b0, STATUS_ADDRESS));
        ring_word(1'b0, 16'(random_word()));
      end
      11: begin
        ring_frame_to(own_station(), 1'b0, 16, 19);
        ring_idle(random_range(0, RING_ACCESS_GAP));
      end
      12: begin
        ring_frame(own_station(), 1'b1, INJECT_ADDRESS, 16'(random_word()));
        ring_idle(random_range(0, RING_ACCESS_GAP));
      end
      13: begin
        ring_frame_to(own_station(), 1'b1, 16, 255);
        ring_idle(random_range(0, RING_ACCESS_GAP));
      end
      14: ring_idle(random_range(1, 6));
      default: ring_frame_to(station, 1'b1, 16, 255);
    endcase
  endfunction

  // random entries: keys, node reads and writes at every stage
  function automatic void random_core_traffic(input int count, input int write_percent, input int read_percent);
    offer_t offer;
    int gap;
    int kind;
    for (int n = 0; n < count; n++) begin
      gap = chance(70) ? 0 : random_range(1, 6);
      kind = random_range(0, 99);
      if (kind < write_percent)
        offer = random_write(gap);
      else if (kind < write_percent + read_percent)
        offer = random_read(gap);
      else
        offer = random_key(gap);
      send(offer);
    end
  endfunction

  // start of every run

  task automatic start_run(input int pipe);
    pipe_id = 2'(pipe);
    model = new(pipe);
    random_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    core_noise_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    ring_noise_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    void'(random_word());
    ring_edges(3);
    release_ring_reset();
    release_core_reset();
    wait (rst_ring_sync_n === 1'b1 && ring_rst_sync_n === 1'b1);
    ring_edges(QUIET_EDGES + 3);
    fill_memory();
  endtask

  task automatic finish_run(input string summary);
    wait_core_idle();
    wait_ring_idle();
    if (model.error != "")
      fail(model.error);
    $display("%s: %s", test_name, summary);
    $display("%s: %0d cycles and %0d ring cycles checked, %0d keys and %0d node operations taken, %0d discarded",
             test_name, checked_cycles, checked_ring_cycles, model.keys_taken, model.nodes_taken, model.discarded);
    $display("FIGURE cycles %0d", model.clk_edge);
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic test_workload();
    start_run(0);
    for (int round = 0; round < 6; round++) begin
      credit_lag = round % 3 == 2 ? 6 : random_range(0, 2);
      random_core_traffic(900, 12, 14);
      for (int n = 0; n < 90; n++)
        random_ring_traffic();
      while (core_queue.size() > 0 || ring_queue.size() > 0)
        clk_edges(16);
    end
    credit_lag = 0;
    read_back_registers();
    finish_run($sformatf("%0d core-register writes and %0d reads, %0d refused", model.core_writes,
                         model.core_reads, model.refused_accesses));
  endtask

  // every stage: a single error at every bit, then double errors and flips that cancel, seen
  // by node reads and by keys
  task automatic test_ecc();
    logic [3:0] root;
    logic [23:0] dest;
    int address;
    int bit_a;
    int bit_b;
    start_run(1);
    for (int stage = 0; stage < STAGES; stage++) begin
      address = random_range(0, 255);
      make_path(stage, address, root, dest);
      wait_core_idle();
      for (int position = 0; position < CODE_BITS; position++) begin
        core_access(1'b1, INJECT_ADDRESS, inject_value(position, 1'b1, random_range(0, 63), 1'b0));
        wait_ring_idle();
        send(node_offer(1'b1, stage, address, random_node(stage)));
        send(node_offer(1'b0, stage, address));
        send(key_offer(root, dest, random_range(0, 2)));
      end
      for (int pattern = 0; pattern < 6; pattern++) begin
        case (pattern)
          0: begin bit_a = random_range(0, 63); bit_b = (bit_a + random_range(1, 63)) % 64; end
          1: begin bit_a = random_range(0, 63); bit_b = bit_a; end
          2: begin bit_a = 63; bit_b = 0; end
          3: begin bit_a = 0; bit_b = 1 << random_range(0, 5); end
          4: begin bit_a = random_range(3, 63); bit_b = 1 << random_range(0, 5); end
          default: begin bit_a = random_range(0, 63); bit_b = random_range(0, 63); end
        endcase
        if (pattern == 5)
          core_access(1'b1, INJECT_ADDRESS, inject_value(bit_a, 1'b0, bit_b, 1'b1));
        else
          core_access(1'b1, INJECT_ADDRESS, inject_value(bit_a, 1'b1, bit_b, 1'b1));
        core_access(1'b0, INJECT_ADDRESS, 16'(random_word()));
        ring_frame(own_station(), 1'b0, RDATA_ADDRESS, 16'(random_word()));
        wait_ring_idle();
        send(node_offer(1'b1, stage, address, random_node(stage)));
        send(node_offer(1'b0, stage, address));
        repeat (3)
          send(key_offer(root, dest, random_range(0, 2)));
        send(node_offer(1'b0, stage, address, '0, 3));
        random_core_traffic(6, 0, 30);
        wait_core_idle();
        read_back_registers();
      end
      if (stage % 2 == 1) begin
        core_access(1'b1, CORRECTED_ADDRESS, 16'(random_word()));
        core_access(1'b1, UNCORRECTABLE_ADDRESS, 16'(random_word()));
        read_back_registers();
      end
      wait_ring_idle();
    end
    test_inject_collision();
    if (model.corrected_reads < STAGES * CODE_BITS || model.uncorrectable_reads < STAGES)
      fail($sformatf("only %0d corrected and %0d uncorrectable reads", model.corrected_reads, model.uncorrectable_reads));
    finish_run($sformatf("%0d reads corrected, %0d uncorrectable", model.corrected_reads, model.uncorrectable_reads));
  endtask

  // a host write of INJECT that takes effect at the edge that clears the flips of a node write
  task automatic test_inject_collision();
    longint start_edge;
    for (int offset = 0; offset < 6; offset++) begin
      wait_ring_idle();
      core_access(1'b1, INJECT_ADDRESS, inject_value(5, 1'b1, 0, 1'b0));
      wait_ring_idle();
      ring_schedule[model.ring_edge + 2] = scheduled_word(1'b1, header_word(own_station(), 1'b1, INJECT_ADDRESS));
      ring_schedule[model.ring_edge + 3] = scheduled_word(1'b0, inject_value(9, 1'b1, 0, 1'b0));
      ring_edges(3);
      start_edge = model.clk_edge;
      core_schedule[start_edge + offset + 2] = node_offer(1'b1, 3, 17, random_node(3));
      wait_ring_idle();
      send(node_offer(1'b0, 3, 17));
      send(node_offer(1'b1, 4, 18, random_node(4)));
      send(node_offer(1'b0, 4, 18));
      wait_core_idle();
      read_back_registers();
    end
    wait_ring_idle();
    if (model.inject_collisions == 0)
      fail("no host write of INJECT met a node write's flips");
  endtask

  // the key walk meets a single error at every stage, then a double error, until both
  // counters saturate
  task automatic test_saturate();
    logic [3:0] root;
    logic [23:0] dest;
    logic [3:0] fault_root;
    logic [23:0] fault_dest;
    int node [STAGES];
    int bits [STAGES];
    int width;
    start_run(0);
    dest = 24'(random_word());
    for (int s = 0; s < STAGES; s++) begin
      node[s] = random_range(0, (256 >> stride(s)) - 1);
      bits[s] = random_range(0, (1 << stride(s)) - 1);
      width = 24 - stride_offset(s);
      dest = dest & ~(24'(((1 << stride(s)) - 1)) << (width - stride(s)));
      dest = dest | (24'(bits[s]) << (width - stride(s)));
    end
    root = 4'(node[0]);
    for (int s = 0; s < STAGES; s++) begin
      core_access(1'b1, INJECT_ADDRESS, inject_value(random_range(0, 63), 1'b1, 0, 1'b0));
      wait_ring_idle();
      send(node_offer(1'b1, s, (node[s] << stride(s)) | bits[s],
                      chain_node(s < STAGES - 1, s < STAGES - 1 ? node[s + 1] : 0, 1'b1)));
      wait_core_idle();
    end
    fault_root = root ^ 4'd1;
    fault_dest = dest;
    core_access(1'b1, INJECT_ADDRESS, inject_value(7, 1'b1, 40, 1'b1));
    wait_ring_idle();
    send(node_offer(1'b1, 0, walk_address(0, 6'(fault_root), fault_dest), random_node(0)));
    wait_core_idle();

    // corrected count: eight errors a key
    for (int n = 0; n < 8200; n++)
      send(key_offer(root, dest));
    while (core_queue.size() > 0)
      clk_edges(64);
    wait_core_idle();
    read_back_registers();
    wait_ring_idle();
    if (!model.saturated_corrected)
      fail("CORRECTED_COUNT did not saturate");

    // uncorrectable count: one error a key, read while it counts
    for (int n = 0; n < 65600; n++)
      send(key_offer(fault_root, fault_dest));
    while (core_queue.size() > 0) begin
      clk_edges(4096);
      read_back_registers();
    end
    wait_core_idle();
    read_back_registers();
    core_access(1'b1, UNCORRECTABLE_ADDRESS, 16'(random_word()));
    read_back_registers();
    wait_ring_idle();
    if (!model.saturated_uncorrectable)
      fail("UNCORRECTABLE_COUNT did not saturate");
    finish_run("both counters saturated");
  endtask

  // the core reset, so that rst_sync_n first holds the core at edge held
  task automatic core_reset_from(input longint held);
    if (model.clk_edge >= held - 2)
      fail("a core reset is timed too late");
    while (model.clk_edge < held - 2)
      clk_edges(1);
    #0.05;
    core_block_n = 1'b0;
  endtask

  // the core reset, so that rst_ring_sync_n is first low at ring edge low
  task automatic core_reset_at_ring(input longint low);
    while (model.ring_edge < low - 1)
      ring_edges(1);
    @(posedge clk);
    #0.1;
    core_block_n = 1'b0;
  endtask

  // Released just after edge R, rst_sync_n is low at R + 2 and high at R + 3, so that
  // R + 2 and R + 3 must refuse a transfer and R + 4 must take one.
  task automatic release_with_offers(input bit key_first);
    longint released;
    offer_t writes [3];
    for (int n = 0; n < 3; n++)
      writes[n] = random_write();
    @(posedge clk);
    #0.1;
    core_block_n = 1'b1;
    released = model.clk_edge;
    core_schedule[released + 2] = key_first ? random_key() : writes[0];
    core_schedule[released + 3] = key_first ? writes[1] : random_key();
    core_schedule[released + 4] = chance(50) ? random_key() : writes[2];
    core_schedule[released + 5] = random_key();
    for (int n = 0; n < 3; n++)
      core_schedule[released + 8 + n] = node_offer(1'b0, writes[n].stage, writes[n].address);
  endtask

  // node writes that reach their stage one edge before, at and after the first edge that
  // the reset holds, among keys in flight
  task automatic sweep_write_timing();
    longint transfer;
    longint stage_edge;
    int address;
    for (int stage = 0; stage < STAGES; stage++)
      for (int offset = -1; offset <= 1; offset++) begin
        wait_core_idle();
        address = random_range(0, 255);
        transfer = model.clk_edge + 12;
        for (int n = -8; n <= 8; n++)
          if (n != 0)
            core_schedule[transfer + n] = random_key();
        core_schedule[transfer] = node_offer(1'b1, stage, address, random_node(stage));
        stage_edge = transfer + 2 + 3 * stage;
        core_reset_from(stage_edge + offset);
        clk_edges(random_range(1, 4));
        release_with_offers(offset != 0);
        wait_core_idle();
        send(node_offer(1'b0, stage, address));
        random_core_traffic(20, 20, 20);
        wait_core_idle();
      end
  endtask

  // core-register accesses whose data word comes before, at and after the core reset
  // reaches the station's core side
  task automatic sweep_access_timing();
    longint data_edge;
    bit write;
    for (int offset = -2; offset <= 7; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        wait_ring_idle();
        core_access(1'b1, INJECT_ADDRESS, random_inject());
        wait_ring_idle();
        write = kind == 1;
        data_edge = model.ring_edge + 3;
        ring_schedule[data_edge - 1] = scheduled_word(1'b1, header_word(own_station(), write, write ? INJECT_ADDRESS : CORRECTED_ADDRESS));
        ring_schedule[data_edge] = scheduled_word(1'b0, inject_value(random_range(0, 63), 1'b0, 5, 1'b0));
        core_reset_at_ring(data_edge + offset);
        for (int n = 0; n < 4; n++)
          ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
        ring_frame(own_station(), 1'b0, INJECT_ADDRESS, 16'(random_word()));
        ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
        wait_ring_idle();
        release_core_reset();
        ring_edges(8);
        read_back_registers();
        ring_frame(own_station(), 1'b1, STATUS_ADDRESS, 16'h0002);
        ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
      end
  endtask

  // core-register accesses whose data word comes at the first and second edge at which
  // rst_ring_sync_n is high again
  task automatic sweep_access_release();
    for (int offset = 0; offset < 3; offset++) begin
      wait_ring_idle();
      assert_core_reset();
      ring_edges(4);
      for (int n = 0; n < 2; n++)
        ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
      wait_ring_idle();
      release_core_reset();
      ring_edges(1);
      // rst_ring_sync_n is first high two edges later
      ring_schedule[model.ring_edge + 1 + offset] = scheduled_word(1'b1, header_word(own_station(), 1'b1, INJECT_ADDRESS));
      ring_schedule[model.ring_edge + 2 + offset] = scheduled_word(1'b0, inject_value(offset + 20, 1'b0, 3, 1'b0));
      wait_ring_idle();
      read_back_registers();
      ring_frame(own_station(), 1'b1, STATUS_ADDRESS, 16'h0002);
    end
  endtask

  // a short core reset that cuts an access at the edge after its data word and ends before
  // the core side could take it
  task automatic sweep_short_reset();
    longint data_edge;
    bit write;
    for (int trial = 0; trial < 16; trial++) begin
      wait_ring_idle();
      write = trial % 4 != 3;
      data_edge = model.ring_edge + 3;
      ring_schedule[data_edge - 1] = scheduled_word(1'b1, header_word(own_station(), write, write ? INJECT_ADDRESS : CORRECTED_ADDRESS));
      ring_schedule[data_edge] = scheduled_word(1'b0, inject_value(random_range(0, 63), 1'b0, 9, 1'b0));
      while (model.ring_edge < data_edge - 1)
        ring_edges(1);
      #0.05;
      core_block_n = 1'b0;
      @(posedge ring_clk);
      #(0.05 + 0.06 * trial);
      core_block_n = 1'b1;
      ring_edges(8);
      read_back_registers();
      ring_frame(own_station(), 1'b1, STATUS_ADDRESS, 16'h0002);
    end
  endtask

  task automatic test_core_reset();
    start_run(2);
    sweep_write_timing();
    sweep_access_timing();
    sweep_access_release();
    sweep_short_reset();

    // random core resets among keys, node operations and ring accesses
    for (int round = 0; round < 12; round++) begin
      random_core_traffic(200, 15, 15);
      for (int n = 0; n < 8; n++)
        random_ring_traffic();
      clk_edges(random_range(20, 150));
      assert_core_reset();
      clk_edges(random_range(1, 8));
      release_with_offers(chance(50));
      while (core_queue.size() > 0)
        clk_edges(16);
      wait_core_idle();
    end
    read_back_registers();
    finish_run($sformatf("%0d entries discarded, %0d accesses refused and %0d cut short", model.discarded,
                         model.refused_accesses, model.cut_accesses));
  endtask

  // ring words at the edges around the end of the quiet time
  task automatic sweep_quiet_edges();
    for (int offset = 4; offset <= 7; offset++) begin
      wait_ring_idle();
      assert_ring_reset();
      ring_edges(random_range(2, 5));
      release_ring_reset();
      ring_edges(2);
      // ring_rst_sync_n is first high at the next edge, and the seventh takes ring input
      ring_schedule[model.ring_edge + offset] = scheduled_word(1'b1, header_word(own_station(), 1'b0, STATION_ADDRESS));
      ring_schedule[model.ring_edge + offset + 1] = scheduled_word(1'b0, 16'(random_word()));
      ring_schedule[model.ring_edge + offset + 2] = scheduled_word(1'b0, 16'(random_word()));
      wait_ring_idle();
      ring_frame(own_station(), 1'b0, STATION_ADDRESS, 16'(random_word()));
    end
  endtask

  // ring resets that cut a core-register access short, at each edge of its handshake
  task automatic sweep_ring_cut();
    longint data_edge;
    logic [15:0] value;
    for (int offset = -1; offset <= 7; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        wait_ring_idle();
        value = random_inject();
        core_access(1'b1, INJECT_ADDRESS, value);
        wait_ring_idle();
        data_edge = model.ring_edge + 3;
        ring_schedule[data_edge - 1] = scheduled_word(1'b1, header_word(own_station(), kind == 1, kind == 1 ? INJECT_ADDRESS : UNCORRECTABLE_ADDRESS));
        ring_schedule[data_edge] = scheduled_word(1'b0, value);
        while (model.ring_edge < data_edge + offset - 2)
          ring_edges(1);
        #0.05;
        ring_block_n = 1'b0;
        ring_edges(random_range(2, 4));
        release_ring_reset();
        ring_edges(QUIET_EDGES + 4);
        ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
        ring_frame(own_station(), 1'b0, RDATA_ADDRESS, 16'(random_word()));
        read_back_registers();
      end
  endtask

  // ring resets from D - 1 to D + 4 in steps of 0.2 ns against a read of INJECT, with RDATA
  // read at every second edge until the ring side is held
  task automatic sweep_read_cancel();
    longint data_edge;
    logic [15:0] kept;
    logic [15:0] value;
    for (int late = 0; late < 2; late++)
      for (int step = 0; step < 100; step++) begin
        wait_ring_idle();
        kept = 16'(random_word()) | 16'h8000;
        value = random_inject();
        if (value == 16'd0)
          value = 16'h0001;
        core_access(1'b1, INJECT_ADDRESS, value);
        ring_frame(own_station(), 1'b1, RDATA_ADDRESS, kept);
        wait_ring_idle();
        ring_edges(random_range(0, 3));
        data_edge = model.ring_edge + 3;
        ring_schedule[data_edge - 1] = scheduled_word(1'b1, header_word(own_station(), 1'b0, INJECT_ADDRESS));
        ring_schedule[data_edge] = scheduled_word(1'b0, 16'(random_word()));
        for (int n = 1; n < 12; n += 2) begin
          ring_schedule[data_edge + n] = scheduled_word(1'b1, header_word(own_station(), 1'b0, RDATA_ADDRESS));
          ring_schedule[data_edge + n + 1] = scheduled_word(1'b0, 16'(random_word()));
        end
        while (model.ring_edge < data_edge - 1 + step / 20)
          ring_edges(1);
        #(0.05 + 0.2 * (step % 20));
        ring_fall_late = late == 1;
        ring_block_n = 1'b0;
        ring_edges(random_range(2, 4));
        release_ring_reset();
        ring_fall_late = 1'b0;
        ring_edges(QUIET_EDGES + 4);
        ring_frame(own_station(), 1'b0, RDATA_ADDRESS, 16'(random_word()));
        ring_frame(own_station(), 1'b0, STATUS_ADDRESS, 16'(random_word()));
      end
    wait_ring_idle();
    if (model.cancelled_reads_seen == 0)
      fail("no RDATA read followed the load of a read that the ring reset cancelled");
  endtask

  task automatic test_ring_reset();
    start_run(3);
    sweep_quiet_edges();
    sweep_ring_cut();
    sweep_read_cancel();

    // random ring resets among ring frames, with the core buses busy throughout
    for (int round = 0; round < 16; round++) begin
      random_core_traffic(150, 10, 20);
      for (int n = 0; n < 25; n++)
        random_ring_traffic();
      ring_edges(random_range(5, 60));
      assert_ring_reset();
      ring_edges(random_range(1, 5));
      release_ring_reset();
      while (ring_queue.size() > 0)
        ring_edges(8);
    end
    read_back_registers();
    finish_run($sformatf("%0d accesses refused, %0d reads cancelled, %0d of them loading 0 into RDATA and %0d RDATA reads after it",
                         model.refused_accesses, model.cancelled_reads, model.cancelled_zero_loads, model.cancelled_reads_seen));
  endtask

  initial begin
    #0;
    #0;
    case (test_name)
      "workload": test_workload();
      "ecc": test_ecc();
      "saturate": test_saturate();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
