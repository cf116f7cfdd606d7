module lpm_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic [2:0]  station,
  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_header,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_core_n,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [15:0] core_write_data,
  input  logic [15:0] core_read_data
);

  localparam logic [7:0] STATUS_ADDRESS = 8'h00;
  localparam logic [7:0] RDATA_ADDRESS = 8'h01;
  localparam logic [7:0] STATION_ADDRESS = 8'h02;

  // the ring reset reaches this logic three ring edges after the block's port (two
  // synchronizer stages and the partition's register), so five more quiet cycles make
  // eight at the port
  localparam logic [2:0] QUIET_CYCLES = 3'd5;

  logic        ring_handshake_rst_n;
  logic [2:0]  quiet_count;
  logic        listening;
  logic        word_valid;
  logic        header_word;
  logic        data_word;
  logic        after_header;
  logic        pending;
  logic        pending_write;
  logic [7:0]  pending_address;
  logic        access;
  logic        read_access;
  logic        core_access;
  logic        start;
  logic        status_write;
  logic        rdata_write;
  logic [15:0] register_value;
  logic        overrun;
  logic [15:0] rdata;
  logic        busy;
  logic        core_ready;
  logic        busy_status;
  logic        request;
  logic        acknowledge_ring;

  logic        core_handshake_rst_n;
  logic        request_core;
  logic        request_low;
  logic        acknowledge;
  logic [15:0] read_value;

  assign ring_handshake_rst_n = ring_rst_n && core_rst_ring_n;
  assign core_handshake_rst_n = rst_n && ring_rst_core_n;

  // word decode
  assign listening = quiet_count == QUIET_CYCLES;
  assign word_valid = ring_in_valid && listening;
  assign header_word = word_valid && ring_in_header;
  assign data_word = word_valid && !ring_in_header;
  assign access = data_word && after_header && pending;
  assign read_access = access && !pending_write;
  assign core_access = access && pending_address[7:4] != 4'h0;
  // The core side takes an access only once its reset has passed into the ring domain.
  // Until then busy reads 1, so that an access is refused with overrun as while a
  // handshake runs, never lost without a trace.
  assign core_ready = core_rst_ring_n;
  assign busy_status = busy || !core_ready;
  assign start = core_access && !busy_status && !acknowledge_ring;
  assign status_write = access && pending_write && pending_address == STATUS_ADDRESS;
  assign rdata_write = access && pending_write && pending_address == RDATA_ADDRESS;

  always_comb begin
    case (pending_address)
      STATUS_ADDRESS:
        register_value = {14'd0, overrun, busy_status};
      RDATA_ADDRESS:
        register_value = rdata;
      STATION_ADDRESS:
        register_value = {13'd0, station};
      default:
        register_value = 16'd0;
    endcase
  end

  // quiet time after ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      quiet_count <= 3'd0;
    else if (!listening)
      quiet_count <= quiet_count + 3'd1;
  end

  // frame tracking
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      after_header <= 1'b0;
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_address <= 8'd0;
    end else begin
      if (word_valid)
        after_header <= ring_in_header;
      if (header_word) begin
        pending <= ring_in_data[15:13] == station;
        pending_write <= ring_in_data[12];
        pending_address <= ring_in_data[7:0];
      end
    end
  end

  // ring register stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_header <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= header_word || (data_word && after_header);
      ring_out_header <= ring_in_header;
      if (read_access)
        ring_out_data <= register_value;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // status and read data: a refused access sets overrun, and so does a handshake that a
  // core reset cuts short, since its write may be lost and its read never reaches RDATA
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      overrun <= 1'b0;
    else if ((core_access && !start) || (busy && !core_ready))
      overrun <= 1'b1;
    else if (status_write && ring_in_data[1])
      overrun <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      rdata <= 16'd0;
    else if (rdata_write)
      rdata <= ring_in_data;
    else if (request && acknowledge_ring && !core_write)
      rdata <= read_value;
  end

  // ring side of the handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_handshake_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      request <= 1'b1;
    end else begin
      if (acknowledge_ring)
        request <= 1'b0;
      if (!request && !acknowledge_ring)
        busy <= 1'b0;
    end
  end

  // Held for the core until busy clears. These have no reset, because the core side may
  // still take them up to its second edge after either reset falls, after the ring side's
  // reset has acted. start is 0 while either reset holds the ring side.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      core_write <= pending_write;
      core_address <= pending_address;
      core_write_data <= ring_in_data;
    end
  end

  // each synchronizer is cleared only by the reset of the domain that drives it, so that
  // after a reset of the receiving domain alone it shows the true level before the
  // receiving side acts on it
  lpm_sync u_request_sync (
    .clk      (clk),
    .rst_n    (ring_rst_core_n),
    .async_in (request),
    .sync_out (request_core)
  );

  lpm_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (core_rst_ring_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_ring)
  );

  // core side of the handshake
  // request_low resets to 0 so that a request still high from before a reset is never
  // taken, because the core arms only once it has seen the request low
  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n) begin
      request_low <= 1'b0;
      core_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_low <= !request_core;
      core_request <= request_core && request_low;
      if (core_request)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  // From the edge at which the first synchronizer stage can take the request to the core's
  // take, the held access must not change shortly before a clk edge, so that the core takes
  // the access that was started, whole. While clk runs (at 20 ns or faster) it equals its
  // value at the previous edge. The window closes at an edge at which either reset holds
  // the core side, or once the core has taken the request. After a stop, the core side may
  // still act on a request that a ring reset cancelled while clk stood, and takes what is
  // held then, which must have been loaded 1 ns or more before clk's first edge: the
  // crossing's bound in the timing constraints (one 0.943 ns clk period) and the ring
  // clock's later insertion. Simulation only: synthesis reads none of this.
`ifndef SYNTHESIS
  realtime held_loaded_at = 0.0;
  realtime clk_edge_at = 0.0;

  always @(posedge ring_clk) begin
    if (start)
      held_loaded_at <= $realtime;
  end

  always @(posedge clk)
    clk_edge_at <= $realtime;

  held_access: assert property (@(posedge clk)
    core_handshake_rst_n && (request_core ? request_low : request || u_request_sync.first_stage) |=>
    $stable({core_write, core_address, core_write_data}) ||
    ($realtime - clk_edge_at > 20ns && $realtime - held_loaded_at >= 1ns));
`endif

  // the read value is cleared only once the ring has dropped its request, because the
  // ring side may still load it into RDATA while it sees the acknowledge
  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n && !request_core)
      read_value <= 16'd0;
    else if (core_request && !core_write)
      read_value <= core_read_data;
  end

endmodule
