module lpm_hit_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  accepted_lanes,
  input  logic [7:0]  accepted_subtrie_0,
  input  logic [7:0]  accepted_subtrie_1,
  input  logic        sample_enable,
  input  logic [3:0]  sample_shift,
  input  logic        host_read,
  input  logic [7:0]  host_subtrie,
  output logic [31:0] host_count
);

  logic [14:0] countdown;
  logic [14:0] period;
  logic [3:0]  shift;
  logic        sample_0;
  logic        sample_1;
  logic        sample_valid;
  logic [7:0]  sample_subtrie;
  logic        sample_cycle;
  logic        sample_read;
  logic        reading;
  logic        write_valid;
  logic [7:0]  write_subtrie;
  logic [31:0] write_count;
  logic [16:0] count_low;
  logic [15:0] count_high;
  logic        host_pending;
  logic        host_reading;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] read_data;

  // one key in 2^N, counting every accepted key
  assign shift = sample_shift < 4'd3 ? 4'd3 : sample_shift;
  assign period = 15'((16'd1 << shift) - 16'd1);
  assign sample_0 = accepted_lanes[0] && countdown == 15'd0;
  assign sample_1 = accepted_lanes[1] && countdown == (accepted_lanes[0] ? 15'd1 : 15'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= 15'd0;
    end else if (sample_enable) begin
      case (accepted_lanes)
        2'b00:
          countdown <= countdown;
        2'b11:
          if (countdown == 15'd0)
            countdown <= period - 15'd1;
          else if (countdown == 15'd1)
            countdown <= period;
          else
            countdown <= countdown - 15'd2;
        default:
          countdown <= countdown == 15'd0 ? period : countdown - 15'd1;
      endcase
    end
  end

  // The port alternates between sample cycles and host cycles. A sample reads in one
  // sample cycle and writes its count back in the next, two cycles later. Sampled keys
  // are at least four cycles apart, so a sample never finds the port taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_cycle <= 1'b0;
    else
      sample_cycle <= !sample_cycle;
  end

  assign sample_read = sample_cycle && sample_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_subtrie <= 8'd0;
    end else if (sample_enable && (sample_0 || sample_1)) begin
      sample_valid <= 1'b1;
      sample_subtrie <= sample_0 ? accepted_subtrie_0 : accepted_subtrie_1;
    end else if (sample_cycle) begin
      sample_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      write_valid <= 1'b0;
      write_subtrie <= 8'd0;
    end else begin
      reading <= sample_read;
      if (reading) begin
        write_valid <= 1'b1;
        write_subtrie <= sample_subtrie;
      end else if (sample_cycle) begin
        write_valid <= 1'b0;
      end
    end
  end

  // The increment is split around the register, so neither half follows the SRAM's
  // clock-to-output with a full 32-bit carry.
  always_ff @(posedge clk) begin
    if (reading) begin
      count_low <= {1'b0, read_data[15:0]} + 17'd1;
      count_high <= read_data[31:16];
    end
  end

  assign write_count = {count_high + 16'(count_low[16]), count_low[15:0]};

  // host reads
  // host_subtrie is the HIT_ADDRESS register, loaded by the same write that raises host_read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_reading <= 1'b0;
    end else begin
      if (host_read) begin
        host_pending <= 1'b1;
      end else if (!sample_cycle) begin
        host_pending <= 1'b0;
      end
      host_reading <= host_pending && !sample_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      host_count <= 32'd0;
    else if (host_reading)
      host_count <= read_data;
  end

  // count SRAM port
  always_comb begin
    enable = 1'b0;
    write = 1'b0;
    address = host_subtrie;
    if (!rst_n) begin
      enable = 1'b0;
    end else if (sample_cycle) begin
      if (write_valid) begin
        enable = 1'b1;
        write = 1'b1;
        address = write_subtrie;
      end else if (sample_valid) begin
        enable = 1'b1;
        address = sample_subtrie;
      end
    end else begin
      enable = host_pending;
    end
  end

  lpm_sram_256x32 u_counts (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_count),
    .read_data  (read_data)
  );

endmodule
