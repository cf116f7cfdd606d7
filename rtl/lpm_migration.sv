module lpm_migration
  import lpm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic [7:0]      start_subtrie,
  input  logic [1:0]      start_target,
  input  logic [63:0]     map [STAGES],

  output logic            selector_read_request,
  output logic            selector_flip_request,
  input  logic            selector_read_done,
  input  logic            selector_flip_done,
  input  logic [1:0]      selector_owner,
  input  logic            old_keys,

  output logic [PIPELINES-1:0] request_valid,
  output logic [PIPELINES-1:0] request_write,
  output logic [2:0]      request_stage [PIPELINES],
  output logic [7:0]      request_address [PIPELINES],
  output logic [56:0]     request_data,
  input  logic [PIPELINES-1:0] request_launch,

  input  logic [PIPELINES-1:0] return_valid,
  input  logic [PIPELINES-1:0] return_tag,
  input  logic [PIPELINES-1:0] return_uncorrectable,
  input  logic [56:0]     return_data [PIPELINES],

  output logic            active,
  output logic            flipped,
  output logic            stopped,
  input  logic            stop_clear,
  output logic [7:0]      subtrie,
  output logic [1:0]      source,
  output logic [1:0]      target
);

  // Reads in flight plus returned words waiting for their write never exceed the buffer.
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    COPY,
    VERIFY,
    CHECK,
    FLIP,
    SETTLE,
    DRAIN
  } state_t;

  state_t               state;
  logic [2:0]           stage;
  logic [7:0]           address;
  logic                 walk_done;
  logic                 read_pending;
  logic [2:0]           read_stage;
  logic [7:0]           read_address;
  logic                 wrote;

  logic [2:0]           slot_stage [SLOTS];
  logic [7:0]           slot_address [SLOTS];
  logic [56:0]          slot_data [SLOTS];
  logic [SLOT_BITS:0]   issue_pointer;
  logic [SLOT_BITS:0]   fill_pointer;
  logic [SLOT_BITS:0]   write_pointer;
  logic [SLOT_BITS:0]   slots_used;
  logic [SLOT_BITS-1:0] write_slot;

  logic [63:0]          marks;
  logic [63:0]          next_marks;
  logic                 marked;
  logic                 last_entry;
  logic [8:0]           step;
  logic [8:0]           address_next;
  logic                 prepare;
  logic                 skip;
  logic                 write_ready;
  logic [PIPELINES-1:0] write_here;
  logic [PIPELINES-1:0] read_here;
  logic                 read_launch;
  logic                 write_launch;
  logic                 returned;
  logic                 returned_bad;
  logic [56:0]          returned_data;
  logic                 copy_done;
  logic                 verify_ready;
  logic                 verify_launch;
  logic                 verified;
  logic                 verified_bad;

  assign active = state != IDLE;
  assign selector_read_request = state == LOOKUP;
  // One epoch bit tells old keys from new, so the flip waits for the keys of a host write.
  assign selector_flip_request = state == FLIP && !old_keys;

  // walk of the marked nodes
  // The marks of the stage being walked are shifted along with the walk, so the current
  // node's mark is a register bit rather than a look-up by address.
  always_comb begin
    step = 9'd0;
    next_marks = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage == 3'(s))
        step = 9'(1 << stride(s));
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage == 3'(s - 1))
        next_marks = map[s];
    end
  end

  assign marked = marks[0];
  assign last_entry = (address & 8'(step - 9'd1)) == 8'(step - 9'd1);
  assign slots_used = issue_pointer - write_pointer;
  assign prepare = state == COPY && !walk_done && marked && (!read_pending || read_launch)
                && {1'b0, slots_used} + {{SLOT_BITS+1{1'b0}}, read_pending} < (SLOT_BITS+2)'(SLOTS);
  assign skip = state == COPY && !walk_done && !marked;
  assign address_next = {1'b0, address} + (skip ? step : 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 3'd0;
      address <= 8'd0;
      marks <= '0;
      walk_done <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (state == LOOKUP) begin
        stage <= 3'd0;
        address <= 8'd0;
        marks <= map[0];
        walk_done <= 1'b0;
      end else if (prepare || skip) begin
        address <= address_next[7:0];
        if (address_next[8]) begin
          marks <= next_marks;
          if (stage == 3'(STAGES - 1))
            walk_done <= 1'b1;
          else
            stage <= stage + 3'd1;
        end else if (skip || last_entry) begin
          marks <= marks >> 1;
        end
      end

      if (prepare)
        read_pending <= 1'b1;
      else if (read_launch || state != COPY)
        read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      read_stage <= stage;
      read_address <= address;
    end
  end

  // node bus requests
  assign write_slot = write_pointer[SLOT_BITS-1:0];
  assign write_ready = state == COPY && fill_pointer != write_pointer;

  // After the last write, one read of the same word goes to the target. The words that
  // the walk read last are the ones that it wrote last, so read_stage and read_address
  // still name that word.
  always_comb begin
    for (int p = 0; p < PIPELINES; p++) begin
      write_here[p] = write_ready && target == 2'(p);
      read_here[p] = (state == COPY && read_pending && source == 2'(p) && !write_here[p])
                  || (verify_ready && target == 2'(p));
      request_valid[p] = write_here[p] || read_here[p];
      request_write[p] = write_here[p];
      request_stage[p] = write_here[p] ? slot_stage[write_slot] : read_stage;
      request_address[p] = write_here[p] ? slot_address[write_slot] : read_address;
    end
  end

  assign request_data = slot_data[write_slot];
  // the read-back is offered from the cycle after the last write's launch
  assign copy_done = walk_done && !read_pending && issue_pointer == write_pointer;
  assign verify_ready = state == VERIFY || (state == COPY && copy_done && wrote);
  assign read_launch = state == COPY && !verify_ready && (request_launch & read_here) != '0;
  assign verify_launch = verify_ready && request_launch[target];
  assign write_launch = (request_launch & write_here) != '0;

  // read returns, in order from the source; while the read-back is out, a tagged return
  // comes from the target (which may be the source) and is the read-back
  assign returned = return_valid[source] && return_tag[source] && state != CHECK;
  assign returned_bad = returned && return_uncorrectable[source];
  assign returned_data = return_data[source];
  assign verified = state == CHECK && return_valid[target] && return_tag[target];
  assign verified_bad = verified && return_uncorrectable[target];

  always_ff @(posedge clk) begin
    if (read_launch) begin
      slot_stage[issue_pointer[SLOT_BITS-1:0]] <= read_stage;
      slot_address[issue_pointer[SLOT_BITS-1:0]] <= read_address;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        fill_clk;
    logic [56:0] word;

    lpm_clock_gate u_gate (
      .clk       (clk),
      .enable    (returned && fill_pointer[SLOT_BITS-1:0] == SLOT_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      word <= returned_data;
    end

    assign slot_data[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      fill_pointer <= '0;
      write_pointer <= '0;
      wrote <= 1'b0;
    end else begin
      if (state == LOOKUP)
        wrote <= 1'b0;
      else if (write_launch)
        wrote <= 1'b1;
      if (read_launch)
        issue_pointer <= issue_pointer + (SLOT_BITS+1)'(1);
      if (returned)
        fill_pointer <= fill_pointer + (SLOT_BITS+1)'(1);
      if (state == DRAIN)
        write_pointer <= fill_pointer;
      else if (write_launch)
        write_pointer <= write_pointer + (SLOT_BITS+1)'(1);
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flipped <= 1'b0;
      stopped <= 1'b0;
      subtrie <= 8'd0;
      source <= 2'd0;
      target <= 2'd0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= LOOKUP;
            flipped <= 1'b0;
            stopped <= 1'b0;
            subtrie <= start_subtrie;
            target <= start_target;
          end
        LOOKUP:
          if (selector_read_done) begin
            state <= COPY;
            source <= selector_owner;
          end
        COPY:
          if (returned_bad) begin
            state <= DRAIN;
            stopped <= 1'b1;
          end else if (copy_done) begin
            // with no marked slot nothing was written, so there is nothing to read back
            if (!wrote)
              state <= FLIP;
            else if (verify_launch)
              state <= CHECK;
            else
              state <= VERIFY;
          end
        VERIFY:
          if (verify_launch)
            state <= CHECK;
        CHECK:
          if (verified_bad) begin
            state <= DRAIN;
            stopped <= 1'b1;
          end else if (verified) begin
            state <= FLIP;
          end
        FLIP:
          if (selector_flip_done) begin
            state <= SETTLE;
            flipped <= 1'b1;
          end
        SETTLE:
          if (!old_keys)
            state <= IDLE;
        default:
          if (issue_pointer == fill_pointer)
            state <= IDLE;
      endcase

      // A stop comes only while stopped is 0, since the start clears it, so gating the clear
      // with stopped lets a stop at the clearing write's edge stand.
      if (stop_clear && stopped)
        stopped <= 1'b0;
    end
  end

endmodule
