`timescale 1ps/1ps

module read_value_tb;
  import lpm_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_block = 1'b1;
  logic ring_block = 1'b1;

  always #471.5 clk = !clk;
  always #2000 ring_clk = !ring_clk;

  // reset synchronizers of the top
  logic core_clk_stage = 1'b0, core_ring_stage = 1'b0, ring_ring_stage = 1'b0, ring_clk_stage = 1'b0;
  logic rst_sync_n = 1'b0, rst_ring_sync_n = 1'b0, ring_rst_sync_n = 1'b0, ring_rst_core_sync_n = 1'b0;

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

  logic ring_in_valid = 1'b0;
  logic ring_in_header = 1'b0;
  logic [15:0] ring_in_data = '0;

  logic gold_ring_valid, gate_ring_valid;
  logic [15:0] gold_ring_data, gate_ring_data;
  logic gold_ring_header, gate_ring_header;

  lpm_pipeline gold (
    .clk, .ring_clk, .rst_sync_n, .ring_rst_sync_n, .rst_ring_sync_n, .ring_rst_core_sync_n,
    .scan_en (1'b0), .scan_in ('0), .scan_out (), .pipe_id (2'd0),
    .key_in_valid (1'b0), .key_in_dest ('0), .key_in_root ('0), .key_in_root_valid (1'b0),
    .key_in_tag ('0), .credit_out (),
    .node_in_valid (1'b0), .node_in_write (1'b0), .node_in_tag (1'b0), .node_in_stage ('0),
    .node_in_address ('0), .node_in_data ('0),
    .node_out_valid (), .node_out_tag (), .node_out_data (), .node_out_corrected (),
    .node_out_uncorrectable (),
    .result_out_valid (), .result_out_tag (), .result_out_hit (), .result_out_fault (),
    .result_out_next_hop (), .result_out_length (),
    .ring_in_valid, .ring_in_header, .ring_in_data,
    .ring_out_valid (gold_ring_valid), .ring_out_header (gold_ring_header),
    .ring_out_data (gold_ring_data)
  );

  lpm_pipeline_mutant gate (
    .clk, .ring_clk, .rst_sync_n, .ring_rst_sync_n, .rst_ring_sync_n, .ring_rst_core_sync_n,
    .scan_en (1'b0), .scan_in ('0), .scan_out (), .pipe_id (2'd0),
    .key_in_valid (1'b0), .key_in_dest ('0), .key_in_root ('0), .key_in_root_valid (1'b0),
    .key_in_tag ('0), .credit_out (),
    .node_in_valid (1'b0), .node_in_write (1'b0), .node_in_tag (1'b0), .node_in_stage ('0),
    .node_in_address ('0), .node_in_data ('0),
    .node_out_valid (), .node_out_tag (), .node_out_data (), .node_out_corrected (),
    .node_out_uncorrectable (),
    .result_out_valid (), .result_out_tag (), .result_out_hit (), .result_out_fault (),
    .result_out_next_hop (), .result_out_length (),
    .ring_in_valid, .ring_in_header, .ring_in_data,
    .ring_out_valid (gate_ring_valid), .ring_out_header (gate_ring_header),
    .ring_out_data (gate_ring_data)
  );

  int ring_edge = 0;
  int differences = 0;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    #1;
    if ({gold_ring_valid, gold_ring_header, gold_ring_data} !==
        {gate_ring_valid, gate_ring_header, gate_ring_data}) begin
      differences++;
      $display("ring edge %0d: ring_out_valid %b/%b ring_out_data %h/%h (original/mutant)", ring_edge,
               gold_ring_valid, gate_ring_valid, gold_ring_data, gate_ring_data);
    end
  end

  task automatic word(input logic valid, input logic header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_header = header;
    ring_in_data = data;
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    core_block = 1'b0;
    ring_block = 1'b0;
    repeat (14) word(1'b0, 1'b0, '0);

    // write INJECT with a flip at bit 1
    word(1'b1, 1'b1, 16'h3012);
    word(1'b1, 1'b0, 16'h0041);
    repeat (12) word(1'b0, 1'b0, '0);

    // give RDATA a value of its own
    word(1'b1, 1'b1, 16'h3001);
    word(1'b1, 1'b0, 16'h1234);
    repeat (2) word(1'b0, 1'b0, '0);

    // read INJECT, then assert the ring reset just after D + 2 and read RDATA across it
    word(1'b1, 1'b1, 16'h2012);
    word(1'b1, 1'b0, 16'h0000);
    word(1'b0, 1'b0, '0);
    word(1'b0, 1'b0, '0);
    @(posedge ring_clk);
    #10 ring_block = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_header = 1'b1;
    ring_in_data = 16'h2001;
    @(posedge ring_clk);
    word(1'b1, 1'b0, 16'h0000);
    repeat (4) word(1'b0, 1'b0, '0);
    ring_block = 1'b0;
    repeat (20) word(1'b0, 1'b0, '0);

    if (differences == 0)
      $display("PASS: no difference at the ring outputs");
    else
      $display("FAIL: %0d ring edges differ", differences);
    $finish;
  end

endmodule
