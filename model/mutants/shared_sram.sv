module fakeram_256x64_mutant (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // driven by the miter from the original copy's macro at the same place
  logic [63:0] shared_read;

  assign rd_out = shared_read;

endmodule
