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
  output logic [255:0] read_data1,

  // ANCHOR COMPARATOR READ
  input  logic [1:0]   check_request,     // claimed from the engines, behind a write
  input  logic [7:0]   check_address
);

  logic [1:0] write_select;
  logic [7:0] other_address [2];

  // The dispatcher grants no read on the bank that the beat takes
  assign write_select[0] = write_valid & ~write_bank;
  assign write_select[1] = write_valid & write_bank;

  // BANK ADDRESS
  // The comparator's address is merged with the write address from registers,
  // so that the engine read stays the last select before the address pins.
  // The dispatcher grants no engine read on a bank that the comparator claims.
  assign other_address[0] = write_select[0] ? write_address : check_address;
  assign other_address[1] = write_select[1] ? write_address : check_address;

  mxe_sram_256x256 ram0 (
    .clk        (clk),
    .enable     (write_select[0] | read_valid[0] | check_request[0]),
    .write      (write_select[0]),
    .address    (read_valid[0] ? read_address0 : other_address[0]),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  mxe_sram_256x256 ram1 (
    .clk        (clk),
    .enable     (write_select[1] | read_valid[1] | check_request[1]),
    .write      (write_select[1]),
    .address    (read_valid[1] ? read_address1 : other_address[1]),
    .write_data (write_data),
    .read_data  (read_data1)
  );

endmodule
