module lpm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // asynchronous clear, released on clk
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the reset straight from the port, test_rst_n. The selection is one
  // AND-OR cell, so that with test_mode held at 0 no path runs from the port through it; a mux that
  // synthesis builds may keep the term test_rst_n || second_stage, which leaves the
  // port's path to every reset register live in function mode.
  logic function_mode;
  assign function_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (test_rst_n),
    .B1 (function_mode),
    .B2 (second_stage),
    .Y  (sync_rst_n)
  );

endmodule
