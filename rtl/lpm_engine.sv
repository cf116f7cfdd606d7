module lpm_engine
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic [1:0]             key_valid,
  output logic                   key_ready,
  input  logic [31:0]            key_dest_0,
  input  logic [31:0]            key_dest_1,
  input  logic [HANDLE_BITS-1:0] key_handle_0,
  input  logic [HANDLE_BITS-1:0] key_handle_1,

  output logic [1:0]             res_valid,
  input  logic                   res_ready,
  output logic [HANDLE_BITS-1:0] res_handle_0,
  output logic [HANDLE_BITS-1:0] res_handle_1,
  output logic [HOP_BITS-1:0]    res_next_hop_0,
  output logic [HOP_BITS-1:0]    res_next_hop_1,
  output logic [LENGTH_BITS-1:0] res_length_0,
  output logic [LENGTH_BITS-1:0] res_length_1,
  output logic [1:0]             res_hit,
  output logic [1:0]             res_fault,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_header,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_header,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN_BASE = DISPATCHER_CHAINS + PIPELINES * PIPELINE_CHAINS;

  // reset synchronizers
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic rst_ring_sync_n;
  logic ring_rst_core_sync_n;

  lpm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_rst_n  (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_sync_n)
  );

  lpm_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // The ring side's copy of the core reset is cleared by a third core flop, which takes
  // rst_sync_n on the edge at which every partition takes it. The ring side is then released
  // only after every core side, whatever the clock ratio, and also when clk stops.
  logic rst_taken_n;

  lpm_reset_stage u_core_reset_taken (
    .clk         (clk),
    .async_rst_n (rst_n),
    .d           (rst_sync_n),
    .q           (rst_taken_n)
  );

  lpm_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (rst_taken_n),
    .test_rst_n  (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_ring_sync_n)
  );

  lpm_reset_sync u_ring_reset_core_sync (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .test_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_core_sync_n)
  );

  // reset registers of the top's own logic
  logic core_reset_n;
  logic ring_reset_core_n;
  logic ring_reset_n;
  logic core_reset_ring_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_sync_n;
    ring_reset_core_n <= ring_rst_core_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_sync_n;
    core_reset_ring_n <= rst_ring_sync_n;
  end

  // partition buses
  logic                   key_0_valid;
  logic [23:0]            key_0_dest;
  logic [3:0]             key_0_root;
  logic                   key_0_root_valid;
  logic [TAG_BITS-1:0]    key_0_tag;
  logic                   credit_0;
  logic                   node_0_valid;
  logic                   node_0_write;
  logic                   node_0_tag;
  logic [2:0]             node_0_stage;
  logic [7:0]             node_0_address;
  logic [DATA_BITS-1:0]   node_0_data;
  logic                   return_0_valid;
  logic                   return_0_tag;
  logic [DATA_BITS-1:0]   return_0_data;
  logic                   return_0_corrected;
  logic                   return_0_uncorrectable;
  logic                   result_0_valid;
  logic [TAG_BITS-1:0]    result_0_tag;
  logic                   result_0_hit;
  logic                   result_0_fault;
  logic [HOP_BITS-1:0]    result_0_next_hop;
  logic [LENGTH_BITS-1:0] result_0_length;
  logic                   key_1_valid;
  logic [23:0]            key_1_dest;
  logic [3:0]             key_1_root;
  logic                   key_1_root_valid;
  logic [TAG_BITS-1:0]    key_1_tag;
  logic                   credit_1;
  logic                   node_1_valid;
  logic                   node_1_write;
  logic                   node_1_tag;
  logic [2:0]             node_1_stage;
  logic [7:0]             node_1_address;
  logic [DATA_BITS-1:0]   node_1_data;
  logic                   return_1_valid;
  logic                   return_1_tag;
  logic [DATA_BITS-1:0]   return_1_data;
  logic                   return_1_corrected;
  logic                   return_1_uncorrectable;
  logic                   result_1_valid;
  logic [TAG_BITS-1:0]    result_1_tag;
  logic                   result_1_hit;
  logic                   result_1_fault;
  logic [HOP_BITS-1:0]    result_1_next_hop;
  logic [LENGTH_BITS-1:0] result_1_length;
  logic                   key_2_valid;
  logic [23:0]            key_2_dest;
  logic [3:0]             key_2_root;
  logic                   key_2_root_valid;
  logic [TAG_BITS-1:0]    key_2_tag;
  logic                   credit_2;
  logic                   node_2_valid;
  logic                   node_2_write;
  logic                   node_2_tag;
  logic [2:0]             node_2_stage;
  logic [7:0]             node_2_address;
  logic [DATA_BITS-1:0]   node_2_data;
  logic                   return_2_valid;
  logic                   return_2_tag;
  logic [DATA_BITS-1:0]   return_2_data;
  logic                   return_2_corrected;
  logic                   return_2_uncorrectable;
  logic                   result_2_valid;
  logic [TAG_BITS-1:0]    result_2_tag;
  logic                   result_2_hit;
  logic                   result_2_fault;
  logic [HOP_BITS-1:0]    result_2_next_hop;
  logic [LENGTH_BITS-1:0] result_2_length;
  logic                   key_3_valid;
  logic [23:0]            key_3_dest;
  logic [3:0]             key_3_root;
  logic                   key_3_root_valid;
  logic [TAG_BITS-1:0]    key_3_tag;
  logic                   credit_3;
  logic                   node_3_valid;
  logic                   node_3_write;
  logic                   node_3_tag;
  logic [2:0]             node_3_stage;
  logic [7:0]             node_3_address;
  logic [DATA_BITS-1:0]   node_3_data;
  logic                   return_3_valid;
  logic                   return_3_tag;
  logic [DATA_BITS-1:0]   return_3_data;
  logic                   return_3_corrected;
  logic                   return_3_uncorrectable;
  logic                   result_3_valid;
  logic [TAG_BITS-1:0]    result_3_tag;
  logic                   result_3_hit;
  logic                   result_3_fault;
  logic [HOP_BITS-1:0]    result_3_next_hop;
  logic [LENGTH_BITS-1:0] result_3_length;
  logic                   alloc_valid;
  logic [1:0]             alloc_lanes;
  logic [HANDLE_BITS-1:0] alloc_handle_0;
  logic [HANDLE_BITS-1:0] alloc_handle_1;
  logic [1:0]             alloc_default_hit;
  logic [HOP_BITS-1:0]    alloc_default_hop_0;
  logic [HOP_BITS-1:0]    alloc_default_hop_1;
  logic [LENGTH_BITS-1:0] alloc_default_length_0;
  logic [LENGTH_BITS-1:0] alloc_default_length_1;
  logic                   release_entry;

  // ring, from the dispatcher through pipelines 0 to 3 to the top's station
  logic                   ring_valid [PIPELINES+1];
  logic                   ring_header [PIPELINES+1];
  logic [15:0]            ring_data [PIPELINES+1];

  lpm_dispatcher u_dispatcher (
    .clk                        (clk),
    .ring_clk                   (ring_clk),
    .rst_sync_n                 (rst_sync_n),
    .ring_rst_sync_n            (ring_rst_sync_n),
    .rst_ring_sync_n            (rst_ring_sync_n),
    .ring_rst_core_sync_n       (ring_rst_core_sync_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[DISPATCHER_CHAINS-1:0]),
    .scan_out                   (scan_out[DISPATCHER_CHAINS-1:0]),
    .key_valid                  (key_valid),
    .key_ready                  (key_ready),
    .key_dest_0                 (key_dest_0),
    .key_dest_1                 (key_dest_1),
    .key_handle_0               (key_handle_0),
    .key_handle_1               (key_handle_1),
    .key_out_0_valid            (key_0_valid),
    .key_out_0_dest             (key_0_dest),
    .key_out_0_root             (key_0_root),
    .key_out_0_root_valid       (key_0_root_valid),
    .key_out_0_tag              (key_0_tag),
    .key_out_1_valid            (key_1_valid),
    .key_out_1_dest             (key_1_dest),
    .key_out_1_root             (key_1_root),
    .key_out_1_root_valid       (key_1_root_valid),
    .key_out_1_tag              (key_1_tag),
    .key_out_2_valid            (key_2_valid),
    .key_out_2_dest             (key_2_dest),
    .key_out_2_root             (key_2_root),
    .key_out_2_root_valid       (key_2_root_valid),
    .key_out_2_tag              (key_2_tag),
    .key_out_3_valid            (key_3_valid),
    .key_out_3_dest             (key_3_dest),
    .key_out_3_root             (key_3_root),
    .key_out_3_root_valid       (key_3_root_valid),
    .key_out_3_tag              (key_3_tag),
    .credit_in_0                (credit_0),
    .credit_in_1                (credit_1),
    .credit_in_2                (credit_2),
    .credit_in_3                (credit_3),
    .node_out_0_valid           (node_0_valid),
    .node_out_0_write           (node_0_write),
    .node_out_0_tag             (node_0_tag),
    .node_out_0_stage           (node_0_stage),
    .node_out_0_address         (node_0_address),
    .node_out_0_data            (node_0_data),
    .node_out_1_valid           (node_1_valid),
    .node_out_1_write           (node_1_write),
    .node_out_1_tag             (node_1_tag),
    .node_out_1_stage           (node_1_stage),
    .node_out_1_address         (node_1_address),
    .node_out_1_data            (node_1_data),
    .node_out_2_valid           (node_2_valid),
    .node_out_2_write           (node_2_write),
    .node_out_2_tag             (node_2_tag),
    .node_out_2_stage           (node_2_stage),
    .node_out_2_address         (node_2_address),
    .node_out_2_data            (node_2_data),
    .node_out_3_valid           (node_3_valid),
    .node_out_3_write           (node_3_write),
    .node_out_3_tag             (node_3_tag),
    .node_out_3_stage           (node_3_stage),
    .node_out_3_address         (node_3_address),
    .node_out_3_data            (node_3_data),
    .node_in_0_valid            (return_0_valid),
    .node_in_0_tag              (return_0_tag),
    .node_in_0_data             (return_0_data),
    .node_in_0_corrected        (return_0_corrected),
    .node_in_0_uncorrectable    (return_0_uncorrectable),
    .node_in_1_valid            (return_1_valid),
    .node_in_1_tag              (return_1_tag),
    .node_in_1_data             (return_1_data),
    .node_in_1_corrected        (return_1_corrected),
    .node_in_1_uncorrectable    (return_1_uncorrectable),
    .node_in_2_valid            (return_2_valid),
    .node_in_2_tag              (return_2_tag),
    .node_in_2_data             (return_2_data),
    .node_in_2_corrected        (return_2_corrected),
    .node_in_2_uncorrectable    (return_2_uncorrectable),
    .node_in_3_valid            (return_3_valid),
    .node_in_3_tag              (return_3_tag),
    .node_in_3_data             (return_3_data),
    .node_in_3_corrected        (return_3_corrected),
    .node_in_3_uncorrectable    (return_3_uncorrectable),
    .alloc_out_valid            (alloc_valid),
    .alloc_out_lanes            (alloc_lanes),
    .alloc_out_handle_0         (alloc_handle_0),
    .alloc_out_handle_1         (alloc_handle_1),
    .alloc_out_default_hit      (alloc_default_hit),
    .alloc_out_default_hop_0    (alloc_default_hop_0),
    .alloc_out_default_hop_1    (alloc_default_hop_1),
    .alloc_out_default_length_0 (alloc_default_length_0),
    .alloc_out_default_length_1 (alloc_default_length_1),
    .release_in                 (release_entry),
    .ring_in_valid              (ring_in_valid),
    .ring_in_header             (ring_in_header),
    .ring_in_data               (ring_in_data),
    .ring_out_valid             (ring_valid[0]),
    .ring_out_header            (ring_header[0]),
    .ring_out_data              (ring_data[0])
  );

  lpm_pipeline u_pipeline_0 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_sync_n             (rst_sync_n),
    .ring_rst_sync_n        (ring_rst_sync_n),
    .rst_ring_sync_n        (rst_ring_sync_n),
    .ring_rst_core_sync_n   (ring_rst_core_sync_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[DISPATCHER_CHAINS +: PIPELINE_CHAINS]),
    .scan_out               (scan_out[DISPATCHER_CHAINS +: PIPELINE_CHAINS]),
    .pipe_id                (2'd0),
    .key_in_valid           (key_0_valid),
    .key_in_dest            (key_0_dest),
    .key_in_root            (key_0_root),
    .key_in_root_valid      (key_0_root_valid),
    .key_in_tag             (key_0_tag),
    .credit_out             (credit_0),
    .node_in_valid          (node_0_valid),
    .node_in_write          (node_0_write),
    .node_in_tag            (node_0_tag),
    .node_in_stage          (node_0_stage),
    .node_in_address        (node_0_address),
    .node_in_data           (node_0_data),
    .node_out_valid         (return_0_valid),
    .node_out_tag           (return_0_tag),
    .node_out_data          (return_0_data),
    .node_out_corrected     (return_0_corrected),
    .node_out_uncorrectable (return_0_uncorrectable),
    .result_out_valid       (result_0_valid),
    .result_out_tag         (result_0_tag),
    .result_out_hit         (result_0_hit),
    .result_out_fault       (result_0_fault),
    .result_out_next_hop    (result_0_next_hop),
    .result_out_length      (result_0_length),
    .ring_in_valid          (ring_valid[0]),
    .ring_in_header         (ring_header[0]),
    .ring_in_data           (ring_data[0]),
    .ring_out_valid         (ring_valid[1]),
    .ring_out_header        (ring_header[1]),
    .ring_out_data          (ring_data[1])
  );

  lpm_pipeline u_pipeline_1 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_sync_n             (rst_sync_n),
    .ring_rst_sync_n        (ring_rst_sync_n),
    .rst_ring_sync_n        (rst_ring_sync_n),
    .ring_rst_core_sync_n   (ring_rst_core_sync_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[DISPATCHER_CHAINS + 1 * PIPELINE_CHAINS +: PIPELINE_CHAINS]),
    .scan_out               (scan_out[DISPATCHER_CHAINS + 1 * PIPELINE_CHAINS +: PIPELINE_CHAINS]),
    .pipe_id                (2'd1),
    .key_in_valid           (key_1_valid),
    .key_in_dest            (key_1_dest),
    .key_in_root            (key_1_root),
    .key_in_root_valid      (key_1_root_valid),
    .key_in_tag             (key_1_tag),
    .credit_out             (credit_1),
    .node_in_valid          (node_1_valid),
    .node_in_write          (node_1_write),
    .node_in_tag            (node_1_tag),
    .node_in_stage          (node_1_stage),
    .node_in_address        (node_1_address),
    .node_in_data           (node_1_data),
    .node_out_valid         (return_1_valid),
    .node_out_tag           (return_1_tag),
    .node_out_data          (return_1_data),
    .node_out_corrected     (return_1_corrected),
    .node_out_uncorrectable (return_1_uncorrectable),
    .result_out_valid       (result_1_valid),
    .result_out_tag         (result_1_tag),
    .result_out_hit         (result_1_hit),
    .result_out_fault       (result_1_fault),
    .result_out_next_hop    (result_1_next_hop),
    .result_out_length      (result_1_length),
    .ring_in_valid          (ring_valid[1]),
    .ring_in_header         (ring_header[1]),
    .ring_in_data           (ring_data[1]),
    .ring_out_valid         (ring_valid[2]),
    .ring_out_header        (ring_header[2]),
    .ring_out_data          (ring_data[2])
  );

  lpm_pipeline u_pipeline_2 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_sync_n             (rst_sync_n),
    .ring_rst_sync_n        (ring_rst_sync_n),
    .rst_ring_sync_n        (rst_ring_sync_n),
    .ring_rst_core_sync_n   (ring_rst_core_sync_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[DISPATCHER_CHAINS + 2 * PIPELINE_CHAINS +: PIPELINE_CHAINS]),
    .scan_out               (scan_out[DISPATCHER_CHAINS + 2 * PIPELINE_CHAINS +: PIPELINE_CHAINS]),
    .pipe_id                (2'd2),
    .key_in_valid           (key_2_valid),
    .key_in_dest            (key_2_dest),
    .key_in_root            (key_2_root),
    .key_in_root_valid      (key_2_root_valid),
    .key_in_tag             (key_2_tag),
    .credit_out             (credit_2),
    .node_in_valid          (node_2_valid),
    .node_in_write          (node_2_write),
    .node_in_tag            (node_2_tag),
    .node_in_stage          (node_2_stage),
    .node_in_address        (node_2_address),
    .node_in_data           (node_2_data),
    .node_out_valid         (return_2_valid),
    .node_out_tag           (return_2_tag),
    .node_out_data          (return_2_data),
    .node_out_corrected     (return_2_corrected),
    .node_out_uncorrectable (return_2_uncorrectable),
    .result_out_valid       (result_2_valid),
    .result_out_tag         (result_2_tag),
    .result_out_hit         (result_2_hit),
    .result_out_fault       (result_2_fault),
    .result_out_next_hop    (result_2_next_hop),
    .result_out_length      (result_2_length),
    .ring_in_valid          (ring_valid[2]),
    .ring_in_header         (ring_header[2]),
    .ring_in_data           (ring_data[2]),
    .ring_out_valid         (ring_valid[3]),
    .ring_out_header        (ring_header[3]),
    .ring_out_data          (ring_data[3])
  );

  lpm_pipeline u_pipeline_3 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_sync_n             (rst_sync_n),
    .ring_rst_sync_n        (ring_rst_sync_n),
    .rst_ring_sync_n        (rst_ring_sync_n),
    .ring_rst_core_sync_n   (ring_rst_core_sync_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[DISPATCHER_CHAINS + 3 * PIPELINE_CHAINS +: PIPELINE_CHAINS]),
    .scan_out               (scan_out[DISPATCHER_CHAINS + 3 * PIPELINE_CHAINS +: PIPELINE_CHAINS]),
    .pipe_id                (2'd3),
    .key_in_valid           (key_3_valid),
    .key_in_dest            (key_3_dest),
    .key_in_root            (key_3_root),
    .key_in_root_valid      (key_3_root_valid),
    .key_in_tag             (key_3_tag),
    .credit_out             (credit_3),
    .node_in_valid          (node_3_valid),
    .node_in_write          (node_3_write),
    .node_in_tag            (node_3_tag),
    .node_in_stage          (node_3_stage),
    .node_in_address        (node_3_address),
    .node_in_data           (node_3_data),
    .node_out_valid         (return_3_valid),
    .node_out_tag           (return_3_tag),
    .node_out_data          (return_3_data),
    .node_out_corrected     (return_3_corrected),
    .node_out_uncorrectable (return_3_uncorrectable),
    .result_out_valid       (result_3_valid),
    .result_out_tag         (result_3_tag),
    .result_out_hit         (result_3_hit),
    .result_out_fault       (result_3_fault),
    .result_out_next_hop    (result_3_next_hop),
    .result_out_length      (result_3_length),
    .ring_in_valid          (ring_valid[3]),
    .ring_in_header         (ring_header[3]),
    .ring_in_data           (ring_data[3]),
    .ring_out_valid         (ring_valid[4]),
    .ring_out_header        (ring_header[4]),
    .ring_out_data          (ring_data[4])
  );

  // reorder buffer and egress
  logic [6:0]  reorder_used;
  logic [15:0] results_left;

  lpm_reorder u_reorder (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .alloc_in_valid            (alloc_valid),
    .alloc_in_lanes            (alloc_lanes),
    .alloc_in_handle_0         (alloc_handle_0),
    .alloc_in_handle_1         (alloc_handle_1),
    .alloc_in_default_hit      (alloc_default_hit),
    .alloc_in_default_hop_0    (alloc_default_hop_0),
    .alloc_in_default_hop_1    (alloc_default_hop_1),
    .alloc_in_default_length_0 (alloc_default_length_0),
    .alloc_in_default_length_1 (alloc_default_length_1),
    .release_out               (release_entry),
    .result_in_0_valid         (result_0_valid),
    .result_in_0_tag           (result_0_tag),
    .result_in_0_hit           (result_0_hit),
    .result_in_0_fault         (result_0_fault),
    .result_in_0_next_hop      (result_0_next_hop),
    .result_in_0_length        (result_0_length),
    .result_in_1_valid         (result_1_valid),
    .result_in_1_tag           (result_1_tag),
    .result_in_1_hit           (result_1_hit),
    .result_in_1_fault         (result_1_fault),
    .result_in_1_next_hop      (result_1_next_hop),
    .result_in_1_length        (result_1_length),
    .result_in_2_valid         (result_2_valid),
    .result_in_2_tag           (result_2_tag),
    .result_in_2_hit           (result_2_hit),
    .result_in_2_fault         (result_2_fault),
    .result_in_2_next_hop      (result_2_next_hop),
    .result_in_2_length        (result_2_length),
    .result_in_3_valid         (result_3_valid),
    .result_in_3_tag           (result_3_tag),
    .result_in_3_hit           (result_3_hit),
    .result_in_3_fault         (result_3_fault),
    .result_in_3_next_hop      (result_3_next_hop),
    .result_in_3_length        (result_3_length),
    .res_valid                 (res_valid),
    .res_ready                 (res_ready),
    .res_handle_0              (res_handle_0),
    .res_handle_1              (res_handle_1),
    .res_next_hop_0            (res_next_hop_0),
    .res_next_hop_1            (res_next_hop_1),
    .res_length_0              (res_length_0),
    .res_length_1              (res_length_1),
    .res_hit                   (res_hit),
    .res_fault                 (res_fault),
    .reorder_used              (reorder_used),
    .results_left              (results_left)
  );

  // station 5
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [15:0] core_write_data;
  logic [15:0] core_read_data;

  lpm_ring_station u_ring_station (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_rst_ring_n (core_reset_ring_n),
    .station         (3'd5),
    .ring_in_valid   (ring_valid[PIPELINES]),
    .ring_in_header  (ring_header[PIPELINES]),
    .ring_in_data    (ring_data[PIPELINES]),
    .ring_out_valid  (ring_out_valid),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ring_rst_core_n (ring_reset_core_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  // both top registers are read only
  always_comb begin
    case (core_address)
      8'h10:
        core_read_data = {9'd0, reorder_used};
      8'h11:
        core_read_data = results_left;
      default:
        core_read_data = 16'd0;
    endcase
  end

  // scan is stitched in layout
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_BASE] = '0;

endmodule
