// Wrapper of the two-clock 64x64 register file macro.
module mxe_regfile_64x64 (
  input  logic        wclk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        rclk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // All pins active high, whole words written
  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
