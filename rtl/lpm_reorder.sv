module lpm_reorder
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   alloc_in_valid,
  input  logic [1:0]             alloc_in_lanes,
  input  logic [HANDLE_BITS-1:0] alloc_in_handle_0,
  input  logic [HANDLE_BITS-1:0] alloc_in_handle_1,
  input  logic [1:0]             alloc_in_default_hit,
  input  logic [HOP_BITS-1:0]    alloc_in_default_hop_0,
  input  logic [HOP_BITS-1:0]    alloc_in_default_hop_1,
  input  logic [LENGTH_BITS-1:0] alloc_in_default_length_0,
  input  logic [LENGTH_BITS-1:0] alloc_in_default_length_1,
  output logic                   release_out,

  input  logic                   result_in_0_valid,
  input  logic [TAG_BITS-1:0]    result_in_0_tag,
  input  logic                   result_in_0_hit,
  input  logic                   result_in_0_fault,
  input  logic [HOP_BITS-1:0]    result_in_0_next_hop,
  input  logic [LENGTH_BITS-1:0] result_in_0_length,
  input  logic                   result_in_1_valid,
  input  logic [TAG_BITS-1:0]    result_in_1_tag,
  input  logic                   result_in_1_hit,
  input  logic                   result_in_1_fault,
  input  logic [HOP_BITS-1:0]    result_in_1_next_hop,
  input  logic [LENGTH_BITS-1:0] result_in_1_length,
  input  logic                   result_in_2_valid,
  input  logic [TAG_BITS-1:0]    result_in_2_tag,
  input  logic                   result_in_2_hit,
  input  logic                   result_in_2_fault,
  input  logic [HOP_BITS-1:0]    result_in_2_next_hop,
  input  logic [LENGTH_BITS-1:0] result_in_2_length,
  input  logic                   result_in_3_valid,
  input  logic [TAG_BITS-1:0]    result_in_3_tag,
  input  logic                   result_in_3_hit,
  input  logic                   result_in_3_fault,
  input  logic [HOP_BITS-1:0]    result_in_3_next_hop,
  input  logic [LENGTH_BITS-1:0] result_in_3_length,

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

  output logic [6:0]             reorder_used,
  output logic [15:0]            results_left
);

  localparam int SLOTS = 2 * REORDER_ENTRIES;
  localparam int ENTRY_BITS = $clog2(REORDER_ENTRIES);

  // allocation input register
  logic                   alloc_valid;
  logic                   alloc_enable;
  logic [1:0]             alloc_lanes;
  logic [HANDLE_BITS-1:0] alloc_handle [2];
  logic [1:0]             alloc_default_hit;
  logic [HOP_BITS-1:0]    alloc_default_hop [2];
  logic [LENGTH_BITS-1:0] alloc_default_length [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_enable <= 1'b0;
      alloc_lanes <= 2'b00;
      alloc_default_hit <= 2'b00;
    end else begin
      alloc_valid <= alloc_in_valid;
      alloc_enable <= alloc_in_valid;
      if (alloc_in_valid) begin
        alloc_lanes <= alloc_in_lanes;
        alloc_default_hit <= alloc_in_default_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_handle[0] <= '0;
      alloc_handle[1] <= '0;
      alloc_default_hop[0] <= '0;
      alloc_default_hop[1] <= '0;
      alloc_default_length[0] <= '0;
      alloc_default_length[1] <= '0;
    end else if (alloc_in_valid) begin
      alloc_handle[0] <= alloc_in_handle_0;
      alloc_handle[1] <= alloc_in_handle_1;
      alloc_default_hop[0] <= alloc_in_default_hop_0;
      alloc_default_hop[1] <= alloc_in_default_hop_1;
      alloc_default_length[0] <= alloc_in_default_length_0;
      alloc_default_length[1] <= alloc_in_default_length_1;
    end
  end

  // result input registers
  logic [PIPELINES-1:0]   result_valid;
  logic [TAG_BITS-1:0]    result_tag [PIPELINES];
  logic [PIPELINES-1:0]   result_fault;
  logic [HOP_BITS-1:0]    result_hop [PIPELINES];
  logic [LENGTH_BITS-1:0] result_length [PIPELINES];

  logic [PIPELINES-1:0]   bus_valid;
  logic [TAG_BITS-1:0]    bus_tag [PIPELINES];
  logic [PIPELINES-1:0]   bus_hit;
  logic [PIPELINES-1:0]   bus_fault;
  logic [HOP_BITS-1:0]    bus_hop [PIPELINES];
  logic [LENGTH_BITS-1:0] bus_length [PIPELINES];

  assign bus_valid = {result_in_3_valid, result_in_2_valid, result_in_1_valid, result_in_0_valid};
  assign bus_hit = {result_in_3_hit, result_in_2_hit, result_in_1_hit, result_in_0_hit};
  assign bus_fault = {result_in_3_fault, result_in_2_fault, result_in_1_fault, result_in_0_fault};
  assign bus_tag[0] = result_in_0_tag;
  assign bus_tag[1] = result_in_1_tag;
  assign bus_tag[2] = result_in_2_tag;
  assign bus_tag[3] = result_in_3_tag;
  assign bus_hop[0] = result_in_0_next_hop;
  assign bus_hop[1] = result_in_1_next_hop;
  assign bus_hop[2] = result_in_2_next_hop;
  assign bus_hop[3] = result_in_3_next_hop;
  assign bus_length[0] = result_in_0_length;
  assign bus_length[1] = result_in_1_length;
  assign bus_length[2] = result_in_2_length;
  assign bus_length[3] = result_in_3_length;

  // A second copy of valid, hit and tag feeds only the clock gate enables, whose setup
  // comes early, so that their decode does not share the data selects' load. The
  // allocation has its own copy of valid (alloc_enable) for the same reason.
  logic [PIPELINES-1:0]   enable_valid;
  logic [PIPELINES-1:0]   enable_hit;
  logic [TAG_BITS-1:0]    enable_tag [PIPELINES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      enable_valid <= '0;
    end else begin
      result_valid <= bus_valid;
      enable_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPELINES; p++) begin
      if (!rst_n) begin
        enable_tag[p] <= '0;
        enable_hit[p] <= 1'b0;
      end else if (bus_valid[p]) begin
        enable_tag[p] <= bus_tag[p];
        enable_hit[p] <= bus_hit[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPELINES; p++) begin
      if (!rst_n) begin
        result_tag[p] <= '0;
        result_fault[p] <= 1'b0;
        result_hop[p] <= '0;
        result_length[p] <= '0;
      end else if (bus_valid[p]) begin
        result_tag[p] <= bus_tag[p];
        result_fault[p] <= bus_fault[p];
        result_hop[p] <= bus_hop[p];
        result_length[p] <= bus_length[p];
      end
    end
  end

  // pointers and occupancy
  logic [ENTRY_BITS-1:0]      tail;
  logic [REORDER_ENTRIES-1:0] tail_select;
  logic [ENTRY_BITS-1:0]      head;
  logic [REORDER_ENTRIES-1:0] head_select;
  logic [REORDER_ENTRIES-1:0] head_data_select;
  logic [6:0]                 used_kept;
  logic [6:0]                 used_less;
  logic                       occupied;
  logic                       retire;

  // both counts are formed ahead of the retirement, which only selects one
  assign used_kept = reorder_used + {6'd0, alloc_valid};
  assign used_less = used_kept - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      reorder_used <= 7'd0;
      occupied <= 1'b0;
      release_out <= 1'b0;
    end else begin
      if (alloc_valid)
        tail <= tail + 1'b1;
      if (retire) begin
        head <= head + 1'b1;
        reorder_used <= used_less;
        occupied <= used_less != 7'd0;
      end else begin
        reorder_used <= used_kept;
        occupied <= used_kept != 7'd0;
      end
      release_out <= retire;
    end
  end

  // select rings
  // Each eighth of a ring has its own clock, which runs only while the hot bit is in that
  // eighth or just below it, because no other bit of the eighth can change. The data
  // multiplexer has its own copy of the head, to keep its load off the retirement decision,
  // and that copy also feeds the head clock enables.
  localparam int GROUPS = REORDER_ENTRIES / 8;
  localparam logic [REORDER_ENTRIES-1:0] RING_START = REORDER_ENTRIES'(1);

  logic [REORDER_ENTRIES-1:0] tail_rotated;
  logic [REORDER_ENTRIES-1:0] head_rotated;
  logic [REORDER_ENTRIES-1:0] head_data_rotated;

  assign tail_rotated = {tail_select[REORDER_ENTRIES-2:0], tail_select[REORDER_ENTRIES-1]};
  assign head_rotated = {head_select[REORDER_ENTRIES-2:0], head_select[REORDER_ENTRIES-1]};
  assign head_data_rotated = {head_data_select[REORDER_ENTRIES-2:0],
                              head_data_select[REORDER_ENTRIES-1]};

  for (genvar g = 0; g < GROUPS; g++) begin : g_ring
    localparam int LOW = 8 * g;
    localparam int BELOW = (LOW + REORDER_ENTRIES - 1) % REORDER_ENTRIES;

    logic tail_clk;
    logic head_clk;

    lpm_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (alloc_enable && (tail_select[LOW +: 8] != '0 || tail_select[BELOW]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    lpm_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (occupied && (head_data_select[LOW +: 8] != '0 || head_data_select[BELOW])
                  || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (!rst_n)
        tail_select[LOW +: 8] <= RING_START[LOW +: 8];
      else if (alloc_valid)
        tail_select[LOW +: 8] <= tail_rotated[LOW +: 8];
    end

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        head_select[LOW +: 8] <= RING_START[LOW +: 8];
        head_data_select[LOW +: 8] <= RING_START[LOW +: 8];
      end else if (retire) begin
        head_select[LOW +: 8] <= head_rotated[LOW +: 8];
        head_data_select[LOW +: 8] <= head_data_rotated[LOW +: 8];
      end
    end
  end

  // slot decode, slot 2e + l is lane l of entry e, as in the tag
  // the tag is split into an upper and a lower part so that the clock gate enables, which
  // are due well before the clock edge, pass only two gates after the decode
  localparam int LOW_BITS = 4;
  localparam int HIGH_BITS = TAG_BITS - LOW_BITS;

  logic [REORDER_ENTRIES-1:0]  alloc_select;
  logic [(1 << HIGH_BITS)-1:0] tag_high [PIPELINES];
  logic [(1 << HIGH_BITS)-1:0] hit_high [PIPELINES];
  logic [(1 << LOW_BITS)-1:0]  tag_low [PIPELINES];
  logic [(1 << LOW_BITS)-1:0]  hit_low [PIPELINES];
  logic [SLOTS-1:0]            result_select [PIPELINES];
  logic [SLOTS-1:0]            hit_select [PIPELINES];

  assign alloc_select = alloc_valid ? tail_select : '0;

  always_comb begin
    for (int p = 0; p < PIPELINES; p++) begin
      for (int i = 0; i < (1 << HIGH_BITS); i++) begin
        tag_high[p][i] = result_valid[p] && result_tag[p][TAG_BITS-1:LOW_BITS] == HIGH_BITS'(i);
        hit_high[p][i] = enable_valid[p] && enable_hit[p] && enable_tag[p][TAG_BITS-1:LOW_BITS] == HIGH_BITS'(i);
      end
      for (int j = 0; j < (1 << LOW_BITS); j++) begin
        tag_low[p][j] = result_tag[p][LOW_BITS-1:0] == LOW_BITS'(j);
        hit_low[p][j] = enable_tag[p][LOW_BITS-1:0] == LOW_BITS'(j);
      end
      for (int s = 0; s < SLOTS; s++) begin
        result_select[p][s] = tag_high[p][s >> LOW_BITS] && tag_low[p][s % (1 << LOW_BITS)];
        hit_select[p][s] = hit_high[p][s >> LOW_BITS] && hit_low[p][s % (1 << LOW_BITS)];
      end
    end
  end

  // lane state
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_fault;
  logic [SLOTS-1:0] slot_result;
  logic [SLOTS-1:0] slot_result_fault;

  always_comb begin
    slot_result = '0;
    slot_result_fault = '0;
    for (int p = 0; p < PIPELINES; p++) begin
      slot_result = slot_result | result_select[p];
      slot_result_fault = slot_result_fault | (result_select[p] & {SLOTS{result_fault[p]}});
    end
  end

  logic [SLOTS-1:0] next_valid;
  logic [SLOTS-1:0] next_done;
  logic [SLOTS-1:0] next_fault;

  always_comb begin
    next_valid = slot_valid;
    next_done = slot_done;
    next_fault = slot_fault;
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_select[s / 2]) begin
        next_valid[s] = alloc_lanes[s % 2];
        next_done[s] = !alloc_lanes[s % 2];
        next_fault[s] = 1'b0;
      end else if (slot_result[s]) begin
        next_done[s] = 1'b1;
        next_fault[s] = slot_result_fault[s];
      end
    end
  end

  // lane state clocks
  // An eighth of the slots shares the upper tag bits, so its clock runs for an allocation
  // into its entries or a result whose tag is in it. The enables use the copies of valid
  // and tag kept for the clock gates.
  localparam int GROUP_SLOTS = 1 << LOW_BITS;

  for (genvar g = 0; g < SLOTS / GROUP_SLOTS; g++) begin : g_state
    localparam int LOW = GROUP_SLOTS * g;

    logic result_here;
    logic state_clk;

    always_comb begin
      result_here = 1'b0;
      for (int p = 0; p < PIPELINES; p++)
        result_here = result_here
                   || enable_valid[p] && enable_tag[p][TAG_BITS-1:LOW_BITS] == HIGH_BITS'(g);
    end

    lpm_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (result_here || alloc_enable && tail_select[LOW / 2 +: GROUP_SLOTS / 2] != '0
                  || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        slot_valid[LOW +: GROUP_SLOTS] <= '0;
        slot_done[LOW +: GROUP_SLOTS] <= '0;
        slot_fault[LOW +: GROUP_SLOTS] <= '0;
      end else begin
        slot_valid[LOW +: GROUP_SLOTS] <= next_valid[LOW +: GROUP_SLOTS];
        slot_done[LOW +: GROUP_SLOTS] <= next_done[LOW +: GROUP_SLOTS];
        slot_fault[LOW +: GROUP_SLOTS] <= next_fault[LOW +: GROUP_SLOTS];
      end
    end
  end

  // result registers, written by the allocation or by a hit
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0]       slot_write_hit;
  logic [HOP_BITS-1:0]    slot_write_hop [SLOTS];
  logic [LENGTH_BITS-1:0] slot_write_length [SLOTS];
  logic [SLOTS-1:0]       slot_hit;
  logic [HOP_BITS-1:0]    slot_hop [SLOTS];
  logic [LENGTH_BITS-1:0] slot_length [SLOTS];

  // the data needs no hit qualifier, because a slot only loads when its enable is set
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = alloc_enable && tail_select[s / 2];
      slot_write_hit[s] = alloc_select[s / 2] && alloc_default_hit[s % 2];
      slot_write_hop[s] = alloc_select[s / 2] ? alloc_default_hop[s % 2] : '0;
      slot_write_length[s] = alloc_select[s / 2] ? alloc_default_length[s % 2] : '0;
      for (int p = 0; p < PIPELINES; p++) begin
        if (hit_select[p][s])
          slot_write[s] = 1'b1;
        if (result_select[p][s]) begin
          slot_write_hit[s] = 1'b1;
          slot_write_hop[s] = slot_write_hop[s] | result_hop[p];
          slot_write_length[s] = slot_write_length[s] | result_length[p];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    lpm_reorder_slot u_slot (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write        (slot_write[s]),
      .write_hit    (slot_write_hit[s]),
      .write_hop    (slot_write_hop[s]),
      .write_length (slot_write_length[s]),
      .hit          (slot_hit[s]),
      .hop          (slot_hop[s]),
      .length       (slot_length[s])
    );
  end

  // head entry
  logic                   head_complete;
  logic [1:0]             head_lanes;
  logic [1:0]             head_hit;
  logic [1:0]             head_fault;
  logic [HOP_BITS-1:0]    head_hop [2];
  logic [LENGTH_BITS-1:0] head_length [2];
  logic                   egress_space;

  always_comb begin
    head_complete = 1'b0;
    head_lanes = 2'b00;
    head_hit = 2'b00;
    head_fault = 2'b00;
    head_hop[0] = '0;
    head_hop[1] = '0;
    head_length[0] = '0;
    head_length[1] = '0;
    for (int e = 0; e < REORDER_ENTRIES; e++) begin
      if (head_select[e]) begin
        head_complete = head_complete | (slot_done[2 * e] && slot_done[2 * e + 1]);
        head_lanes = head_lanes | slot_valid[2 * e +: 2];
      end
      if (head_data_select[e]) begin
        head_hit = head_hit | slot_hit[2 * e +: 2];
        head_fault = head_fault | slot_fault[2 * e +: 2];
        for (int l = 0; l < 2; l++) begin
          head_hop[l] = head_hop[l] | slot_hop[2 * e + l];
          head_length[l] = head_length[l] | slot_length[2 * e + l];
        end
      end
    end
  end

  assign retire = occupied && head_complete && egress_space;

  // handles
  // The head is read again in every cycle in which the queue is occupied, and ahead of a
  // retirement the next entry is read, so a handle written at the same edge as a read is
  // picked up one cycle later. Only an occupied queue retires, so reads of an empty queue
  // served nothing; the read and its clock run only while the queue is occupied.
  logic [ENTRY_BITS-1:0] handle_read_address;
  logic [63:0]           handle_word;

  assign handle_read_address = retire ? head + 1'b1 : head;

  lpm_regfile_64x64 u_handles (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (alloc_valid),
    .write_address (tail),
    .write_data    ({16'd0, alloc_handle[1], alloc_handle[0]}),
    .read          (occupied),
    .read_address  (handle_read_address),
    .read_data     (handle_word)
  );

  lpm_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (retire),
    .push_fill       (occupied),
    .push_lanes      (head_lanes),
    .push_handle_0   (handle_word[HANDLE_BITS-1:0]),
    .push_handle_1   (handle_word[2*HANDLE_BITS-1:HANDLE_BITS]),
    .push_next_hop_0 (head_hop[0]),
    .push_next_hop_1 (head_hop[1]),
    .push_length_0   (head_length[0]),
    .push_length_1   (head_length[1]),
    .push_hit        (head_hit),
    .push_fault      (head_fault),
    .space           (egress_space),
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
    .results_left    (results_left)
  );

endmodule
