module lpm_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  key_valid,
  input  logic [31:0] key_dest_0,
  input  logic [31:0] key_dest_1,
  input  logic [23:0] key_handle_0,
  input  logic [23:0] key_handle_1,
  output logic        key_ready,
  input  logic        hold,
  input  logic        issue_allowed,
  output logic        issue,
  output logic [1:0]  issue_lanes,
  output logic [31:0] issue_dest_0,
  output logic [31:0] issue_dest_1,
  output logic [23:0] issue_handle_0,
  output logic [23:0] issue_handle_1,
  output logic        empty,
  output logic [1:0]  accepted_lanes,
  output logic [7:0]  accepted_subtrie_0,
  output logic [7:0]  accepted_subtrie_1
);

  typedef struct packed {
    logic [1:0]  lanes;
    logic [31:0] dest_0;
    logic [31:0] dest_1;
    logic [23:0] handle_0;
    logic [23:0] handle_1;
  } pair_t;

  logic [1:0]  offer;
  logic        taken;
  logic        ready;
  logic [31:0] port_dest_0;
  logic [31:0] port_dest_1;
  logic [23:0] port_handle_0;
  logic [23:0] port_handle_1;
  pair_t       port_pair;
  pair_t       buffer [2];
  logic [1:0]  buffer_used;
  pair_t       head;
  logic        port_valid;
  logic        from_buffer;
  logic        buffer_pop;
  logic        port_to_buffer;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic [1:0]  buffer_load;
  logic [1:0]  buffer_clk;
  pair_t       buffer_next [2];

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 2'b00;
      taken <= 1'b0;
    end else begin
      offer <= key_valid;
      taken <= key_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_dest_0 <= key_dest_0;
    port_dest_1 <= key_dest_1;
    port_handle_0 <= key_handle_0;
    port_handle_1 <= key_handle_1;
  end

  assign port_pair = '{lanes: offer & {2{taken}}, dest_0: port_dest_0, dest_1: port_dest_1,
                       handle_0: port_handle_0, handle_1: port_handle_1};
  assign port_valid = port_pair.lanes != 2'b00;

  // oldest pair goes to the selector
  assign from_buffer = buffer_used[0];
  assign head = from_buffer ? buffer[0] : port_pair;
  assign issue = issue_allowed && (from_buffer || port_valid);
  assign issue_lanes = head.lanes;
  assign issue_dest_0 = head.dest_0;
  assign issue_dest_1 = head.dest_1;
  assign issue_handle_0 = head.handle_0;
  assign issue_handle_1 = head.handle_1;
  assign empty = !from_buffer && !port_valid;

  // skid buffer
  assign buffer_pop = issue && from_buffer;
  assign port_to_buffer = port_valid && !(issue && !from_buffer);
  assign buffer_count = {1'b0, buffer_used[0]} + {1'b0, buffer_used[1]};
  assign buffer_count_next = buffer_count - {1'b0, buffer_pop} + {1'b0, port_to_buffer};

  always_comb begin
    buffer_load = 2'b00;
    buffer_next[0] = port_pair;
    buffer_next[1] = port_pair;
    if (buffer_pop) begin
      buffer_load[0] = buffer_used[1] || port_to_buffer;
      if (buffer_used[1])
        buffer_next[0] = buffer[1];
      buffer_load[1] = buffer_used[1] && port_to_buffer;
    end else if (port_to_buffer) begin
      buffer_load[0] = !buffer_used[0];
      buffer_load[1] = buffer_used[0];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    lpm_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_load[i]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[i])
    );

    pair_t word;

    always_ff @(posedge buffer_clk[i]) begin
      word <= buffer_next[i];
    end

    assign buffer[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_used <= 2'b00;
    else
      buffer_used <= {buffer_count_next == 2'd2, buffer_count_next != 2'd0};
  end

  // A pair accepted now lands in the port register and may have to move into the buffer a
  // cycle later, so ready counts it as arriving whether or not key_valid was set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= !hold && ({1'b0, buffer_count_next} + {2'b00, ready} <= 3'd1);
  end

  // The registered ready was computed before the reset register fell, and a pair taken on
  // the next edge would be cleared with offer and taken, so the reset register gates it.
  assign key_ready = ready && rst_n;

  // accepted keys for sampling
  assign accepted_lanes = port_pair.lanes;
  assign accepted_subtrie_0 = port_pair.dest_0[31:24];
  assign accepted_subtrie_1 = port_pair.dest_1[31:24];

endmodule
