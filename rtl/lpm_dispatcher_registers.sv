module lpm_dispatcher_registers
  import lpm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            core_request,
  input  logic            core_write,
  input  logic [7:0]      core_address,
  input  logic [15:0]     core_write_data,
  output logic [15:0]     core_read_data,

  output logic            selector_request,
  output logic            selector_write,
  output logic [7:0]      selector_subtrie,
  output logic [33:0]     selector_entry,
  input  logic            selector_done,
  input  selector_entry_t selector_read_entry,
  input  logic            old_keys,

  output logic [PIPELINES-1:0] node_request,
  output logic            node_write,
  output logic [2:0]      node_stage,
  output logic [7:0]      node_address,
  output logic [56:0]     node_data,
  input  logic [PIPELINES-1:0] node_launch,
  input  logic [PIPELINES-1:0] return_valid,
  input  logic [PIPELINES-1:0] return_tag,
  input  logic [PIPELINES-1:0] return_corrected,
  input  logic [PIPELINES-1:0] return_uncorrectable,
  input  logic [56:0]     return_data [PIPELINES],

  output logic            sample_enable,
  output logic [3:0]      sample_shift,
  output logic            hit_read,
  output logic [7:0]      hit_subtrie,
  input  logic [31:0]     hit_count,

  output logic            migration_start,
  output logic [7:0]      migration_subtrie,
  output logic [1:0]      migration_target,
  output logic [63:0]     migration_map [STAGES],
  input  logic            migration_active,
  input  logic            migration_flipped,
  input  logic            migration_stopped,
  output logic            migration_stop_clear,
  input  logic [7:0]      migration_current_subtrie,
  input  logic [1:0]      migration_source,
  input  logic [1:0]      migration_current_target
);

  localparam logic [7:0] SEL_DATA0 = 8'h10;
  localparam logic [7:0] SEL_DATA1 = 8'h11;
  localparam logic [7:0] SEL_DATA2 = 8'h12;
  localparam logic [7:0] SEL_COMMAND = 8'h13;
  localparam logic [7:0] NODE_DATA0 = 8'h14;
  localparam logic [7:0] NODE_DATA1 = 8'h15;
  localparam logic [7:0] NODE_DATA2 = 8'h16;
  localparam logic [7:0] NODE_DATA3 = 8'h17;
  localparam logic [7:0] NODE_ADDRESS = 8'h18;
  localparam logic [7:0] NODE_COMMAND = 8'h19;
  localparam logic [7:0] NODE_FLAGS = 8'h1A;
  localparam logic [7:0] COMMAND_STATUS = 8'h1B;
  localparam logic [7:0] SAMPLE = 8'h1C;
  localparam logic [7:0] HIT_ADDRESS = 8'h1D;
  localparam logic [7:0] HIT_DATA0 = 8'h1E;
  localparam logic [7:0] HIT_DATA1 = 8'h1F;
  localparam logic [7:0] MIG_TARGET = 8'h21;
  localparam logic [7:0] MIG_COMMAND = 8'h22;
  localparam logic [7:0] MIG_MAP = 8'h28;

  logic        write;
  logic        selector_waiting;
  logic        selector_draining;
  logic        selector_pending;
  logic        selector_refuse;
  logic        selector_refused;
  logic [15:0] node_subtrie_address;
  logic [3:0]  node_mask;
  logic [PIPELINES-1:0] node_valid;
  logic        node_held;
  logic        node_blocked;
  logic        node_meets_migration;
  logic [PIPELINES-1:0] node_remaining;
  logic        node_reading;
  logic        node_pending;
  logic [1:0]  node_flags;
  logic [3:0]  lowest;
  logic [PIPELINES-1:0] host_return;
  logic [56:0] host_return_data;
  logic [1:0]  host_return_flags;
  logic [4:0]  sample;
  logic [9:0]  target;
  logic [PIPELINES-1:0] target_mask;

  assign write = core_request && core_write;

  // selector command
  // A host write to a subtrie under migration is refused: it carries a whole entry that
  // is right for only one of the migration's outcomes, so the entry stays as it is and a
  // sticky bit tells the host to read the outcome and write again. A host write also
  // waits out the keys older than a flip, as the one epoch bit can tell only two ages of
  // keys apart.
  assign selector_pending = selector_waiting || selector_draining;
  assign selector_refuse = selector_waiting && selector_write && migration_active
                        && migration_current_subtrie == selector_subtrie;
  assign selector_request = selector_waiting && !selector_refuse
                         && !(selector_write && old_keys);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selector_entry <= 34'd0;
      selector_subtrie <= 8'd0;
      selector_write <= 1'b0;
      selector_waiting <= 1'b0;
      selector_draining <= 1'b0;
      selector_refused <= 1'b0;
    end else begin
      if (selector_refuse)
        selector_refused <= 1'b1;
      else if (write && core_address == COMMAND_STATUS && core_write_data[5])
        selector_refused <= 1'b0;

      if (write && core_address == SEL_DATA0)
        selector_entry[15:0] <= core_write_data;
      if (write && core_address == SEL_DATA1)
        selector_entry[31:16] <= core_write_data;
      if (write && core_address == SEL_DATA2)
        selector_entry[33:32] <= core_write_data[1:0];

      if (write && core_address == SEL_COMMAND && !selector_pending) begin
        selector_subtrie <= core_write_data[7:0];
        selector_write <= core_write_data[8];
        selector_waiting <= 1'b1;
      end else if (selector_refuse) begin
        selector_waiting <= 1'b0;
      end else if (selector_done) begin
        selector_waiting <= 1'b0;
        if (selector_write)
          selector_draining <= 1'b1;
        else
          selector_entry <= selector_read_entry;
      end else if (!old_keys) begin
        selector_draining <= 1'b0;
      end
    end
  end

  // node command
  assign node_address = node_subtrie_address[7:0];
  assign node_pending = node_valid != '0 || node_reading;

  always_comb begin
    lowest = 4'b0000;
    for (int p = PIPELINES - 1; p >= 0; p--) begin
      if (core_write_data[p])
        lowest = 4'b0001 << p;
    end
  end

  // The hold acts on the request rather than on the start, so a write started just before
  // a migration cannot reach a pipeline after the copy has read its slot.
  assign node_meets_migration = migration_active
                             && migration_current_subtrie == node_subtrie_address[15:8];
  assign node_blocked = node_write && node_meets_migration;
  assign node_request = node_blocked ? '0 : node_valid;

  // a held write also goes to the target once the migration has flipped the selector
  always_comb begin
    target_mask = '0;
    if (migration_flipped && node_mask[migration_source])
      target_mask[migration_current_target] = 1'b1;
  end

  assign node_remaining = node_valid & ~node_launch;

  always_comb begin
    host_return = return_valid & ~return_tag;
    host_return_data = '0;
    host_return_flags = 2'b00;
    for (int p = 0; p < PIPELINES; p++) begin
      if (host_return[p]) begin
        host_return_data = host_return_data | return_data[p];
        host_return_flags = host_return_flags | {return_uncorrectable[p], return_corrected[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_data <= 57'd0;
      node_subtrie_address <= 16'd0;
      node_mask <= 4'd0;
      node_stage <= 3'd0;
      node_write <= 1'b0;
      node_held <= 1'b0;
      node_valid <= '0;
      node_reading <= 1'b0;
      node_flags <= 2'b00;
    end else begin
      if (write && core_address == NODE_DATA0)
        node_data[15:0] <= core_write_data;
      if (write && core_address == NODE_DATA1)
        node_data[31:16] <= core_write_data;
      if (write && core_address == NODE_DATA2)
        node_data[47:32] <= core_write_data;
      if (write && core_address == NODE_DATA3)
        node_data[56:48] <= core_write_data[8:0];
      if (write && core_address == NODE_ADDRESS)
        node_subtrie_address <= core_write_data;

      if (write && core_address == NODE_COMMAND && !node_pending) begin
        node_mask <= core_write_data[3:0];
        node_stage <= core_write_data[6:4];
        node_write <= core_write_data[7];
        if (!core_write_data[7]) begin
          node_valid <= lowest;
          node_reading <= core_write_data[3:0] != 4'd0;
        end else begin
          node_valid <= core_write_data[3:0];
          node_held <= node_meets_migration && core_write_data[3:0] != 4'd0;
        end
      end else if (node_held && !migration_active) begin
        node_held <= 1'b0;
        node_valid <= node_remaining | target_mask;
      end else begin
        node_held <= node_held || (node_blocked && node_valid != '0);
        node_valid <= node_remaining;
      end

      if (node_reading && host_return != '0) begin
        node_reading <= 1'b0;
        node_data <= host_return_data;
        node_flags <= host_return_flags;
      end
    end
  end

  // hit counts
  assign sample_enable = sample[4];
  assign sample_shift = sample[3:0];
  assign hit_read = write && core_address == HIT_ADDRESS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= 5'h16;
      hit_subtrie <= 8'd0;
    end else begin
      if (write && core_address == SAMPLE)
        sample <= core_write_data[4:0];
      if (hit_read)
        hit_subtrie <= core_write_data[7:0];
    end
  end

  // migration
  assign migration_subtrie = target[7:0];
  assign migration_target = target[9:8];
  assign migration_start = write && core_address == MIG_COMMAND && !migration_active;
  assign migration_stop_clear = write && core_address == COMMAND_STATUS && core_write_data[3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      target <= 10'd0;
    else if (write && core_address == MIG_TARGET)
      target <= core_write_data[9:0];
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_map
    localparam int NODES = 256 >> stride(s);
    localparam int WORDS = (NODES + 15) / 16;

    logic [NODES-1:0] marks;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int WIDTH = NODES - 16 * w < 16 ? NODES - 16 * w : 16;

      always_ff @(posedge clk) begin
        if (!rst_n)
          marks[16*w +: WIDTH] <= '0;
        else if (write && core_address == MIG_MAP + 8'(4 * s + w))
          marks[16*w +: WIDTH] <= core_write_data[WIDTH-1:0];
      end
    end

    assign migration_map[s] = 64'(marks);
  end

  // read back
  always_comb begin
    core_read_data = 16'd0;
    case (core_address)
      SEL_DATA0:
        core_read_data = selector_entry[15:0];
      SEL_DATA1:
        core_read_data = selector_entry[31:16];
      SEL_DATA2:
        core_read_data = {14'd0, selector_entry[33:32]};
      SEL_COMMAND:
        core_read_data = {7'd0, selector_write, selector_subtrie};
      NODE_DATA0:
        core_read_data = node_data[15:0];
      NODE_DATA1:
        core_read_data = node_data[31:16];
      NODE_DATA2:
        core_read_data = node_data[47:32];
      NODE_DATA3:
        core_read_data = {7'd0, node_data[56:48]};
      NODE_ADDRESS:
        core_read_data = node_subtrie_address;
      NODE_COMMAND:
        core_read_data = {8'd0, node_write, node_stage, node_mask};
      NODE_FLAGS:
        core_read_data = {14'd0, node_flags};
      COMMAND_STATUS:
        core_read_data = {10'd0, selector_refused, migration_flipped, migration_stopped,
                          migration_active, node_pending, selector_pending};
      SAMPLE:
        core_read_data = {11'd0, sample};
      HIT_ADDRESS:
        core_read_data = {8'd0, hit_subtrie};
      HIT_DATA0:
        core_read_data = hit_count[15:0];
      HIT_DATA1:
        core_read_data = hit_count[31:16];
      MIG_TARGET:
        core_read_data = {6'd0, target};
      default:
        for (int s = 0; s < STAGES; s++) begin
          for (int w = 0; w < 4; w++) begin
            if (core_address == MIG_MAP + 8'(4 * s + w))
              core_read_data = 16'(migration_map[s] >> (16 * w));
          end
        end
    endcase
  end

endmodule
