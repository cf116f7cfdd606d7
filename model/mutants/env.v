module lpm_pipeline_env (
  input         clk,
  input         ring_clk,
  input         core_block,
  input         ring_block,
  output reg    rst_sync_n,
  output reg    rst_ring_sync_n,
  output reg    ring_rst_sync_n,
  output reg    ring_rst_core_sync_n,

  input         scan_en,
  input  [1:0]  pipe_id,
  input         key_in_valid,
  input         node_in_valid,
  input  [107:0] core_inputs,
  input  [17:0] ring_inputs,
  input         credit_out,

  input         state_equal,
  input         invariant,
  input         flag_invariant,

  input  [7:0]   gold_ce,
  input  [7:0]   gate_ce,
  input  [7:0]   gold_we,
  input  [7:0]   gate_we,
  input  [63:0]  gold_addr,
  input  [63:0]  gate_addr,
  input  [511:0] gold_wd,
  input  [511:0] gate_wd,

  input         gold_credit_out,              gate_credit_out,
  input         gold_node_out_valid,          gate_node_out_valid,
  input         gold_node_out_tag,            gate_node_out_tag,
  input  [56:0] gold_node_out_data,           gate_node_out_data,
  input         gold_node_out_corrected,      gate_node_out_corrected,
  input         gold_node_out_uncorrectable,  gate_node_out_uncorrectable,
  input         gold_result_out_valid,        gate_result_out_valid,
  input  [6:0]  gold_result_out_tag,          gate_result_out_tag,
  input         gold_result_out_hit,          gate_result_out_hit,
  input         gold_result_out_fault,        gate_result_out_fault,
  input  [19:0] gold_result_out_next_hop,     gate_result_out_next_hop,
  input  [5:0]  gold_result_out_length,       gate_result_out_length,
  input  [4:0]  gold_scan_out,                gate_scan_out,
  input         gold_ring_out_valid,          gate_ring_out_valid,
  input         gold_ring_out_header,         gate_ring_out_header,
  input  [15:0] gold_ring_out_data,           gate_ring_out_data
);

  // step history
  reg first = 1'b1;
  reg clk_past;
  reg ring_clk_past;
  reg core_block_past;
  reg ring_block_past;
  reg rst_ring_sync_n_past;
  reg ring_rst_sync_n_past;
  reg [1:0] pipe_id_past;
  reg [107:0] core_inputs_past;
  reg [17:0] ring_inputs_past;

  always @($global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    ring_clk_past <= ring_clk;
    core_block_past <= core_block;
    ring_block_past <= ring_block;
    rst_ring_sync_n_past <= rst_ring_sync_n;
    ring_rst_sync_n_past <= ring_rst_sync_n;
    pipe_id_past <= pipe_id;
    core_inputs_past <= core_inputs;
    ring_inputs_past <= ring_inputs;
  end

  wire clk_rise = !first && clk && !clk_past;
  wire ring_clk_rise = !first && ring_clk && !ring_clk_past;
  wire ring_clk_toggle = !first && ring_clk != ring_clk_past;

  // both copies power up in the same state
  always @* if (first) assume (state_equal);

  // clocks
  always @* if (first) assume (!clk);
  always @* if (!first) assume (clk != clk_past);

  // The ring clock holds each level for four or five steps, so a ring cycle spans four
  // or five clk cycles as the stated periods of 0.943 ns and 4 ns give.
  reg [2:0] ring_level_steps = 3'd0;

  always @($global_clock)
    ring_level_steps <= ring_clk_toggle ? 3'd1 : (ring_level_steps == 3'd7 ? 3'd7 : ring_level_steps + 3'd1);

  always @* if (ring_clk_toggle) assume (ring_level_steps >= 3'd4 || first);
  always @* if (!first && !ring_clk_toggle) assume (ring_level_steps < 3'd5);

  // synchronous inputs
  always @* if (!first && !clk_rise) assume (core_inputs == core_inputs_past);
  always @* if (!first && !ring_clk_rise) assume (ring_inputs == ring_inputs_past);
  always @* assume (!scan_en);
  always @* if (!first) assume (pipe_id == pipe_id_past);
  always @* assume (!(key_in_valid && node_in_valid));

  // reset synchronizers of the top
  reg core_clk_stage = 1'b0;
  reg core_ring_stage = 1'b0;
  reg ring_ring_stage = 1'b0;
  reg ring_clk_stage = 1'b0;

  initial begin
    rst_sync_n = 1'b0;
    rst_ring_sync_n = 1'b0;
    ring_rst_sync_n = 1'b0;
    ring_rst_core_sync_n = 1'b0;
  end

  always @(posedge clk) begin
    core_clk_stage <= !core_block;
    rst_sync_n <= core_clk_stage && !core_block;
    ring_clk_stage <= !ring_block;
    ring_rst_core_sync_n <= ring_clk_stage && !ring_block;
  end

  always @(posedge ring_clk) begin
    core_ring_stage <= !core_block;
    rst_ring_sync_n <= core_ring_stage && !core_block;
    ring_ring_stage <= !ring_block;
    ring_rst_sync_n <= ring_ring_stage && !ring_block;
  end

  // a block reset stays asserted until both of its inputs are low
  always @* if (!first && core_block_past && !core_block) assume (!rst_sync_n && !rst_ring_sync_n);
  always @* if (!first && ring_block_past && !ring_block) assume (!ring_rst_sync_n && !ring_rst_core_sync_n);

  // the clk input of each pair rises at least two clk cycles before the ring_clk input
  reg [1:0] core_high_edges = 2'd0;
  reg [1:0] ring_core_high_edges = 2'd0;

  always @(posedge clk) begin
    core_high_edges <= !rst_sync_n ? 2'd0 : (core_high_edges == 2'd2 ? 2'd2 : core_high_edges + 2'd1);
    ring_core_high_edges <= !ring_rst_core_sync_n ? 2'd0 :
                            (ring_core_high_edges == 2'd2 ? 2'd2 : ring_core_high_edges + 2'd1);
  end

  always @* if (!first && rst_ring_sync_n && !rst_ring_sync_n_past) assume (core_high_edges == 2'd2);
  always @* if (!first && ring_rst_sync_n && !ring_rst_sync_n_past) assume (ring_core_high_edges == 2'd2);

  // credits
  reg rst_sync_n_edge = 1'b0;
  reg [3:0] outstanding = 4'd0;

  always @(posedge clk) begin
    rst_sync_n_edge <= rst_sync_n;
    if (!rst_sync_n)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + ((key_in_valid || node_in_valid) && rst_sync_n_edge) - credit_out;
  end

  always @* if (key_in_valid || node_in_valid) assume (outstanding - credit_out < 4'd8);

  // outputs are compared once the power-up reset has cleared them
  reg [1:0] clk_edges = 2'd0;
  reg [1:0] ring_edges = 2'd0;

  always @(posedge clk) clk_edges <= clk_edges == 2'd2 ? 2'd2 : clk_edges + 2'd1;
  always @(posedge ring_clk) ring_edges <= ring_edges == 2'd2 ? 2'd2 : ring_edges + 2'd1;

  wire core_armed = clk_edges == 2'd2;
  wire ring_armed = ring_edges == 2'd2;

  always @* if (core_armed) begin
    credit_out_equal:             assert (gold_credit_out == gate_credit_out);
    node_out_valid_equal:         assert (gold_node_out_valid == gate_node_out_valid);
    node_out_tag_equal:           assert (gold_node_out_tag == gate_node_out_tag);
    node_out_data_equal:          assert (gold_node_out_data == gate_node_out_data);
    node_out_corrected_equal:     assert (gold_node_out_corrected == gate_node_out_corrected);
    node_out_uncorrectable_equal: assert (gold_node_out_uncorrectable == gate_node_out_uncorrectable);
    result_out_valid_equal:       assert (gold_result_out_valid == gate_result_out_valid);
    result_out_tag_equal:         assert (gold_result_out_tag == gate_result_out_tag);
    result_out_hit_equal:         assert (gold_result_out_hit == gate_result_out_hit);
    result_out_fault_equal:       assert (gold_result_out_fault == gate_result_out_fault);
    result_out_next_hop_equal:    assert (gold_result_out_next_hop == gate_result_out_next_hop);
    result_out_length_equal:      assert (gold_result_out_length == gate_result_out_length);
    scan_out_equal:               assert (gold_scan_out == gate_scan_out);
  end

  always @* if (ring_armed) begin
    ring_out_valid_equal:         assert (gold_ring_out_valid == gate_ring_out_valid);
    ring_out_header_equal:        assert (gold_ring_out_header == gate_ring_out_header);
    ring_out_data_equal:          assert (gold_ring_out_data == gate_ring_out_data);
  end

  // The mutant's SRAMs are the original's. That stands for two separate macros only
  // while both copies drive the same accesses, so every access is checked before its edge.
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : sram_port
      always @* if (!clk) begin
        assert (gold_ce[s] == gate_ce[s]);
        if (gold_ce[s]) begin
          assert (gold_we[s] == gate_we[s]);
          assert (gold_addr[8*s +: 8] == gate_addr[8*s +: 8]);
        end
        if (gold_ce[s] && gold_we[s])
          assert (gold_wd[64*s +: 64] == gate_wd[64*s +: 64]);
      end
    end
  endgenerate

  // reachability under the assumptions
`ifdef COVER
  always @* if (core_armed) begin
    credit_returned: cover (gold_credit_out);
    stage_1_write:   cover (gold_ce[1] && gold_we[1] && !clk);
    stage_1_walk:    cover (gold_ce[1] && !gold_we[1] && !clk);
  end
`endif

  // strengthening for induction only
`ifdef INDUCTION
  always @* invariant_holds: assert (invariant);

  // valid and sampled flags agree only once the reset has cleared them
  always @* if (core_armed)
    flag_invariant_holds: assert (flag_invariant);
`endif

endmodule
