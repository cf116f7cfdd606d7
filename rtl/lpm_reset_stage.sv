module lpm_reset_stage (
  input  logic clk,
  input  logic async_rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 1'b0;
    else
      stage <= d;
  end

  assign q = stage;

endmodule
