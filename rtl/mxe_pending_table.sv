// Pending-match table holding the context of every slot.
module mxe_pending_table (
  input  logic         clk,

  // PORT REQUESTS
  input  logic         writeback_valid,
  input  logic [5:0]   writeback_slot,
  input  logic [255:0] writeback_data,
  input  logic         read_valid,
  input  logic [5:0]   read_slot,
  output logic         read_grant,
  input  logic         intake_valid,
  input  logic [5:0]   intake_slot,
  input  logic [255:0] intake_data,
  output logic         intake_grant,
  input  logic         check_valid,
  input  logic [5:0]   check_slot,
  output logic         check_grant,

  output logic [255:0] read_data
);

  logic       write;
  logic [5:0] address;

  // PORT ORDER
  // Write-back first, then the dispatcher's read, then the intake write,
  // then the anchor comparator's read
  assign read_grant = read_valid & ~writeback_valid;
  assign intake_grant = intake_valid & ~writeback_valid & ~read_valid;
  assign check_grant = check_valid & ~writeback_valid & ~read_valid & ~intake_valid;
  assign write = writeback_valid | intake_grant;

  always_comb begin
    if (writeback_valid) begin
      address = writeback_slot;
    end else if (read_valid) begin
      address = read_slot;
    end else if (intake_valid) begin
      address = intake_slot;
    end else begin
      address = check_slot;
    end
  end

  mxe_sram_64x256 ram (
    .clk        (clk),
    .enable     (write | read_grant | check_grant),
    .write      (write),
    .address    (address),
    .write_data (writeback_valid ? writeback_data : intake_data),
    .read_data  (read_data)
  );

endmodule
