module lpm_stage
  import lpm_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_node_op,
  input  logic                 in_write,
  input  logic [2:0]           in_stage,
  input  logic [7:0]           in_address,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic                 in_walk,
  input  logic [5:0]           in_node,
  input  logic [23-stride_offset(STAGE):0] in_dest,
  input  logic [CODE_BITS-1:0] in_word,
  input  logic [CODE_BITS-1:0] in_code,

  output logic                 out_valid,
  output logic                 out_node_op,
  output logic                 out_write,
  output logic [2:0]           out_stage,
  output logic [7:0]           out_address,
  output logic [TAG_BITS-1:0]  out_tag,
  output logic                 out_walk,
  output logic [5:0]           out_node,
  output logic [23:0]          out_dest,
  output logic [CODE_BITS-1:0] out_word,
  output logic [CODE_BITS-1:0] out_code,

  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int STRIDE = stride(STAGE);
  localparam int WIDTH = 24 - stride_offset(STAGE);
  localparam int REMAINING = WIDTH - STRIDE;

  // key word: [19:0] hop, [25:20] length, [26] hit, [27] fault
  // node read word after its stage: [56:0] data, [57] corrected, [58] uncorrectable
  typedef struct packed {
    logic                 node_op;
    logic                 write;
    logic [2:0]           stage;
    logic [7:0]           address;
    logic [TAG_BITS-1:0]  tag;
    logic [CODE_BITS-1:0] word;
  } item_t;

  // sram access
  logic here;
  logic enable;
  logic write;
  logic sample;
  logic [7:0] address;
  logic [CODE_BITS-1:0] read_data;

  assign here = in_valid && in_node_op && in_stage == 3'(STAGE);
  assign write = here && in_write;
  assign sample = (here && !in_write) || in_walk;
  assign enable = rst_n && (write || sample);
  assign address = here ? in_address : 8'({in_node, in_dest[WIDTH-1 -: STRIDE]});

  // The write data is the word register of the stage before, taken ahead of its
  // best-match update, so that the data pins are driven straight from a register.
  lpm_sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (in_code),
    .read_data  (read_data)
  );

  // clock gates
  logic read_valid;
  logic read_sampled;
  logic raw_valid;
  logic raw_sampled;
  logic read_clk;
  logic raw_clk;
  logic raw_word_clk;
  logic entry_clk;
  logic entry_data_clk;

  lpm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (in_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  lpm_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (read_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  lpm_clock_gate u_raw_word_gate (
    .clk       (clk),
    .enable    (read_sampled || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (raw_word_clk)
  );

  lpm_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (raw_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  lpm_clock_gate u_entry_data_gate (
    .clk       (clk),
    .enable    (raw_sampled || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_data_clk)
  );

  // read cycle
  item_t read_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      read_valid <= in_valid;
      read_sampled <= sample;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_item <= '0;
    end else begin
      read_item.node_op <= in_node_op;
      read_item.write <= in_write;
      read_item.stage <= in_stage;
      read_item.address <= in_address;
      read_item.tag <= in_tag;
      read_item.word <= in_word;
    end
  end

  // raw word
  item_t raw_item;
  logic [CODE_BITS-1:0] raw_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_sampled <= 1'b0;
    end else begin
      raw_valid <= read_valid;
      raw_sampled <= read_sampled;
    end
  end

  always_ff @(posedge raw_clk) begin
    if (!rst_n)
      raw_item <= '0;
    else
      raw_item <= read_item;
  end

  always_ff @(posedge raw_word_clk) begin
    if (!rst_n)
      raw_word <= '0;
    else
      raw_word <= read_data;
  end

  // corrected entry
  logic [DATA_BITS-1:0] decoded;
  logic decoded_corrected;
  logic decoded_uncorrectable;

  lpm_secded_decode u_decode (
    .code          (raw_word),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  logic entry_valid;
  logic entry_sampled;
  logic entry_corrected;
  logic entry_uncorrectable;
  item_t entry_item;
  logic [DATA_BITS-1:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_sampled <= 1'b0;
      entry_corrected <= 1'b0;
      entry_uncorrectable <= 1'b0;
    end else begin
      entry_valid <= raw_valid;
      entry_sampled <= raw_sampled;
      entry_corrected <= raw_sampled && decoded_corrected;
      entry_uncorrectable <= raw_sampled && decoded_uncorrectable;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (!rst_n)
      entry_item <= '0;
    else
      entry_item <= raw_item;
  end

  always_ff @(posedge entry_data_clk) begin
    if (!rst_n)
      entry_data <= '0;
    else
      entry_data <= decoded;
  end

  // destination bits of later stages
  if (REMAINING > 0) begin : carry
    logic [REMAINING-1:0] read_dest;
    logic [REMAINING-1:0] raw_dest;
    logic [REMAINING-1:0] entry_dest;

    always_ff @(posedge read_clk) begin
      if (!rst_n)
        read_dest <= '0;
      else
        read_dest <= in_dest[REMAINING-1:0];
    end

    always_ff @(posedge raw_clk) begin
      if (!rst_n)
        raw_dest <= '0;
      else
        raw_dest <= read_dest;
    end

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        entry_dest <= '0;
      else
        entry_dest <= raw_dest;
    end

    assign out_dest = 24'(entry_dest);
  end else begin : last
    assign out_dest = '0;
  end

  // best match and next node
  node_entry_t entry;
  logic lookup;
  logic found;

  assign entry = node_entry_t'(entry_data);
  assign lookup = entry_sampled && !entry_item.node_op;
  assign found = lookup && !entry_uncorrectable && entry.hop_valid;

  assign out_valid = entry_valid;
  assign out_node_op = entry_item.node_op;
  assign out_write = entry_item.write;
  assign out_stage = entry_item.stage;
  assign out_address = entry_item.address;
  assign out_tag = entry_item.tag;
  assign out_code = entry_item.word;
  assign out_walk = lookup && !entry_uncorrectable && entry.child_valid;
  assign out_node = entry.child;

  always_comb begin
    out_word = entry_item.word;
    if (entry_item.node_op) begin
      if (entry_sampled)
        out_word = {5'd0, entry_uncorrectable, entry_corrected, entry_data};
    end else begin
      out_word[27] = entry_item.word[27] || (lookup && entry_uncorrectable);
      if (found)
        out_word[26:0] = {1'b1, entry.length, entry.hop};
    end
  end

  // error counts
  assign corrected = entry_corrected;
  assign uncorrectable = entry_uncorrectable;

endmodule
