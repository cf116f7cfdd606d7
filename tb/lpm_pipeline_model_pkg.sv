package lpm_pipeline_model_pkg;

  import lpm_pkg::*;

  localparam int CREDIT_DELAY = 2;
  localparam int RESULT_DELAY = 2 + 3 * STAGES;
  localparam int COUNT_DELAY = 4;
  localparam int QUIET_EDGES = 5;

  localparam logic [7:0] STATUS_ADDRESS = 8'h00;
  localparam logic [7:0] RDATA_ADDRESS = 8'h01;
  localparam logic [7:0] STATION_ADDRESS = 8'h02;
  localparam logic [7:0] CORRECTED_ADDRESS = 8'h10;
  localparam logic [7:0] UNCORRECTABLE_ADDRESS = 8'h11;
  localparam logic [7:0] INJECT_ADDRESS = 8'h12;

  // SEC-DED code

  function automatic int code_position(input int index);
    int count;
    count = -1;
    for (int position = 3; position < CODE_BITS; position++)
      if ((position & (position - 1)) != 0) begin
        count++;
        if (count == index)
          return position;
      end
    return 0;
  endfunction

  function automatic logic [CODE_BITS-1:0] ecc_encode(input logic [DATA_BITS-1:0] data);
    logic [CODE_BITS-1:0] word;
    word = '0;
    for (int index = 0; index < DATA_BITS; index++)
      word[code_position(index)] = data[index];
    for (int k = 0; k < 6; k++)
      for (int position = 1; position < CODE_BITS; position++)
        if (position != (1 << k) && ((position >> k) & 1) == 1)
          word[1 << k] ^= word[position];
    word[0] = ^word[CODE_BITS-1:1];
    return word;
  endfunction

  function automatic void ecc_decode(input logic [CODE_BITS-1:0] word, output logic [DATA_BITS-1:0] data,
                                     output bit corrected, output bit uncorrectable);
    logic [5:0] syndrome;
    bit odd;
    syndrome = '0;
    for (int position = 1; position < CODE_BITS; position++)
      if (word[position])
        syndrome ^= 6'(position);
    odd = ^word;
    corrected = odd;
    uncorrectable = !odd && syndrome != 0;
    for (int index = 0; index < DATA_BITS; index++)
      data[index] = word[code_position(index)] ^ (odd && int'(syndrome) == code_position(index));
  endfunction

  function automatic logic [DATA_BITS-1:0] make_node(input bit child_valid, input int child, input bit hop_valid,
                                                     input logic [19:0] hop, input int length,
                                                     input logic [22:0] reserved);
    node_entry_t entry;
    entry.reserved = reserved;
    entry.length = 6'(length);
    entry.hop = hop;
    entry.hop_valid = hop_valid;
    entry.child = 6'(child);
    entry.child_valid = child_valid;
    return DATA_BITS'(entry);
  endfunction

  // word address of a walk at stage s: {node, stride bits}[7:0]
  function automatic logic [7:0] walk_address(input int stage, input logic [5:0] node, input logic [23:0] dest);
    int width;
    logic [23:0] bits;
    width = 24 - stride_offset(stage);
    bits = (dest >> (width - stride(stage))) & ((24'd1 << stride(stage)) - 24'd1);
    return 8'((32'(node) << stride(stage)) | 32'(bits));
  endfunction

  // A level that one clock domain drives and the other samples. A sample at the instant of
  // a change still sees the old value, as a flip-flop does.
  class crossing;
    realtime changed = -1.0;
    logic [31:0] old_value = '0;
    logic [31:0] new_value = '0;

    function void set(input logic [31:0] value, input realtime now);
      if (value !== new_value) begin
        old_value = new_value;
        new_value = value;
        changed = now;
      end
    endfunction

    function logic [31:0] at(input realtime now);
      return (now > changed) ? new_value : old_value;
    endfunction
  endclass

  typedef struct {
    bit                   node_op;
    bit                   write;
    logic [TAG_BITS-1:0]  tag;
    logic [2:0]           stage;
    logic [7:0]           address;
    logic [DATA_BITS-1:0] data;
    logic [CODE_BITS-1:0] code;
    logic [23:0]          dest;
    logic [3:0]           root;
    bit                   root_valid;
    longint               transfer;
    bit                   walking;
    logic [5:0]           node;
    bit                   hit;
    bit                   fault;
    logic [19:0]          hop;
    logic [5:0]           length;
    logic [DATA_BITS-1:0] read_data;
    bit                   read_corrected;
    bit                   read_uncorrectable;
  } entry_t;

  class pipeline_model;

    string error = "";
    int station = 1;

    // core domain
    bit core_known = 0;
    bit core_started = 0;
    bit core_on = 0;
    bit ring_core_on = 0;
    longint clk_edge = 0;
    logic [CODE_BITS-1:0] memory [STAGES][256];
    bit written [STAGES][256];
    entry_t entries [$];
    int corrected_due [longint];
    int uncorrectable_due [longint];

    bit credit = 0;
    bit result_valid = 0;
    logic [TAG_BITS-1:0] result_tag = '0;
    bit result_hit = 0;
    bit result_fault = 0;
    logic [19:0] result_hop = '0;
    logic [5:0] result_length = '0;
    bit node_valid = 0;
    bit node_tag = 0;
    logic [DATA_BITS-1:0] node_data = '0;
    bit node_corrected = 0;
    bit node_uncorrectable = 0;

    logic [15:0] corrected_count = '0;
    logic [15:0] uncorrectable_count = '0;
    logic [5:0] bit_a = '0;
    bit flip_a = 0;
    logic [5:0] bit_b = '0;
    bit flip_b = 0;

    // events seen, for the bench's own tallies
    longint keys_taken = 0;
    longint nodes_taken = 0;
    longint writes_landed = 0;
    longint discarded = 0;
    longint refused_accesses = 0;
    longint cut_accesses = 0;
    longint core_writes = 0;
    longint core_reads = 0;
    longint inject_collisions = 0;
    longint cancelled_reads = 0;
    longint cancelled_zero_loads = 0;
    longint cancelled_reads_seen = 0;
    longint corrected_reads = 0;
    longint uncorrectable_reads = 0;
    bit saturated_corrected = 0;
    bit saturated_uncorrectable = 0;

    // core side of the register handshake
    bit request_first = 0;
    bit request_core = 0;
    bit request_low = 0;
    bit core_request = 0;
    bit acknowledge = 0;
    logic [15:0] read_value = '0;

    // ring domain
    bit ring_known = 0;
    bit ring_started = 0;
    bit ring_on = 0;
    bit core_ready = 0;
    longint ring_edge = 0;
    logic [2:0] quiet = '0;
    logic [2:0] station_number = '0;
    bit after_header = 0;
    bit pending = 0;
    bit pending_write = 0;
    logic [7:0] pending_address = '0;
    bit overrun = 0;
    logic [15:0] rdata = '0;
    bit busy = 0;
    bit request = 0;
    bit acknowledge_first = 0;
    bit acknowledge_ring = 0;
    bit core_write = 0;
    logic [7:0] core_address = '0;
    logic [15:0] core_write_data = '0;
    longint data_edge = -100;
    realtime data_time = -1.0;
    bit handshake_open = 0;
    bit handshake_disturbed = 0;
    int core_edges_after_data = 0;
    bit handshake_loaded = 0;

    // a read whose core side the ring reset holds at two clk edges before D + 3 leaves RDATA
    // at its old value or 0 until the ring side is held
    int ring_hold_edges = 0;
    bit read_cancelled = 0;
    realtime cancel_time = -1.0;
    logic [15:0] rdata_kept = '0;
    bit rdata_read_out = 0;
    bit rdata_read_guarded = 0;
    logic [15:0] rdata_read_kept = '0;

    bit ring_valid = 0;
    bit ring_header = 0;
    logic [15:0] ring_data = '0;

    crossing request_level = new();
    crossing fields_level = new();
    crossing acknowledge_level = new();
    crossing read_value_level = new();

    function new(input int pipe);
      station = 1 + pipe;
      foreach (written[s, a])
        written[s][a] = 0;
    endfunction

    function bit listening();
      return quiet == 3'(QUIET_EDGES);
    endfunction

    function logic [CODE_BITS-1:0] flips();
      return (CODE_BITS'(flip_a) << bit_a) ^ (CODE_BITS'(flip_b) << bit_b);
    endfunction

    function logic [15:0] core_register(input logic [7:0] address);
      case (address)
        CORRECTED_ADDRESS: return corrected_count;
        UNCORRECTABLE_ADDRESS: return uncorrectable_count;
        INJECT_ADDRESS: return {1'b0, flip_b, bit_b, 1'b0, flip_a, bit_a};
        default: return 16'd0;
      endcase
    endfunction

    function void stage_read(inout entry_t item, input int stage, input logic [7:0] address,
                             output logic [DATA_BITS-1:0] data, output bit corrected, output bit uncorrectable);
      if (!written[stage][address])
        error = $sformatf("stage %0d word %0d is read before the bench wrote it", stage, address);
      ecc_decode(memory[stage][address], data, corrected, uncorrectable);
      if (corrected) begin
        corrected_due[clk_edge + COUNT_DELAY] = corrected_due[clk_edge + COUNT_DELAY] + 1;
        corrected_reads++;
      end
      if (uncorrectable) begin
        uncorrectable_due[clk_edge + COUNT_DELAY] = uncorrectable_due[clk_edge + COUNT_DELAY] + 1;
        uncorrectable_reads++;
      end
    endfunction

    // one stage's SRAM access of an entry
    function void stage_access(inout entry_t item, input int stage);
      logic [DATA_BITS-1:0] data;
      node_entry_t entry;
      bit corrected;
      bit uncorrectable;
      logic [7:0] address;
      if (item.node_op) begin
        if (int'(item.stage) != stage)
          return;
        if (item.write) begin
          memory[stage][item.address] = item.code;
          written[stage][item.address] = 1;
          writes_landed++;
        end else begin
          stage_read(item, stage, item.address, item.read_data, item.read_corrected, item.read_uncorrectable);
        end
        return;
      end
      if (!item.walking)
        return;
      address = walk_address(stage, item.node, item.dest);
      stage_read(item, stage, address, data, corrected, uncorrectable);
      entry = node_entry_t'(data);
      if (uncorrectable) begin
        item.fault = 1;
        item.walking = 0;
        return;
      end
      if (entry.hop_valid) begin
        item.hit = 1;
        item.hop = entry.hop;
        item.length = entry.length;
      end
      if (entry.child_valid && stage < STAGES - 1)
        item.node = entry.child;
      else
        item.walking = 0;
    endfunction

    function logic [15:0] saturating_add(input logic [15:0] count, input int increment, inout bit saturated);
      int sum;
      sum = int'(count) + increment;
      if (sum >= 16'hFFFF) begin
        if (increment > 0)
          saturated = 1;
        return 16'hFFFF;
      end
      return 16'(sum);
    endfunction

    // one rising edge of clk, from the inputs as they stood before it
    function void step_clk(input realtime now, input bit rst_sync_n, input bit ring_rst_core_sync_n,
                            input bit key_valid, input logic [23:0] key_dest, input logic [3:0] key_root,
                            input bit key_root_valid, input logic [TAG_BITS-1:0] key_tag,
                            input bit node_in_valid, input bit node_write, input bit node_in_tag,
                            input logic [2:0] node_stage, input logic [7:0] node_address,
                            input logic [DATA_BITS-1:0] node_in_data);
      bit held;
      bit handshake_held;
      bit was_first;
      bit was_request_core;
      bit was_request_low;
      bit was_core_request;
      bit was_acknowledge;
      logic [31:0] fields;
      bit field_write;
      logic [7:0] field_address;
      logic [15:0] field_data;
      logic [15:0] register_value;
      bit clear_corrected;
      bit clear_uncorrectable;
      bit write_inject;
      bit inject_taken;
      entry_t item;
      entry_t kept [$];
      longint age;
      int stage;

      clk_edge++;
      held = !core_on;
      handshake_held = !core_on || !ring_core_on;

      // core side of the handshake
      if (handshake_open && now > data_time)
        core_edges_after_data++;
      if (handshake_open && handshake_held)
        handshake_disturbed = 1;
      if (handshake_open && now > data_time && !handshake_loaded && !fields_level.at(now)[24] && !ring_core_on) begin
        ring_hold_edges++;
        if (ring_hold_edges == 2) begin
          read_cancelled = 1;
          cancel_time = now;
          rdata_kept = rdata;
          cancelled_reads++;
        end
      end
      was_first = request_first;
      was_request_core = request_core;
      was_request_low = request_low;
      was_core_request = core_request;
      was_acknowledge = acknowledge;
      fields = fields_level.at(now);
      field_write = fields[24];
      field_address = fields[23:16];
      field_data = fields[15:0];
      register_value = core_register(field_address);
      if (!ring_core_on) begin
        request_first = 0;
        request_core = 0;
      end else begin
        request_first = request_level.at(now)[0];
        request_core = was_first;
      end
      if (handshake_held) begin
        request_low = 0;
        core_request = 0;
        acknowledge = 0;
      end else begin
        request_low = !was_request_core;
        core_request = was_request_core && was_request_low;
        if (was_core_request)
          acknowledge = 1;
        else if (!was_request_core)
          acknowledge = 0;
      end
      if (handshake_held && !was_request_core)
        read_value = '0;
      else if (was_core_request && !field_write)
        read_value = register_value;
      acknowledge_level.set(32'(acknowledge), now);
      read_value_level.set(32'(read_value), now);

      clear_corrected = was_core_request && field_write && field_address == CORRECTED_ADDRESS;
      clear_uncorrectable = was_core_request && field_write && field_address == UNCORRECTABLE_ADDRESS;
      write_inject = was_core_request && field_write && field_address == INJECT_ADDRESS;
      if (was_core_request && !held) begin
        if (field_write)
          core_writes++;
        else
          core_reads++;
        if (handshake_open && !handshake_disturbed && core_edges_after_data != 4)
          error = $sformatf("a core register was reached at clk edge %0d after the data word, not the fourth",
                            core_edges_after_data);
      end

      if (held) begin
        discarded += entries.size();
        entries.delete();
        corrected_due.delete();
        uncorrectable_due.delete();
        credit = 0;
        result_valid = 0;
        result_tag = '0;
        result_hit = 0;
        result_fault = 0;
        result_hop = '0;
        result_length = '0;
        node_valid = 0;
        node_tag = 0;
        node_data = '0;
        node_corrected = 0;
        node_uncorrectable = 0;
        corrected_count = '0;
        uncorrectable_count = '0;
        bit_a = '0;
        flip_a = 0;
        bit_b = '0;
        flip_b = 0;
        core_known = core_started;
      end else begin
        credit = 0;
        result_valid = 0;
        node_valid = 0;
        inject_taken = 0;
        foreach (entries[i]) begin
          item = entries[i];
          age = clk_edge - item.transfer;
          if (age == 1 && item.node_op && item.write) begin
            item.code = ecc_encode(item.data) ^ flips();
            inject_taken = 1;
          end
          if (age == CREDIT_DELAY)
            credit = 1;
          if (age >= 2 && (age - 2) % 3 == 0 && (age - 2) / 3 < STAGES) begin
            stage = int'((age - 2) / 3);
            stage_access(item, stage);
          end
          if (age == RESULT_DELAY) begin
            if (!item.node_op) begin
              result_valid = 1;
              result_tag = item.tag;
              result_hit = item.hit;
              result_fault = item.fault;
              result_hop = item.hop;
              result_length = item.length;
            end else if (!item.write) begin
              node_valid = 1;
              node_tag = item.tag[0];
              node_data = item.read_data;
              node_corrected = item.read_corrected;
              node_uncorrectable = item.read_uncorrectable;
            end
          end else begin
            kept.push_back(item);
          end
        end
        entries = kept;

        // registers
        if (clear_corrected)
          corrected_count = '0;
        else if (corrected_due.exists(clk_edge))
          corrected_count = saturating_add(corrected_count, corrected_due[clk_edge], saturated_corrected);
        if (clear_uncorrectable)
          uncorrectable_count = '0;
        else if (uncorrectable_due.exists(clk_edge))
          uncorrectable_count = saturating_add(uncorrectable_count, uncorrectable_due[clk_edge], saturated_uncorrectable);
        if (corrected_due.exists(clk_edge))
          corrected_due.delete(clk_edge);
        if (uncorrectable_due.exists(clk_edge))
          uncorrectable_due.delete(clk_edge);
        if (write_inject) begin
          bit_a = field_data[5:0];
          flip_a = field_data[6];
          bit_b = field_data[13:8];
          flip_b = field_data[14];
        end else if (inject_taken) begin
          flip_a = 0;
          flip_b = 0;
        end
        if (write_inject && inject_taken)
          inject_collisions++;

        // new entry
        if (key_valid && node_in_valid)
          error = "the bench offered a key and a node operation in one cycle";
        if (key_valid || node_in_valid) begin
          item = '{default: '0};
          item.transfer = clk_edge;
          item.node_op = node_in_valid;
          if (node_in_valid) begin
            item.write = node_write;
            item.tag = TAG_BITS'(node_in_tag);
            item.stage = node_stage;
            item.address = node_address;
            item.data = node_in_data;
            nodes_taken++;
          end else begin
            item.tag = key_tag;
            item.dest = key_dest;
            item.root = key_root;
            item.root_valid = key_root_valid;
            item.walking = key_root_valid;
            item.node = 6'(key_root);
            keys_taken++;
          end
          entries.push_back(item);
        end
      end

      core_on = rst_sync_n;
      ring_core_on = ring_rst_core_sync_n;
      core_started = 1;
    endfunction

    // one rising edge of ring_clk, from the inputs as they stood before it
    function void step_ring(input realtime now, input bit ring_rst_sync_n, input bit rst_ring_sync_n,
                            input bit in_valid, input bit in_header, input logic [15:0] in_data);
      bit held;
      bit handshake_held;
      bit word_valid;
      bit header_word;
      bit data_word;
      bit access;
      bit read_access;
      bit core_access;
      bit start;
      bit busy_status;
      bit status_write;
      bit rdata_write;
      bit was_busy;
      bit was_request;
      bit was_acknowledge_ring;
      logic [15:0] register_value;

      ring_edge++;
      held = !ring_on;
      handshake_held = !ring_on || !core_ready;
      was_busy = busy;
      was_request = request;
      was_acknowledge_ring = acknowledge_ring;

      word_valid = in_valid && listening();
      header_word = word_valid && in_header;
      data_word = word_valid && !in_header;
      access = data_word && after_header && pending;
      read_access = access && !pending_write;
      core_access = access && pending_address[7:4] != 4'h0;
      busy_status = busy || !core_ready;
      start = core_access && !busy_status && !acknowledge_ring;
      status_write = access && pending_write && pending_address == STATUS_ADDRESS;
      rdata_write = access && pending_write && pending_address == RDATA_ADDRESS;
      rdata_read_out = read_access && pending_address == RDATA_ADDRESS && !held;
      rdata_read_guarded = read_cancelled;
      rdata_read_kept = rdata_kept;
      if (rdata_read_out && read_cancelled && handshake_loaded)
        cancelled_reads_seen++;
      case (pending_address)
        STATUS_ADDRESS: register_value = {14'd0, overrun, busy_status};
        RDATA_ADDRESS: register_value = rdata;
        STATION_ADDRESS: register_value = {13'd0, station_number};
        default: register_value = 16'd0;
      endcase

      if (held) begin
        ring_valid = 0;
        ring_header = 0;
        ring_data = '0;
        quiet = '0;
        after_header = 0;
        pending = 0;
        pending_write = 0;
        pending_address = '0;
        overrun = 0;
        rdata = '0;
        station_number = '0;
        read_cancelled = 0;
        ring_known = ring_started;
      end else begin
        ring_valid = header_word || (data_word && after_header);
        ring_header = in_header;
        ring_data = read_access ? register_value : in_data;
        if ((core_access && !start) || (was_busy && !core_ready)) begin
          overrun = 1;
          if (core_access && !start)
            refused_accesses++;
          else
            cut_accesses++;
        end else if (status_write && in_data[1]) begin
          overrun = 0;
        end
        if (rdata_write) begin
          rdata = in_data;
          rdata_kept = in_data;
        end else if (was_request && was_acknowledge_ring && !core_write) begin
          rdata = 16'(read_value_level.at(now));
          if (handshake_open && !handshake_disturbed && ring_edge != data_edge + 3)
            error = $sformatf("RDATA was loaded at D + %0d, not D + 3", ring_edge - data_edge);
          // a hold at the instant of the load comes too late, since the ring side samples the old value
          if (!read_cancelled || now == cancel_time)
            read_cancelled = 0;
          else if (rdata == 16'd0)
            cancelled_zero_loads++;
          handshake_loaded = 1;
        end
        if (read_cancelled && rdata != rdata_kept && rdata != 16'd0)
          error = $sformatf("RDATA is 0x%0h after a cancelled read, not its old value 0x%0h or 0", rdata, rdata_kept);
        if (!listening())
          quiet++;
        if (word_valid)
          after_header = in_header;
        if (header_word) begin
          pending = in_data[15:13] == station_number;
          pending_write = in_data[12];
          pending_address = in_data[7:0];
        end
        station_number = 3'(station);
      end

      // ring side of the handshake
      if (handshake_held) begin
        busy = 0;
        request = 0;
        core_write = 0;
        core_address = '0;
        core_write_data = '0;
        handshake_open = 0;
      end else if (start) begin
        busy = 1;
        request = 1;
        core_write = pending_write;
        core_address = pending_address;
        core_write_data = in_data;
        data_edge = ring_edge;
        data_time = now;
        handshake_open = 1;
        handshake_disturbed = 0;
        core_edges_after_data = 0;
        handshake_loaded = 0;
        ring_hold_edges = 0;
      end else begin
        if (was_acknowledge_ring)
          request = 0;
        if (!was_request && !was_acknowledge_ring) begin
          if (busy && handshake_open && !handshake_disturbed && ring_edge != data_edge + 6)
            error = $sformatf("busy cleared at D + %0d, not D + 6", ring_edge - data_edge);
          busy = 0;
          handshake_open = 0;
        end
      end
      request_level.set(32'(request), now);
      fields_level.set({7'd0, core_write, core_address, core_write_data}, now);

      if (!core_ready) begin
        acknowledge_first = 0;
        acknowledge_ring = 0;
      end else begin
        acknowledge_ring = acknowledge_first;
        acknowledge_first = acknowledge_level.at(now)[0];
      end

      ring_on = ring_rst_sync_n;
      core_ready = rst_ring_sync_n;
      ring_started = 1;
    endfunction

  endclass

endpackage
