`timescale 1ns/1ps

module engine_activity_tb;

`ifdef PIPELINE_BENCH
  lpm_pipeline_tb bench ();
`else
  lpm_engine_tb bench ();
`endif

`ifndef NO_WAVEFORM
  // the nets of each pipeline, without the insides of its cells
  initial begin
    $dumpfile("activity.vcd");
`ifdef PIPELINE_BENCH
    $dumpvars(1, bench.dut);
`else
    $dumpvars(1, bench.dut.u_pipeline_0, bench.dut.u_pipeline_1, bench.dut.u_pipeline_2, bench.dut.u_pipeline_3);
`endif
  end
`endif

  final
    $display("ACTIVITY_END_PS %0d", longint'($realtime * 1000.0 + 0.5));

endmodule

// Counts the rising edges at one macro clock pin and the cycles of the bench's free-running
// clk in which the pin's enable is 1. A clock gate with an unknown enable gives an edge to
// X, which is no pulse.
module macro_clock_counter #(
  parameter string PIN = "clk"
) (
  input logic macro_clk,
  input logic enable
);

  longint cycles = 0;
  longint pulses = 0;
  longint pulses_with_access = 0;
  longint accesses_wanted = 0;

  always @(posedge macro_clk)
    if (macro_clk === 1'b1) begin
      pulses++;
      if (enable === 1'b1)
        pulses_with_access++;
    end

  always @(posedge engine_activity_tb.bench.clk) begin
    cycles++;
    if (enable === 1'b1)
      accesses_wanted++;
  end

  final
    $display("MACRO_CLOCK %m %s %0d %0d %0d %0d", PIN, cycles, pulses, pulses_with_access, accesses_wanted);

endmodule

bind fakeram_256x64 macro_clock_counter #(.PIN("clk")) u_clk_counter (.macro_clk(clk), .enable(ce_in));
bind fakeram7_256x34 macro_clock_counter #(.PIN("clk")) u_clk_counter (.macro_clk(clk), .enable(ce_in));
bind fakeram7_256x32 macro_clock_counter #(.PIN("clk")) u_clk_counter (.macro_clk(clk), .enable(ce_in));
bind fakeregfile_64x64 macro_clock_counter #(.PIN("wclk")) u_wclk_counter (.macro_clk(wclk), .enable(wen_in));
bind fakeregfile_64x64 macro_clock_counter #(.PIN("rclk")) u_rclk_counter (.macro_clk(rclk), .enable(ren_in));
