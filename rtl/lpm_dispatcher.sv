module lpm_dispatcher
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_sync_n,
  input  logic        ring_rst_sync_n,
  input  logic        rst_ring_sync_n,
  input  logic        ring_rst_core_sync_n,
  input  logic        scan_en,
  input  logic [DISPATCHER_CHAINS-1:0] scan_in,
  output logic [DISPATCHER_CHAINS-1:0] scan_out,
  input  logic [1:0]  key_valid,
  output logic        key_ready,
  input  logic [31:0] key_dest_0,
  input  logic [31:0] key_dest_1,
  input  logic [23:0] key_handle_0,
  input  logic [23:0] key_handle_1,
  output logic        key_out_0_valid,
  output logic [23:0] key_out_0_dest,
  output logic [3:0]  key_out_0_root,
  output logic        key_out_0_root_valid,
  output logic [6:0]  key_out_0_tag,
  output logic        key_out_1_valid,
  output logic [23:0] key_out_1_dest,
  output logic [3:0]  key_out_1_root,
  output logic        key_out_1_root_valid,
  output logic [6:0]  key_out_1_tag,
  output logic        key_out_2_valid,
  output logic [23:0] key_out_2_dest,
  output logic [3:0]  key_out_2_root,
  output logic        key_out_2_root_valid,
  output logic [6:0]  key_out_2_tag,
  output logic        key_out_3_valid,
  output logic [23:0] key_out_3_dest,
  output logic [3:0]  key_out_3_root,
  output logic        key_out_3_root_valid,
  output logic [6:0]  key_out_3_tag,
  input  logic        credit_in_0,
  input  logic        credit_in_1,
  input  logic        credit_in_2,
  input  logic        credit_in_3,
  output logic        node_out_0_valid,
  output logic        node_out_0_write,
  output logic        node_out_0_tag,
  output logic [2:0]  node_out_0_stage,
  output logic [7:0]  node_out_0_address,
  output logic [56:0] node_out_0_data,
  output logic        node_out_1_valid,
  output logic        node_out_1_write,
  output logic        node_out_1_tag,
  output logic [2:0]  node_out_1_stage,
  output logic [7:0]  node_out_1_address,
  output logic [56:0] node_out_1_data,
  output logic        node_out_2_valid,
  output logic        node_out_2_write,
  output logic        node_out_2_tag,
  output logic [2:0]  node_out_2_stage,
  output logic [7:0]  node_out_2_address,
  output logic [56:0] node_out_2_data,
  output logic        node_out_3_valid,
  output logic        node_out_3_write,
  output logic        node_out_3_tag,
  output logic [2:0]  node_out_3_stage,
  output logic [7:0]  node_out_3_address,
  output logic [56:0] node_out_3_data,
  input  logic        node_in_0_valid,
  input  logic        node_in_0_tag,
  input  logic [56:0] node_in_0_data,
  input  logic        node_in_0_corrected,
  input  logic        node_in_0_uncorrectable,
  input  logic        node_in_1_valid,
  input  logic        node_in_1_tag,
  input  logic [56:0] node_in_1_data,
  input  logic        node_in_1_corrected,
  input  logic        node_in_1_uncorrectable,
  input  logic        node_in_2_valid,
  input  logic        node_in_2_tag,
  input  logic [56:0] node_in_2_data,
  input  logic        node_in_2_corrected,
  input  logic        node_in_2_uncorrectable,
  input  logic        node_in_3_valid,
  input  logic        node_in_3_tag,
  input  logic [56:0] node_in_3_data,
  input  logic        node_in_3_corrected,
  input  logic        node_in_3_uncorrectable,
  output logic        alloc_out_valid,
  output logic [1:0]  alloc_out_lanes,
  output logic [23:0] alloc_out_handle_0,
  output logic [23:0] alloc_out_handle_1,
  output logic [1:0]  alloc_out_default_hit,
  output logic [19:0] alloc_out_default_hop_0,
  output logic [19:0] alloc_out_default_hop_1,
  output logic [5:0]  alloc_out_default_length_0,
  output logic [5:0]  alloc_out_default_length_1,
  input  logic        release_in,
  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_header,
  output logic [15:0] ring_out_data
);

  logic                 rst_n;
  logic                 ring_rst_n;
  logic                 core_rst_ring_n;
  logic                 ring_rst_core_n;

  logic [PIPELINES-1:0] credit_return;
  logic                 release_entry;
  logic [PIPELINES-1:0] return_valid;
  logic [PIPELINES-1:0] return_tag;
  logic [PIPELINES-1:0] return_corrected;
  logic [PIPELINES-1:0] return_uncorrectable;
  logic [56:0]          return_data [PIPELINES];

  logic                 core_request;
  logic                 core_write;
  logic [7:0]           core_address;
  logic [15:0]          core_write_data;
  logic [15:0]          core_read_data;

  logic                 hold;
  logic                 issue_allowed;
  logic                 issue;
  logic [1:0]           issue_lanes;
  logic [31:0]          issue_dest_0;
  logic [31:0]          issue_dest_1;
  logic [23:0]          issue_handle_0;
  logic [23:0]          issue_handle_1;
  logic                 ingress_empty;
  logic [1:0]           accepted_lanes;
  logic [7:0]           accepted_subtrie_0;
  logic [7:0]           accepted_subtrie_1;

  logic                 stage_valid;
  logic [1:0]           stage_lanes;
  logic [23:0]          stage_dest_0;
  logic [23:0]          stage_dest_1;
  logic [23:0]          stage_handle_0;
  logic [23:0]          stage_handle_1;
  logic                 stage_epoch;
  selector_entry_t      stage_entry_0;
  selector_entry_t      stage_entry_1;
  logic                 stage_take;
  logic                 dispatch_full;
  logic                 epoch;
  selector_entry_t      read_entry;

  logic                 selector_request;
  logic                 selector_write;
  logic [7:0]           selector_subtrie;
  logic [33:0]          selector_entry;
  logic                 selector_done;
  logic                 migration_read_done;
  logic                 migration_flip_done;

  logic [LAUNCH_QUEUE_DEPTH-1:0] queue_occupancy [PIPELINES];
  logic [PIPELINES-1:0] queue_waiting;
  logic [PIPELINES-1:0] queue_old;
  logic                 dispatch_old;
  logic                 old_keys;
  logic [PIPELINES-1:0] target_0;
  logic [PIPELINES-1:0] target_1;
  logic                 dispatch_take;
  logic [36:0]          launch_key_0;
  logic [36:0]          launch_key_1;
  logic [PIPELINES-1:0] key_slot;
  logic [PIPELINES-1:0] node_slot;
  logic [PIPELINES-1:0] key_launch;
  logic [PIPELINES-1:0] node_pending;

  logic [PIPELINES-1:0] host_valid;
  logic                 host_write;
  logic [2:0]           host_stage;
  logic [7:0]           host_address;
  logic [56:0]          host_data;
  logic [PIPELINES-1:0] host_launch;

  logic                 sample_enable;
  logic [3:0]           sample_shift;
  logic                 hit_read;
  logic [7:0]           hit_subtrie;
  logic [31:0]          hit_count;

  logic                 migration_start;
  logic [7:0]           migration_start_subtrie;
  logic [1:0]           migration_start_target;
  logic [63:0]          migration_map [STAGES];
  logic                 migration_read_request;
  logic                 migration_flip_request;
  logic [PIPELINES-1:0] migration_valid;
  logic [PIPELINES-1:0] migration_write;
  logic [2:0]           migration_stage [PIPELINES];
  logic [7:0]           migration_address [PIPELINES];
  logic [56:0]          migration_data;
  logic [PIPELINES-1:0] migration_launch;
  logic                 migration_active;
  logic                 migration_flipped;
  logic                 migration_stopped;
  logic                 migration_stop_clear;
  logic [7:0]           migration_subtrie;
  logic [1:0]           migration_source;
  logic [1:0]           migration_target;

  logic                 key_out_valid [PIPELINES];
  logic [23:0]          key_out_dest [PIPELINES];
  logic [3:0]           key_out_root [PIPELINES];
  logic                 key_out_root_valid [PIPELINES];
  logic [6:0]           key_out_tag [PIPELINES];
  logic                 node_out_valid [PIPELINES];
  logic                 node_out_write [PIPELINES];
  logic                 node_out_tag [PIPELINES];
  logic [2:0]           node_out_stage [PIPELINES];
  logic [7:0]           node_out_address [PIPELINES];
  logic [56:0]          node_out_data [PIPELINES];

  assign scan_out = '0;

  // reset registers
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
    ring_rst_core_n <= ring_rst_core_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n <= ring_rst_sync_n;
    core_rst_ring_n <= rst_ring_sync_n;
  end

  // pipeline port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_entry <= 1'b0;
      credit_return <= '0;
      return_valid <= '0;
    end else begin
      release_entry <= release_in;
      credit_return[0] <= credit_in_0;
      credit_return[1] <= credit_in_1;
      credit_return[2] <= credit_in_2;
      credit_return[3] <= credit_in_3;
      return_valid[0] <= node_in_0_valid;
      return_valid[1] <= node_in_1_valid;
      return_valid[2] <= node_in_2_valid;
      return_valid[3] <= node_in_3_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag[0] <= node_in_0_tag;
    return_data[0] <= node_in_0_data;
    return_corrected[0] <= node_in_0_corrected;
    return_uncorrectable[0] <= node_in_0_uncorrectable;
    return_tag[1] <= node_in_1_tag;
    return_data[1] <= node_in_1_data;
    return_corrected[1] <= node_in_1_corrected;
    return_uncorrectable[1] <= node_in_1_uncorrectable;
    return_tag[2] <= node_in_2_tag;
    return_data[2] <= node_in_2_data;
    return_corrected[2] <= node_in_2_corrected;
    return_uncorrectable[2] <= node_in_2_uncorrectable;
    return_tag[3] <= node_in_3_tag;
    return_data[3] <= node_in_3_data;
    return_corrected[3] <= node_in_3_corrected;
    return_uncorrectable[3] <= node_in_3_uncorrectable;
  end

  lpm_ring_station u_ring_station (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .station         (3'd0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  lpm_dispatcher_registers u_registers (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .core_request              (core_request),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_read_data            (core_read_data),
    .selector_request          (selector_request),
    .selector_write            (selector_write),
    .selector_subtrie          (selector_subtrie),
    .selector_entry            (selector_entry),
    .selector_done             (selector_done),
    .selector_read_entry       (read_entry),
    .old_keys                  (old_keys),
    .node_request              (host_valid),
    .node_write                (host_write),
    .node_stage                (host_stage),
    .node_address              (host_address),
    .node_data                 (host_data),
    .node_launch               (host_launch),
    .return_valid              (return_valid),
    .return_tag                (return_tag),
    .return_corrected          (return_corrected),
    .return_uncorrectable      (return_uncorrectable),
    .return_data               (return_data),
    .sample_enable             (sample_enable),
    .sample_shift              (sample_shift),
    .hit_read                  (hit_read),
    .hit_subtrie               (hit_subtrie),
    .hit_count                 (hit_count),
    .migration_start           (migration_start),
    .migration_subtrie         (migration_start_subtrie),
    .migration_target          (migration_start_target),
    .migration_map             (migration_map),
    .migration_active          (migration_active),
    .migration_flipped         (migration_flipped),
    .migration_stopped         (migration_stopped),
    .migration_stop_clear      (migration_stop_clear),
    .migration_current_subtrie (migration_subtrie),
    .migration_source          (migration_source),
    .migration_current_target  (migration_target)
  );

  lpm_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .key_valid          (key_valid),
    .key_dest_0         (key_dest_0),
    .key_dest_1         (key_dest_1),
    .key_handle_0       (key_handle_0),
    .key_handle_1       (key_handle_1),
    .key_ready          (key_ready),
    .hold               (hold),
    .issue_allowed      (issue_allowed),
    .issue              (issue),
    .issue_lanes        (issue_lanes),
    .issue_dest_0       (issue_dest_0),
    .issue_dest_1       (issue_dest_1),
    .issue_handle_0     (issue_handle_0),
    .issue_handle_1     (issue_handle_1),
    .empty              (ingress_empty),
    .accepted_lanes     (accepted_lanes),
    .accepted_subtrie_0 (accepted_subtrie_0),
    .accepted_subtrie_1 (accepted_subtrie_1)
  );

  lpm_selector u_selector (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .issue                  (issue),
    .issue_lanes            (issue_lanes),
    .issue_dest_0           (issue_dest_0),
    .issue_dest_1           (issue_dest_1),
    .issue_handle_0         (issue_handle_0),
    .issue_handle_1         (issue_handle_1),
    .key_ready              (key_ready),
    .ingress_empty          (ingress_empty),
    .hold                   (hold),
    .issue_allowed          (issue_allowed),
    .dispatch_full          (dispatch_full),
    .stage_valid            (stage_valid),
    .stage_lanes            (stage_lanes),
    .stage_dest_0           (stage_dest_0),
    .stage_dest_1           (stage_dest_1),
    .stage_handle_0         (stage_handle_0),
    .stage_handle_1         (stage_handle_1),
    .stage_epoch            (stage_epoch),
    .stage_entry_0          (stage_entry_0),
    .stage_entry_1          (stage_entry_1),
    .stage_take             (stage_take),
    .epoch                  (epoch),
    .host_request           (selector_request),
    .host_write             (selector_write),
    .host_subtrie           (selector_subtrie),
    .host_entry             (selector_entry),
    .host_done              (selector_done),
    .migration_read_request (migration_read_request),
    .migration_flip_request (migration_flip_request),
    .migration_subtrie      (migration_subtrie),
    .migration_target       (migration_target),
    .migration_read_done    (migration_read_done),
    .migration_flip_done    (migration_flip_done),
    .read_entry             (read_entry)
  );

  lpm_dispatch u_dispatch (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .stage_valid            (stage_valid),
    .stage_lanes            (stage_lanes),
    .stage_dest_0           (stage_dest_0),
    .stage_dest_1           (stage_dest_1),
    .stage_handle_0         (stage_handle_0),
    .stage_handle_1         (stage_handle_1),
    .stage_epoch            (stage_epoch),
    .stage_entry_0          (stage_entry_0),
    .stage_entry_1          (stage_entry_1),
    .stage_take             (stage_take),
    .full                   (dispatch_full),
    .queue_occupancy        (queue_occupancy),
    .release_entry          (release_entry),
    .epoch                  (epoch),
    .old_keys               (dispatch_old),
    .target_0               (target_0),
    .target_1               (target_1),
    .take                   (dispatch_take),
    .launch_key_0           (launch_key_0),
    .launch_key_1           (launch_key_1),
    .alloc_valid            (alloc_out_valid),
    .alloc_lanes            (alloc_out_lanes),
    .alloc_handle_0         (alloc_out_handle_0),
    .alloc_handle_1         (alloc_out_handle_1),
    .alloc_default_hit      (alloc_out_default_hit),
    .alloc_default_hop_0    (alloc_out_default_hop_0),
    .alloc_default_hop_1    (alloc_out_default_hop_1),
    .alloc_default_length_0 (alloc_out_default_length_0),
    .alloc_default_length_1 (alloc_out_default_length_1)
  );

  // keys of the old epoch still ahead of the key bus
  // A selector write starts only with the read stage empty, so no old key is left there.
  // The lag of this register is safe because no selector write starts in the cycle after
  // the epoch changes, and it keeps the queue heads off the selector's start logic.
  always_ff @(posedge clk) begin
    if (!rst_n)
      old_keys <= 1'b0;
    else
      old_keys <= dispatch_old || queue_old != '0;
  end

  for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
    lpm_launch_queue u_launch_queue (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .target_0           (target_0[p]),
      .target_1           (target_1[p]),
      .take               (dispatch_take),
      .key_0              (launch_key_0),
      .key_1              (launch_key_1),
      .key_slot           (key_slot[p]),
      .epoch              (epoch),
      .occupancy          (queue_occupancy[p]),
      .waiting            (queue_waiting[p]),
      .launch             (key_launch[p]),
      .old_keys           (queue_old[p]),
      .key_out_valid      (key_out_valid[p]),
      .key_out_dest       (key_out_dest[p]),
      .key_out_root       (key_out_root[p]),
      .key_out_root_valid (key_out_root_valid[p]),
      .key_out_tag        (key_out_tag[p])
    );

    lpm_launch_arbiter u_launch_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .credit_return (credit_return[p]),
      .waiting       (queue_waiting[p]),
      .node_pending  (node_pending[p]),
      .key_launch    (key_launch[p]),
      .key_slot      (key_slot[p]),
      .node_slot     (node_slot[p])
    );

    lpm_node_arbiter u_node_arbiter (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .host_valid        (host_valid[p]),
      .host_write        (host_write),
      .host_stage        (host_stage),
      .host_address      (host_address),
      .host_data         (host_data),
      .migration_valid   (migration_valid[p]),
      .migration_write   (migration_write[p]),
      .migration_stage   (migration_stage[p]),
      .migration_address (migration_address[p]),
      .migration_data    (migration_data),
      .node_slot         (node_slot[p]),
      .pending           (node_pending[p]),
      .host_launch       (host_launch[p]),
      .migration_launch  (migration_launch[p]),
      .node_out_valid    (node_out_valid[p]),
      .node_out_write    (node_out_write[p]),
      .node_out_tag      (node_out_tag[p]),
      .node_out_stage    (node_out_stage[p]),
      .node_out_address  (node_out_address[p]),
      .node_out_data     (node_out_data[p])
    );
  end

  lpm_migration u_migration (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .start                 (migration_start),
    .start_subtrie         (migration_start_subtrie),
    .start_target          (migration_start_target),
    .map                   (migration_map),
    .selector_read_request (migration_read_request),
    .selector_flip_request (migration_flip_request),
    .selector_read_done    (migration_read_done),
    .selector_flip_done    (migration_flip_done),
    .selector_owner        (read_entry.owner),
    .old_keys              (old_keys),
    .request_valid         (migration_valid),
    .request_write         (migration_write),
    .request_stage         (migration_stage),
    .request_address       (migration_address),
    .request_data          (migration_data),
    .request_launch        (migration_launch),
    .return_valid          (return_valid),
    .return_tag            (return_tag),
    .return_uncorrectable  (return_uncorrectable),
    .return_data           (return_data),
    .active                (migration_active),
    .flipped               (migration_flipped),
    .stopped               (migration_stopped),
    .stop_clear            (migration_stop_clear),
    .subtrie               (migration_subtrie),
    .source                (migration_source),
    .target                (migration_target)
  );

  lpm_hit_counter u_hit_counter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .accepted_lanes     (accepted_lanes),
    .accepted_subtrie_0 (accepted_subtrie_0),
    .accepted_subtrie_1 (accepted_subtrie_1),
    .sample_enable      (sample_enable),
    .sample_shift       (sample_shift),
    .host_read          (hit_read),
    .host_subtrie       (hit_subtrie),
    .host_count         (hit_count)
  );

  // pipeline buses
  assign key_out_0_valid = key_out_valid[0];
  assign key_out_0_dest = key_out_dest[0];
  assign key_out_0_root = key_out_root[0];
  assign key_out_0_root_valid = key_out_root_valid[0];
  assign key_out_0_tag = key_out_tag[0];
  assign node_out_0_valid = node_out_valid[0];
  assign node_out_0_write = node_out_write[0];
  assign node_out_0_tag = node_out_tag[0];
  assign node_out_0_stage = node_out_stage[0];
  assign node_out_0_address = node_out_address[0];
  assign node_out_0_data = node_out_data[0];

  assign key_out_1_valid = key_out_valid[1];
  assign key_out_1_dest = key_out_dest[1];
  assign key_out_1_root = key_out_root[1];
  assign key_out_1_root_valid = key_out_root_valid[1];
  assign key_out_1_tag = key_out_tag[1];
  assign node_out_1_valid = node_out_valid[1];
  assign node_out_1_write = node_out_write[1];
  assign node_out_1_tag = node_out_tag[1];
  assign node_out_1_stage = node_out_stage[1];
  assign node_out_1_address = node_out_address[1];
  assign node_out_1_data = node_out_data[1];

  assign key_out_2_valid = key_out_valid[2];
  assign key_out_2_dest = key_out_dest[2];
  assign key_out_2_root = key_out_root[2];
  assign key_out_2_root_valid = key_out_root_valid[2];
  assign key_out_2_tag = key_out_tag[2];
  assign node_out_2_valid = node_out_valid[2];
  assign node_out_2_write = node_out_write[2];
  assign node_out_2_tag = node_out_tag[2];
  assign node_out_2_stage = node_out_stage[2];
  assign node_out_2_address = node_out_address[2];
  assign node_out_2_data = node_out_data[2];

  assign key_out_3_valid = key_out_valid[3];
  assign key_out_3_dest = key_out_dest[3];
  assign key_out_3_root = key_out_root[3];
  assign key_out_3_root_valid = key_out_root_valid[3];
  assign key_out_3_tag = key_out_tag[3];
  assign node_out_3_valid = node_out_valid[3];
  assign node_out_3_write = node_out_write[3];
  assign node_out_3_tag = node_out_tag[3];
  assign node_out_3_stage = node_out_stage[3];
  assign node_out_3_address = node_out_address[3];
  assign node_out_3_data = node_out_data[3];

endmodule
