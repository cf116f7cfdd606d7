package lpm_model_pkg;

  import lpm_pkg::*;

  localparam int MAX_SHAPES = 32;
  localparam int MAX_CHANGES = 8;
  localparam int MAX_RESULTS = 8;
  localparam int MAX_STAGES = 8;

  localparam int CHANGE_SELECTOR = 0;
  localparam int CHANGE_NODE = 1;
  localparam int CHANGE_MIGRATION = 2;

  typedef struct packed {
    logic        hit;
    logic        fault;
    logic [19:0] hop;
    logic [5:0]  length;
  } result_t;

  typedef struct packed {
    logic [31:0] prefix;
    logic [5:0]  length;
    logic [19:0] hop;
  } route_t;

  // a prefix below the selector byte: the top r bits of bits are significant
  typedef struct packed {
    logic [23:0] bits;
    logic [4:0]  r;
    logic [19:0] hop;
  } tail_t;

  typedef struct packed {
    logic [2:0]  stage;
    logic [7:0]  address;
    logic [56:0] data;
  } node_write_t;

  // xorshift, so that a seed gives the same table in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void random_seed(input int seed);
    random_state = 32'(seed) * 32'h9e37_79b9 ^ 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h2545_f491;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // ecc

  // data bits 0 to 56 fill the positions that are not powers of two, from 3 up
  function automatic logic [63:0] ecc_place(input logic [56:0] data);
    return {data[56:26], 1'b0, data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b000};
  endfunction

  function automatic logic [56:0] ecc_extract(input logic [63:0] word);
    return {word[63:33], word[31:17], word[15:9], word[7:5], word[3]};
  endfunction

  function automatic logic [5:0] ecc_syndrome(input logic [63:0] word);
    return {^(word & 64'hffff_ffff_0000_0000), ^(word & 64'hffff_0000_ffff_0000), ^(word & 64'hff00_ff00_ff00_ff00),
            ^(word & 64'hf0f0_f0f0_f0f0_f0f0), ^(word & 64'hcccc_cccc_cccc_cccc), ^(word & 64'haaaa_aaaa_aaaa_aaaa)};
  endfunction

  function automatic logic [63:0] ecc_encode(input logic [56:0] data);
    logic [63:0] word;
    logic [5:0] check;
    word = ecc_place(data);
    check = ecc_syndrome(word);
    word[32] = check[5];
    word[16] = check[4];
    word[8] = check[3];
    word[4] = check[2];
    word[2] = check[1];
    word[1] = check[0];
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic void ecc_decode(input logic [63:0] word, output logic [56:0] data,
                                     output bit corrected, output bit uncorrectable);
    logic [63:0] fixed;
    logic [5:0] syndrome;
    bit odd;
    syndrome = ecc_syndrome(word);
    odd = ^word;
    fixed = word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome != 0 && odd) begin
      fixed[syndrome] = ~fixed[syndrome];
      corrected = 1'b1;
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end else if (odd) begin
      corrected = 1'b1;
    end
    data = ecc_extract(fixed);
  endfunction

  function automatic logic [63:0] ecc_clean(input logic [63:0] word);
    logic [56:0] data;
    bit corrected;
    bit uncorrectable;
    ecc_decode(word, data, corrected, uncorrectable);
    return ecc_encode(data);
  endfunction

  // field packing

  function automatic logic [33:0] make_selector(input int owner, input bit replica_valid, input int replica,
                                                input bit root_valid, input int root,
                                                input logic [19:0] default_hop, input int default_length);
    selector_entry_t entry;
    entry.owner = 2'(owner);
    entry.replica_valid = replica_valid;
    entry.replica = 2'(replica);
    entry.root_valid = root_valid;
    entry.root = 4'(root);
    entry.default_hop = default_hop;
    entry.default_length = 4'(default_length);
    return entry;
  endfunction

  function automatic logic [56:0] make_node(input bit child_valid, input int child, input bit hop_valid,
                                            input logic [19:0] hop, input int length,
                                            input logic [22:0] reserved);
    node_entry_t entry;
    entry.child_valid = child_valid;
    entry.child = 6'(child);
    entry.hop_valid = hop_valid;
    entry.hop = hop;
    entry.length = 6'(length);
    entry.reserved = reserved;
    return entry;
  endfunction

  function automatic int stage_nodes(input int stage);
    return 256 >> stride(stage);
  endfunction

  function automatic int node_index_bits(input int stage);
    return 8 - stride(stage);
  endfunction

  function automatic int stride_bits(input logic [23:0] bits, input int stage);
    int width;
    int offset;
    width = stride(stage);
    offset = stride_offset(stage);
    return int'((bits >> (24 - offset - width)) & ((1 << width) - 1));
  endfunction

  // the engine's tables as the host programmed them, and the routing table they were built from
  class lpm_model;

    string model_error = "";

    logic [33:0] selector_base [256];
    bit          selector_known [256];
    logic [63:0] node_base [PIPELINES][MAX_STAGES][256];
    bit          node_known [PIPELINES][MAX_STAGES][256];

    int          change_count = 0;
    int          change_next_order = 0;
    int          change_order [MAX_CHANGES];
    int          change_kind [MAX_CHANGES];
    int          change_depends [MAX_CHANGES];
    int          change_subtrie [MAX_CHANGES];
    logic [33:0] change_selector [MAX_CHANGES];
    logic [3:0]  change_mask [MAX_CHANGES];
    int          change_stage [MAX_CHANGES];
    int          change_address [MAX_CHANGES];
    logic [63:0] change_word [MAX_CHANGES][PIPELINES];
    int          change_source [MAX_CHANGES];
    int          change_target [MAX_CHANGES];
    logic [63:0] change_map [MAX_CHANGES][MAX_STAGES];
    bit          change_flips [MAX_CHANGES];

    function automatic void model_reset();
      for (int b = 0; b < 256; b++) begin
        selector_base[b] = '0;
        selector_known[b] = 1'b0;
      end
      for (int p = 0; p < PIPELINES; p++)
        for (int s = 0; s < MAX_STAGES; s++)
          for (int a = 0; a < 256; a++) begin
            node_base[p][s][a] = '0;
            node_known[p][s][a] = 1'b0;
          end
      change_count = 0;
    endfunction

    function automatic int change_slot(input int order);
      for (int i = 0; i < change_count; i++)
        if (change_order[i] == order)
          return i;
      return -1;
    endfunction

    function automatic int new_change(input int kind, input int depends);
      int slot;
      if (change_count == MAX_CHANGES) begin
        model_error = "too many table changes in flight";
        return -1;
      end
      slot = change_count;
      change_count++;
      change_order[slot] = change_next_order;
      change_next_order++;
      change_kind[slot] = kind;
      change_depends[slot] = depends;
      change_subtrie[slot] = 0;
      change_selector[slot] = '0;
      change_mask[slot] = '0;
      change_stage[slot] = 0;
      change_address[slot] = 0;
      for (int p = 0; p < PIPELINES; p++)
        change_word[slot][p] = '0;
      change_source[slot] = 0;
      change_target[slot] = 0;
      for (int s = 0; s < MAX_STAGES; s++)
        change_map[slot][s] = '0;
      change_flips[slot] = 1'b0;
      return slot;
    endfunction

    function automatic int open_selector_change(input int subtrie, input logic [33:0] value, input int depends);
      int slot;
      slot = new_change(CHANGE_SELECTOR, depends);
      if (slot < 0)
        return -1;
      change_subtrie[slot] = subtrie;
      change_selector[slot] = value;
      return change_order[slot];
    endfunction

    function automatic int open_node_change(input logic [3:0] mask, input int stage, input int address,
                                            input logic [63:0] words [PIPELINES], input int depends);
      int slot;
      slot = new_change(CHANGE_NODE, depends);
      if (slot < 0)
        return -1;
      change_mask[slot] = mask;
      change_stage[slot] = stage;
      change_address[slot] = address;
      for (int p = 0; p < PIPELINES; p++)
        change_word[slot][p] = words[p];
      return change_order[slot];
    endfunction

    function automatic int open_migration_change(input int subtrie, input int source, input int target,
                                                 input logic [63:0] map [MAX_STAGES], input bit flips);
      int slot;
      slot = new_change(CHANGE_MIGRATION, -1);
      if (slot < 0)
        return -1;
      change_subtrie[slot] = subtrie;
      change_source[slot] = source;
      change_target[slot] = target;
      for (int s = 0; s < MAX_STAGES; s++)
        change_map[slot][s] = map[s];
      change_flips[slot] = flips;
      return change_order[slot];
    endfunction

    function automatic logic [33:0] selector_value(input int subtrie, input int applied, output bit known);
      logic [33:0] value;
      bit flip;
      int target;
      bit found;
      flip = 1'b0;
      target = 0;
      found = 1'b0;
      value = '0;
      known = 1'b0;
      for (int i = change_count - 1; i >= 0 && !found; i--) begin
        if (applied[i] && change_subtrie[i] == subtrie) begin
          if (change_kind[i] == CHANGE_SELECTOR) begin
            value = change_selector[i];
            known = 1'b1;
            found = 1'b1;
          end else if (change_kind[i] == CHANGE_MIGRATION && change_flips[i] && !flip) begin
            flip = 1'b1;
            target = change_target[i];
          end
        end
      end
      if (!found) begin
        value = selector_base[subtrie];
        known = selector_known[subtrie];
      end
      if (flip) begin
        value[2] = 1'b1;
        value[4:3] = 2'(target);
      end
      return value;
    endfunction

    function automatic logic [63:0] node_value(input int pipeline, input int stage, input int address,
                                               input int applied, output bit known);
      logic [63:0] word;
      int current;
      bit copied;
      bit found;
      current = pipeline;
      copied = 1'b0;
      found = 1'b0;
      word = '0;
      known = 1'b0;
      for (int i = change_count - 1; i >= 0 && !found; i--) begin
        if (applied[i]) begin
          if (change_kind[i] == CHANGE_NODE && change_mask[i][current] && change_stage[i] == stage &&
              change_address[i] == address) begin
            word = change_word[i][current];
            known = 1'b1;
            found = 1'b1;
          end else if (change_kind[i] == CHANGE_MIGRATION && change_target[i] == current &&
                       change_map[i][stage][address >> stride(stage)]) begin
            if (!change_flips[i]) begin
              // a migration that stops leaves the target's copy unknown
              return '0;
            end
            current = change_source[i];
            copied = 1'b1;
          end
        end
      end
      if (!found) begin
        word = node_base[current][stage][address];
        known = node_known[current][stage][address];
      end
      if (copied)
        word = ecc_clean(word);
      return word;
    endfunction

    // apply one change to the base state and drop it from the list
    function automatic void commit_change(input int order);
      int slot;
      bit known;
      logic [63:0] word;
      slot = change_slot(order);
      if (slot < 0)
        return;
      case (change_kind[slot])
        CHANGE_SELECTOR: begin
          selector_base[change_subtrie[slot]] = change_selector[slot];
          selector_known[change_subtrie[slot]] = 1'b1;
        end
        CHANGE_NODE: begin
          for (int p = 0; p < PIPELINES; p++)
            if (change_mask[slot][p]) begin
              node_base[p][change_stage[slot]][change_address[slot]] = change_word[slot][p];
              node_known[p][change_stage[slot]][change_address[slot]] = 1'b1;
            end
        end
        default: begin
          for (int s = 0; s < STAGES; s++)
            for (int a = 0; a < 256; a++)
              if (change_map[slot][s][a >> stride(s)]) begin
                if (change_flips[slot]) begin
                  word = node_base[change_source[slot]][s][a];
                  node_base[change_target[slot]][s][a] = ecc_clean(word);
                  node_known[change_target[slot]][s][a] = node_known[change_source[slot]][s][a];
                end else begin
                  node_known[change_target[slot]][s][a] = 1'b0;
                end
              end
          if (change_flips[slot]) begin
            selector_base[change_subtrie[slot]][2] = 1'b1;
            selector_base[change_subtrie[slot]][4:3] = 2'(change_target[slot]);
          end
        end
      endcase
      for (int i = slot; i < change_count - 1; i++) begin
        change_order[i] = change_order[i + 1];
        change_kind[i] = change_kind[i + 1];
        change_depends[i] = change_depends[i + 1];
        change_subtrie[i] = change_subtrie[i + 1];
        change_selector[i] = change_selector[i + 1];
        change_mask[i] = change_mask[i + 1];
        change_stage[i] = change_stage[i + 1];
        change_address[i] = change_address[i + 1];
        for (int p = 0; p < PIPELINES; p++)
          change_word[i][p] = change_word[i + 1][p];
        change_source[i] = change_source[i + 1];
        change_target[i] = change_target[i + 1];
        for (int s = 0; s < MAX_STAGES; s++)
          change_map[i][s] = change_map[i + 1][s];
        change_flips[i] = change_flips[i + 1];
      end
      change_count--;
    endfunction

    function automatic bit subset_valid(input int applied);
      for (int i = 0; i < change_count; i++) begin
        if (applied[i] && change_depends[i] >= 0) begin
          int slot;
          slot = change_slot(change_depends[i]);
          if (slot >= 0 && !applied[slot])
            return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // lookups

    function automatic void walk(input logic [31:0] dest, input logic [33:0] selector, input int pipeline,
                                 input int applied, output result_t result,
                                 output int corrected_reads, output int uncorrectable_reads);
      selector_entry_t entry;
      node_entry_t node;
      bit best_valid;
      logic [19:0] best_hop;
      logic [5:0] best_length;
      bit fault;
      int index;
      entry = selector;
      best_valid = 1'b0;
      best_hop = '0;
      best_length = '0;
      fault = 1'b0;
      corrected_reads = 0;
      uncorrectable_reads = 0;
      if (entry.root_valid) begin
        index = int'(entry.root);
        for (int s = 0; s < STAGES; s++) begin
          int address;
          bit known;
          logic [63:0] word;
          logic [56:0] data;
          bit corrected;
          bit uncorrectable;
          bit next;
          address = index * (1 << stride(s)) + stride_bits(dest[23:0], s);
          word = node_value(pipeline, s, address, applied, known);
          if (!known) begin
            model_error = $sformatf("walk of %h reached unprogrammed word %0d of stage %0d in pipeline %0d",
                                    dest, address, s, pipeline);
          end
          ecc_decode(word, data, corrected, uncorrectable);
          next = 1'b0;
          if (uncorrectable) begin
            fault = 1'b1;
            uncorrectable_reads++;
          end else begin
            if (corrected)
              corrected_reads++;
            node = data;
            if (node.hop_valid) begin
              best_valid = 1'b1;
              best_hop = node.hop;
              best_length = node.length;
            end
            if (node.child_valid && s + 1 < STAGES) begin
              index = int'(node.child) & ((1 << node_index_bits(s + 1)) - 1);
              next = 1'b1;
            end
          end
          if (!next)
            break;
        end
      end
      result.fault = fault;
      if (best_valid) begin
        result.hit = 1'b1;
        result.hop = best_hop;
        result.length = best_length;
      end else if (entry.default_length <= 4'd8) begin
        result.hit = 1'b1;
        result.hop = entry.default_hop;
        result.length = 6'(entry.default_length);
      end else begin
        result.hit = 1'b0;
        result.hop = '0;
        result.length = '0;
      end
    endfunction

    function automatic bit add_result(inout result_t list [MAX_RESULTS], inout int count, input result_t value);
      for (int i = 0; i < count; i++)
        if (list[i] == value)
          return 1'b1;
      if (count == MAX_RESULTS)
        return 1'b0;
      list[count] = value;
      count++;
      return 1'b1;
    endfunction

    // every result that the key may return with the commands in flight, and the base result alone
    function automatic void expected_results(input logic [31:0] dest, inout result_t list [MAX_RESULTS],
                                             inout int count);
      for (int applied = 0; applied < (1 << change_count); applied++) begin
        logic [33:0] selector;
        bit known;
        selector_entry_t entry;
        result_t result;
        int corrected_reads;
        int uncorrectable_reads;
        if (!subset_valid(applied))
          continue;
        selector = selector_value(int'(dest[31:24]), applied, known);
        if (!known)
          model_error = $sformatf("key %h uses subtrie %0d, whose selector entry was never written",
                                  dest, dest[31:24]);
        entry = selector;
        walk(dest, selector, int'(entry.owner), applied, result, corrected_reads, uncorrectable_reads);
        if (!add_result(list, count, result))
          model_error = "too many possible results";
        if (entry.replica_valid) begin
          walk(dest, selector, int'(entry.replica), applied, result, corrected_reads, uncorrectable_reads);
          if (!add_result(list, count, result))
            model_error = "too many possible results";
        end
      end
    endfunction

    // the result of a key walked in one pipeline, with no change in flight
    function automatic result_t result_on(input logic [31:0] dest, input int pipeline);
      logic [33:0] selector;
      bit known;
      result_t result;
      int corrected_reads;
      int uncorrectable_reads;
      selector = selector_value(int'(dest[31:24]), 0, known);
      walk(dest, selector, pipeline, 0, result, corrected_reads, uncorrectable_reads);
      return result;
    endfunction

    // the pipeline a key uses and the errors its walk reads, with no change in flight, where the subtrie has no
    // replica or its owner holds the replica too, as after a copy onto itself
    function automatic bit error_reads(input logic [31:0] dest, output int pipeline, output int corrected_reads,
                                       output int uncorrectable_reads);
      logic [33:0] selector;
      bit known;
      selector_entry_t entry;
      result_t result;
      selector = selector_value(int'(dest[31:24]), 0, known);
      entry = selector;
      pipeline = int'(entry.owner);
      walk(dest, selector, pipeline, 0, result, corrected_reads, uncorrectable_reads);
      return change_count == 0 && (!entry.replica_valid || entry.replica == entry.owner);
    endfunction

    // routing table as the host holds it

    route_t      short_routes [$];
    tail_t       shape_tails [MAX_SHAPES][$];
    bit          shape_valid [MAX_SHAPES];
    int          shape_root [MAX_SHAPES];
    int          shape_count = 0;
    int          subtrie_shape [256];
    bit          subtrie_used [256];
    int          subtrie_owner [256];
    bit          subtrie_replica_valid [256];
    int          subtrie_replica [256];
    int          subtrie_empty_length [256];
    int          subtrie_empty_root [256];

    // node slots: the shape using each node of each stage, -1 when free
    int          slot_shape [MAX_STAGES][64];
    int          slot_preferred [MAX_STAGES][$];
    int          node_path_slot [longint];
    logic [56:0] shape_image [longint];

    function automatic void table_reset();
      short_routes.delete();
      for (int i = 0; i < MAX_SHAPES; i++) begin
        shape_tails[i].delete();
        shape_valid[i] = 1'b0;
        shape_root[i] = 0;
      end
      shape_count = 0;
      for (int b = 0; b < 256; b++) begin
        subtrie_shape[b] = -1;
        subtrie_used[b] = 1'b0;
        subtrie_owner[b] = 0;
        subtrie_replica_valid[b] = 1'b0;
        subtrie_replica[b] = 0;
        subtrie_empty_length[b] = 15;
        subtrie_empty_root[b] = b % 16;
      end
      for (int s = 0; s < MAX_STAGES; s++) begin
        for (int n = 0; n < 64; n++)
          slot_shape[s][n] = -1;
        slot_preferred[s].delete();
      end
      node_path_slot.delete();
      shape_image.delete();
    endfunction

    function automatic longint path_key(input int shape, input int stage, input int path);
      return {8'(shape), 8'(stage), 16'd0, 32'(path)};
    endfunction

    function automatic longint image_key(input int shape, input int stage, input int address);
      return {8'(shape), 8'(stage), 16'd1, 32'(address)};
    endfunction

    function automatic bit tail_covers(input tail_t tail, input logic [23:0] bits);
      if (tail.r == 0)
        return 1'b1;
      return (tail.bits >> (24 - tail.r)) == (bits >> (24 - tail.r));
    endfunction

    function automatic int default_length(input int subtrie, output logic [19:0] hop);
      int best;
      best = -1;
      hop = '0;
      foreach (short_routes[i]) begin
        int length;
        length = int'(short_routes[i].length);
        if (length > best && (length == 0 || (short_routes[i].prefix[31:24] >> (8 - length)) ==
                                             (8'(subtrie) >> (8 - length)))) begin
          best = length;
          hop = short_routes[i].hop;
        end
      end
      return best;
    endfunction

    // longest prefix match over the host's table
    function automatic result_t golden(input logic [31:0] dest);
      result_t result;
      int best;
      int subtrie;
      logic [19:0] hop;
      subtrie = int'(dest[31:24]);
      best = default_length(subtrie, hop);
      result.fault = 1'b0;
      result.hit = best >= 0;
      result.hop = best >= 0 ? hop : 20'd0;
      result.length = best >= 0 ? 6'(best) : 6'd0;
      if (subtrie_shape[subtrie] >= 0) begin
        int shape;
        shape = subtrie_shape[subtrie];
        for (int i = 0; i < shape_tails[shape].size(); i++) begin
          if (8 + int'(shape_tails[shape][i].r) > best && tail_covers(shape_tails[shape][i], dest[23:0])) begin
            best = 8 + int'(shape_tails[shape][i].r);
            result.hit = 1'b1;
            result.hop = shape_tails[shape][i].hop;
            result.length = 6'(best);
          end
        end
      end
      return result;
    endfunction

    function automatic int tail_stage(input int r);
      for (int s = 0; s < STAGES; s++)
        if (r > stride_offset(s) && r <= stride_offset(s) + stride(s))
          return s;
      return -1;
    endfunction

    function automatic int allocate_slot(input int stage, input int shape);
      while (slot_preferred[stage].size() > 0) begin
        int n;
        n = slot_preferred[stage].pop_front();
        if (slot_shape[stage][n] < 0) begin
          slot_shape[stage][n] = shape;
          return n;
        end
      end
      for (int tries = 0; tries < 64; tries++) begin
        int n;
        n = int'(random_range(0, stage_nodes(stage) - 1));
        if (slot_shape[stage][n] < 0) begin
          slot_shape[stage][n] = shape;
          return n;
        end
      end
      for (int n = 0; n < stage_nodes(stage); n++)
        if (slot_shape[stage][n] < 0) begin
          slot_shape[stage][n] = shape;
          return n;
        end
      model_error = $sformatf("no free node in stage %0d", stage);
      return 0;
    endfunction

    // expand a shape into node images and return the new and changed words
    function automatic void build_shape(input int shape, output node_write_t writes [$]);
      int paths [MAX_STAGES][$];
      writes.delete();

      // nodes in use
      for (int s = 0; s < STAGES; s++) begin
        if (s == 0) begin
          if (shape_tails[shape].size() > 0)
            paths[0].push_back(0);
        end else begin
          for (int i = 0; i < shape_tails[shape].size(); i++) begin
            int r;
            int path;
            bit seen;
            r = int'(shape_tails[shape][i].r);
            if (r <= stride_offset(s))
              continue;
            path = int'(shape_tails[shape][i].bits) >> (24 - stride_offset(s));
            seen = 1'b0;
            for (int j = 0; j < paths[s].size(); j++)
              if (paths[s][j] == path)
                seen = 1'b1;
            if (!seen)
              paths[s].push_back(path);
          end
        end
      end

      // release nodes no longer used
      begin
        longint stale [$];
        foreach (node_path_slot[key]) begin
          if (key[63:56] == 8'(shape) && key[47:32] == 16'd0) begin
            bit used;
            used = 1'b0;
            for (int j = 0; j < paths[int'(key[55:48])].size(); j++)
              if (paths[int'(key[55:48])][j] == int'(key[31:0]))
                used = 1'b1;
            if (!used)
              stale.push_back(key);
          end
        end
        foreach (stale[i]) begin
          int s;
          int n;
          s = int'(stale[i][55:48]);
          n = node_path_slot[stale[i]];
          slot_shape[s][n] = -1;
          for (int e = 0; e < (1 << stride(s)); e++)
            if (shape_image.exists(image_key(shape, s, n * (1 << stride(s)) + e)))
              shape_image.delete(image_key(shape, s, n * (1 << stride(s)) + e));
          node_path_slot.delete(stale[i]);
        end
      end
      for (int s = 0; s < STAGES; s++)
        for (int j = 0; j < paths[s].size(); j++)
          if (!node_path_slot.exists(path_key(shape, s, paths[s][j])))
            node_path_slot[path_key(shape, s, paths[s][j])] = allocate_slot(s, shape);
      if (paths[0].size() > 0)
        shape_root[shape] = node_path_slot[path_key(shape, 0, 0)];

      // entries, deepest stage first so that children exist before their parents are written
      for (int s = STAGES - 1; s >= 0; s--) begin
        for (int j = 0; j < paths[s].size(); j++) begin
          int path;
          int n;
          path = paths[s][j];
          n = node_path_slot[path_key(shape, s, path)];
          for (int e = 0; e < (1 << stride(s)); e++) begin
            logic [23:0] bits;
            int best;
            logic [19:0] hop;
            bit child_valid;
            int child;
            logic [56:0] data;
            int address;
            bits = 24'((path << (24 - stride_offset(s))) | (e << (24 - stride_offset(s) - stride(s))));
            best = -1;
            hop = '0;
            for (int i = 0; i < shape_tails[shape].size(); i++) begin
              int r;
              r = int'(shape_tails[shape][i].r);
              if (tail_stage(r) == s && r > best && tail_covers(shape_tails[shape][i], bits)) begin
                best = r;
                hop = shape_tails[shape][i].hop;
              end
            end
            child_valid = 1'b0;
            child = 0;
            if (s + 1 < STAGES && node_path_slot.exists(path_key(shape, s + 1, (path << stride(s)) | e))) begin
              child_valid = 1'b1;
              // bits above the index width are ignored by the engine
              child = node_path_slot[path_key(shape, s + 1, (path << stride(s)) | e)] |
                      ((int'(hop[3:0]) ^ e) << node_index_bits(s + 1));
            end
            address = n * (1 << stride(s)) + e;
            // the last stage ignores child_v, so it carries noise there
            if (s + 1 == STAGES) begin
              child_valid = ((shape + address) % 3) == 0;
              child = (shape * 5 + address) % 64;
            end
            data = make_node(child_valid, child & 63, best >= 0, best >= 0 ? hop : 20'(shape * 4099 + address),
                             best >= 0 ? best + 8 : (e * 7 + s) % 64, 23'((shape * 7919 + s * 977 + address) * 2654435));
            if (!shape_image.exists(image_key(shape, s, address)) || shape_image[image_key(shape, s, address)] != data) begin
              shape_image[image_key(shape, s, address)] = data;
              writes.push_back('{stage: 3'(s), address: 8'(address), data: data});
            end
          end
        end
      end
    endfunction

    // node slots of a shape, as MIG_MAP bits
    function automatic void shape_map(input int shape, output logic [63:0] map [MAX_STAGES]);
      for (int s = 0; s < MAX_STAGES; s++) begin
        map[s] = '0;
        if (s < STAGES)
          for (int n = 0; n < stage_nodes(s); n++)
            if (slot_shape[s][n] == shape)
              map[s][n] = 1'b1;
      end
    endfunction

    // drop a shape and free its nodes, keeping them first in line for the next allocation
    function automatic void release_shape(input int shape, input bit prefer);
      for (int s = 0; s < STAGES; s++)
        for (int n = 0; n < stage_nodes(s); n++)
          if (slot_shape[s][n] == shape) begin
            slot_shape[s][n] = -1;
            if (prefer)
              slot_preferred[s].push_back(n);
          end
      foreach (node_path_slot[key])
        if (key[63:56] == 8'(shape))
          node_path_slot.delete(key);
      foreach (shape_image[key])
        if (key[63:56] == 8'(shape))
          shape_image.delete(key);
      shape_tails[shape].delete();
      shape_valid[shape] = 1'b0;
    endfunction

    function automatic bit tail_exists(input int shape, input tail_t tail);
      for (int i = 0; i < shape_tails[shape].size(); i++)
        if (shape_tails[shape][i].r == tail.r && shape_tails[shape][i].bits == tail.bits)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic tail_t make_tail(input logic [23:0] bits, input int r, input logic [19:0] hop);
      tail_t tail;
      tail.bits = r == 24 ? bits : ((bits >> (24 - r)) << (24 - r));
      tail.r = 5'(r);
      tail.hop = hop;
      return tail;
    endfunction

    // prefixes on one spine reach deep stages, flat ones stay in stage 0
    function automatic int new_shape(input int spine_tails, input int spine_depth, input int flat_tails,
                                     input int hop_base);
      int shape;
      logic [23:0] spine;
      int next_hop;
      shape = shape_count;
      shape_count++;
      shape_valid[shape] = 1'b1;
      shape_tails[shape].delete();
      spine = 24'(random_word());
      next_hop = hop_base;
      for (int i = 0; i < spine_tails + flat_tails; i++) begin
        tail_t tail;
        if (i < spine_tails)
          tail = make_tail(spine, i == 0 ? spine_depth : random_range(1, spine_depth), 20'(next_hop));
        else
          tail = make_tail(24'(random_word()), random_range(1, stride(0)), 20'(next_hop));
        if (!tail_exists(shape, tail)) begin
          shape_tails[shape].push_back(tail);
          next_hop++;
        end
      end
      return shape;
    endfunction

    function automatic logic [33:0] subtrie_selector(input int subtrie);
      logic [19:0] hop;
      int length;
      int shape;
      length = default_length(subtrie, hop);
      shape = subtrie_shape[subtrie];
      return make_selector(subtrie_owner[subtrie], subtrie_replica_valid[subtrie],
                           subtrie_replica_valid[subtrie] ? subtrie_replica[subtrie] : (subtrie * 3) % 4,
                           shape >= 0, shape >= 0 ? shape_root[shape] : subtrie_empty_root[subtrie],
                           length >= 0 ? hop : 20'(subtrie * 31), length >= 0 ? length : subtrie_empty_length[subtrie]);
    endfunction

    // a destination of the subtrie, usually inside one of its prefixes
    function automatic logic [31:0] random_dest(input int subtrie);
      logic [23:0] bits;
      int shape;
      bits = 24'(random_word());
      shape = subtrie_shape[subtrie];
      if (shape >= 0 && shape_tails[shape].size() > 0 && random_range(0, 3) != 0) begin
        tail_t tail;
        int r;
        tail = shape_tails[shape][random_range(0, shape_tails[shape].size() - 1)];
        r = int'(tail.r);
        if (r == 24)
          bits = tail.bits;
        else
          bits = ((tail.bits >> (24 - r)) << (24 - r)) | (bits & ((24'd1 << (24 - r)) - 1));
      end
      return {8'(subtrie), bits};
    endfunction

  endclass

  // ring stations

  localparam int STATIONS = 6;
  localparam int LEVEL_UNKNOWN = 2;

  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_TAKEN = 1;
  localparam int OUTCOME_REFUSED = 2;
  localparam int OUTCOME_EITHER = 3;

  typedef struct packed {
    longint start;
    bit     certain;
    bit     write;
  } handshake_t;

  // the ring side of every station: whether a core-domain access is taken, and what STATUS and
  // RDATA may read, edge by edge
  class lpm_station_model;

    int          handshake_limit = 8;
    // the acknowledge passes two ring flip-flops before the station sees it, so a handshake
    // that starts at edge a is still busy at edges a + 1 and a + 2
    int          busy_least = 2;

    // core reset in the ring domain: two synchronizer stages, then the partition's register
    int          first_stage = 0;
    int          second_stage = 0;
    int          ready_level [64];
    longint      ready_edge [64];

    bit          overrun_may [STATIONS];
    bit          overrun_must [STATIONS];
    handshake_t  handshakes [STATIONS][$];
    bit          rdata_known [STATIONS];
    logic [15:0] rdata_value [STATIONS];
    int          outcomes [longint];

    function new();
      for (int i = 0; i < 64; i++) begin
        ready_level[i] = LEVEL_UNKNOWN;
        ready_edge[i] = -1;
      end
      ring_reset();
      for (int s = 0; s < STATIONS; s++)
        rdata_known[s] = 1'b0;
    endfunction

    function automatic longint access_key(input int station, input longint ring_edge);
      return ring_edge * STATIONS + station;
    endfunction

    // the level of core_rst_ring_n that the stations use at this edge
    function automatic int ready_before(input longint ring_edge);
      int slot;
      slot = int'(ring_edge % 64);
      return ready_edge[slot] == ring_edge ? ready_level[slot] : LEVEL_UNKNOWN;
    endfunction

    // rst_n in the ring cycle that ends at this edge: low at some time inside it, and its level
    // just before and just after the edge, which differ only when it changed at the edge itself
    function automatic void core_edge(input longint ring_edge, input bit low_between, input bit level_before,
                                      input bit level_after);
      int next;
      if (low_between) begin
        first_stage = 0;
        second_stage = 0;
      end
      next = second_stage;
      if (level_before && !level_after) begin
        // the clear may reach the second stage before or after the register samples it
        next = second_stage == 0 ? 0 : LEVEL_UNKNOWN;
        first_stage = 0;
        second_stage = 0;
      end else if (!level_before && level_after) begin
        second_stage = 0;
        first_stage = LEVEL_UNKNOWN;
      end else if (level_after) begin
        second_stage = first_stage;
        first_stage = 1;
      end else begin
        first_stage = 0;
        second_stage = 0;
      end
      ready_level[int'((ring_edge + 1) % 64)] = next;
      ready_edge[int'((ring_edge + 1) % 64)] = ring_edge + 1;
    endfunction

    function automatic void ring_reset();
      for (int s = 0; s < STATIONS; s++) begin
        overrun_may[s] = 1'b0;
        overrun_must[s] = 1'b0;
        for (int i = 0; i < handshakes[s].size(); i++)
          if (outcomes[access_key(s, handshakes[s][i].start)] == OUTCOME_OPEN)
            outcomes[access_key(s, handshakes[s][i].start)] = OUTCOME_EITHER;
        handshakes[s].delete();
        rdata_known[s] = 1'b1;
        rdata_value[s] = '0;
      end
    endfunction

    function automatic void busy_at(input int station, input longint ring_edge, output bit certain,
                                    output bit possible);
      certain = 1'b0;
      possible = 1'b0;
      for (int i = 0; i < handshakes[station].size(); i++) begin
        if (handshakes[station][i].start + handshake_limit >= ring_edge)
          possible = 1'b1;
        if (handshakes[station][i].certain && handshakes[station][i].start + busy_least >= ring_edge)
          certain = 1'b1;
      end
    endfunction

    // STATUS as read at this edge, before the edge's own updates: 0, 1 or LEVEL_UNKNOWN
    function automatic void status_rule(input int station, input longint ring_edge, output int busy,
                                        output int overrun);
      int ready;
      bit certain;
      bit possible;
      ready = ready_before(ring_edge);
      busy_at(station, ring_edge, certain, possible);
      if (ready == 0 || certain)
        busy = 1;
      else if (ready == 1 && !possible)
        busy = 0;
      else
        busy = LEVEL_UNKNOWN;
      overrun = overrun_must[station] ? 1 : overrun_may[station] ? LEVEL_UNKNOWN : 0;
    endfunction

    // RDATA as read at this edge, where no read in progress may still load it
    function automatic bit rdata_rule(input int station, output logic [15:0] value);
      value = rdata_value[station];
      for (int i = 0; i < handshakes[station].size(); i++)
        if (!handshakes[station][i].write)
          return 1'b0;
      return rdata_known[station];
    endfunction

    // one ring edge at one station
    function automatic void station_edge(input int station, input longint ring_edge, input bit clear,
                                         input bit rdata_write, input logic [15:0] data, input bit access,
                                         input bit write);
      int ready;
      bit certain;
      bit possible;
      handshake_t kept [$];
      ready = ready_before(ring_edge);
      busy_at(station, ring_edge, certain, possible);

      // the clear goes first, since a set in the same edge wins over it
      if (clear) begin
        overrun_may[station] = 1'b0;
        overrun_must[station] = 1'b0;
      end

      // handshakes end within the limit, or where the core reset reaches the ring domain
      for (int i = 0; i < handshakes[station].size(); i++) begin
        handshake_t shake;
        longint key;
        shake = handshakes[station][i];
        key = access_key(station, shake.start);
        if (shake.start + handshake_limit < ring_edge) begin
          if (outcomes[key] == OUTCOME_OPEN)
            outcomes[key] = OUTCOME_TAKEN;
          if (!shake.write)
            rdata_known[station] = 1'b0;
        end else if (ready == 0) begin
          overrun_may[station] = 1'b1;
          if (shake.certain && shake.start + busy_least >= ring_edge) begin
            overrun_must[station] = 1'b1;
            outcomes[key] = OUTCOME_REFUSED;
          end else begin
            outcomes[key] = OUTCOME_EITHER;
            if (!shake.write)
              rdata_known[station] = 1'b0;
          end
        end else begin
          if (ready == LEVEL_UNKNOWN) begin
            overrun_may[station] = 1'b1;
            outcomes[key] = OUTCOME_EITHER;
            shake.certain = 1'b0;
          end
          kept.push_back(shake);
        end
      end
      handshakes[station] = kept;

      // the ring's write wins over a load in the same edge, but not over a later one
      if (rdata_write) begin
        rdata_known[station] = 1'b1;
        rdata_value[station] = data;
        for (int i = 0; i < handshakes[station].size(); i++)
          if (!handshakes[station][i].write && handshakes[station][i].start + handshake_limit > ring_edge)
            rdata_known[station] = 1'b0;
      end

      if (access) begin
        longint key;
        key = access_key(station, ring_edge);
        if (ready == 0 || certain) begin
          overrun_may[station] = 1'b1;
          overrun_must[station] = 1'b1;
          outcomes[key] = OUTCOME_REFUSED;
        end else begin
          handshake_t shake;
          shake.start = ring_edge;
          shake.write = write;
          shake.certain = ready == 1 && !possible;
          outcomes[key] = shake.certain ? OUTCOME_OPEN : OUTCOME_EITHER;
          if (!shake.certain)
            overrun_may[station] = 1'b1;
          handshakes[station].push_back(shake);
        end
      end
    endfunction

    // OPEN while the handshake runs, -1 where no access reached the station at this edge
    function automatic int outcome(input int station, input longint ring_edge);
      longint key;
      key = access_key(station, ring_edge);
      return outcomes.exists(key) ? outcomes[key] : -1;
    endfunction

  endclass

endpackage
