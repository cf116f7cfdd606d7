module lpm_selector
  import lpm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            issue,
  input  logic [1:0]      issue_lanes,
  input  logic [31:0]     issue_dest_0,
  input  logic [31:0]     issue_dest_1,
  input  logic [23:0]     issue_handle_0,
  input  logic [23:0]     issue_handle_1,
  input  logic            key_ready,
  input  logic            ingress_empty,
  output logic            hold,
  output logic            issue_allowed,
  input  logic            dispatch_full,

  output logic            stage_valid,
  output logic [1:0]      stage_lanes,
  output logic [23:0]     stage_dest_0,
  output logic [23:0]     stage_dest_1,
  output logic [23:0]     stage_handle_0,
  output logic [23:0]     stage_handle_1,
  output logic            stage_epoch,
  output selector_entry_t stage_entry_0,
  output selector_entry_t stage_entry_1,
  input  logic            stage_take,
  output logic            epoch,

  input  logic            host_request,
  input  logic            host_write,
  input  logic [7:0]      host_subtrie,
  input  logic [33:0]     host_entry,
  output logic            host_done,

  input  logic            migration_read_request,
  input  logic            migration_flip_request,
  input  logic [7:0]      migration_subtrie,
  input  logic [1:0]      migration_target,
  output logic            migration_read_done,
  output logic            migration_flip_done,

  output selector_entry_t read_entry
);

  logic            slot_free;
  logic            start;
  logic            start_flip;
  logic            start_migration_read;
  logic            start_host;
  logic            finishing;
  logic            finishing_flip;
  logic            finishing_migration_read;
  logic            finishing_host;
  logic            enable_a;
  logic            enable_b;
  logic            write;
  logic [7:0]      address_a;
  logic [7:0]      address_b;
  selector_entry_t write_entry;
  selector_entry_t flip_entry;
  selector_entry_t copy_a;
  selector_entry_t copy_b;
  logic            stage_clk;

  // command slots
  // A command takes the SRAMs only when the ingress and the read stage are empty and
  // key_ready is low, so no key read is displaced and the held read data is not lost.
  assign hold = migration_flip_request || migration_read_request || host_request;
  assign slot_free = !finishing && !key_ready && ingress_empty && !stage_valid;
  assign start = hold && slot_free;
  assign start_flip = start && migration_flip_request;
  assign start_migration_read = start && !migration_flip_request && migration_read_request;
  assign start_host = start && !migration_flip_request && !migration_read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finishing_flip <= 1'b0;
      finishing_migration_read <= 1'b0;
      finishing_host <= 1'b0;
    end else begin
      finishing <= start;
      finishing_flip <= start_flip;
      finishing_migration_read <= start_migration_read;
      finishing_host <= start_host;
    end
  end

  assign host_done = finishing_host;
  assign migration_read_done = finishing_migration_read;
  assign migration_flip_done = finishing_flip;

  // epoch of keys read after each selector write
  always_ff @(posedge clk) begin
    if (!rst_n)
      epoch <= 1'b0;
    else if ((start_host && host_write) || start_flip)
      epoch <= !epoch;
  end

  // the flip keeps the entry read in the cycle before
  always_comb begin
    flip_entry = copy_a;
    flip_entry.replica_valid = 1'b1;
    flip_entry.replica = migration_target;
  end

  assign write_entry = finishing_flip ? flip_entry : selector_entry_t'(host_entry);
  // A core reset stops a flip that has read but not yet written the entry.
  assign write = rst_n && (finishing_flip || (start_host && host_write));

  // SRAM ports
  always_comb begin
    enable_a = issue && issue_lanes[0];
    enable_b = issue && issue_lanes[1];
    address_a = issue_dest_0[31:24];
    address_b = issue_dest_1[31:24];
    if (start || finishing_flip) begin
      enable_a = 1'b1;
      enable_b = 1'b1;
      address_a = start_host ? host_subtrie : migration_subtrie;
      address_b = address_a;
    end
  end

  lpm_sram_256x34 u_copy_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_a),
    .write      (write),
    .address    (address_a),
    .write_data (write_entry),
    .read_data  (copy_a)
  );

  lpm_sram_256x34 u_copy_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_b),
    .write      (write),
    .address    (address_b),
    .write_data (write_entry),
    .read_data  (copy_b)
  );

  assign read_entry = copy_a;

  // read stage
  assign issue_allowed = !(stage_valid && dispatch_full);

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= issue || (stage_valid && !stage_take);
  end

  lpm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_lanes <= issue_lanes;
    stage_dest_0 <= issue_dest_0[23:0];
    stage_dest_1 <= issue_dest_1[23:0];
    stage_handle_0 <= issue_handle_0;
    stage_handle_1 <= issue_handle_1;
    stage_epoch <= epoch;
  end

  assign stage_entry_0 = copy_a;
  assign stage_entry_1 = copy_b;

endmodule
