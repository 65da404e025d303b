// Staging buffer of 64 slots of 8 lines, banked by line parity.
module mxe_staging (
  input  logic         clk,

  // BEAT WRITE
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // ENGINE READS
  input  logic [1:0]   read_valid,
  input  logic [7:0]   read_address0,
  input  logic [7:0]   read_address1,
  output logic [255:0] read_data0,
  output logic [255:0] read_data1
);

  logic [1:0] write_select;

  // The dispatcher grants no read on the bank that the beat takes
  assign write_select[0] = write_valid & ~write_bank;
  assign write_select[1] = write_valid & write_bank;

  mxe_sram_256x256 ram0 (
    .clk        (clk),
    .enable     (write_select[0] | read_valid[0]),
    .write      (write_select[0]),
    .address    (write_select[0] ? write_address : read_address0),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  mxe_sram_256x256 ram1 (
    .clk        (clk),
    .enable     (write_select[1] | read_valid[1]),
    .write      (write_select[1]),
    .address    (write_select[1] ? write_address : read_address1),
    .write_data (write_data),
    .read_data  (read_data1)
  );

endmodule
